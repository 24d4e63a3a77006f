// ---------------------------------------------------------------------------
// dfi_outputs.sv : DFI output register row at the die edge
// ---------------------------------------------------------------------------

module dfi_outputs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         scan_mode,

  // From the scheduler
  input  logic [1:0]   cmd_cs_n,
  input  logic         cmd_act_n,
  input  logic [16:0]  cmd_address,
  input  logic [1:0]   cmd_bg,
  input  logic [1:0]   cmd_bank,
  input  logic         wrdata_en,
  input  logic [143:0] wrdata,

  // From the DRAM control register
  input  logic         cfg_dfi_reset_n,
  input  logic [1:0]   cfg_dfi_cke,
  input  logic         cfg_dfi_init_start,

  // DFI
  output logic [16:0]  dfi_address,
  output logic [1:0]   dfi_bank,
  output logic [1:0]   dfi_bg,
  output logic         dfi_act_n,
  output logic [1:0]   dfi_cs_n,
  output logic [1:0]   dfi_cke,
  output logic [1:0]   dfi_odt,
  output logic         dfi_reset_n,
  output logic         dfi_wrdata_en,
  output logic [143:0] dfi_wrdata,
  output logic         dfi_init_start
);

  // ---------------------------------------------------------------------------
  // Row resets
  // ---------------------------------------------------------------------------
  // The row is clocked on its own early branch, about 450 ps ahead of the
  // spine's reset synchronizers. Each reset is taken into a register of the
  // row first, so that only these two flops see the skew.
  logic row_rst_n;
  logic row_por_n;

  always_ff @(posedge clk) begin
    row_rst_n <= rst_n;
    row_por_n <= por_n;
  end

  // ---------------------------------------------------------------------------
  // Command and write data
  // ---------------------------------------------------------------------------
  // Chip selects stay high while the core is in reset.
  logic [1:0]   dfi_cs_n_q;
  logic         dfi_act_n_q;
  logic [16:0]  dfi_address_q;
  logic [1:0]   dfi_bg_q;
  logic [1:0]   dfi_bank_q;
  logic         dfi_wrdata_en_q;
  logic [143:0] dfi_wrdata_q;

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      dfi_cs_n_q      <= 2'b11;
      dfi_act_n_q     <= 1'b1;
      dfi_address_q   <= '0;
      dfi_bg_q        <= '0;
      dfi_bank_q      <= '0;
      dfi_wrdata_en_q <= 1'b0;
    end else begin
      dfi_cs_n_q      <= cmd_cs_n;
      dfi_act_n_q     <= cmd_act_n;
      dfi_address_q   <= cmd_address;
      dfi_bg_q        <= cmd_bg;
      dfi_bank_q      <= cmd_bank;
      dfi_wrdata_en_q <= wrdata_en;
    end
  end

  always_ff @(posedge clk) begin
    dfi_wrdata_q <= wrdata;
  end

  // ---------------------------------------------------------------------------
  // DRAM reset, CKE and init request
  // ---------------------------------------------------------------------------
  // These follow the APB register and only power-on clears them, so a core
  // reset never resets the DRAM or drops CKE. They pass one register more than
  // the commands: the scheduler sees a drop a cycle before the pins do, so the
  // command it decided just before still leaves with CKE high.
  logic       reset_n_delay_q;
  logic [1:0] cke_delay_q;
  logic       init_start_delay_q;
  logic       dfi_reset_n_q;
  logic [1:0] dfi_cke_q;
  logic       dfi_init_start_q;

  always_ff @(posedge clk) begin
    if (!row_por_n) begin
      reset_n_delay_q    <= 1'b0;
      cke_delay_q        <= '0;
      init_start_delay_q <= 1'b0;
      dfi_reset_n_q      <= 1'b0;
      dfi_cke_q          <= '0;
      dfi_init_start_q   <= 1'b0;
    end else begin
      reset_n_delay_q    <= cfg_dfi_reset_n;
      cke_delay_q        <= cfg_dfi_cke;
      init_start_delay_q <= cfg_dfi_init_start;
      dfi_reset_n_q      <= reset_n_delay_q;
      dfi_cke_q          <= cke_delay_q;
      dfi_init_start_q   <= init_start_delay_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Pins in scan mode
  // ---------------------------------------------------------------------------
  // While the chains shift, the pins hold a deselected DRAM in self-refresh
  // (CS_n high, CKE low, RESET_n high) instead of the shifted bits, so that
  // a DRAM put into self-refresh before a test keeps its contents.
  assign dfi_cs_n       = dfi_cs_n_q | {2{scan_mode}};
  assign dfi_act_n      = dfi_act_n_q | scan_mode;
  assign dfi_address    = dfi_address_q & {17{!scan_mode}};
  assign dfi_bg         = dfi_bg_q & {2{!scan_mode}};
  assign dfi_bank       = dfi_bank_q & {2{!scan_mode}};
  assign dfi_wrdata_en  = dfi_wrdata_en_q & !scan_mode;
  assign dfi_wrdata     = dfi_wrdata_q & {144{!scan_mode}};
  assign dfi_reset_n    = dfi_reset_n_q | scan_mode;
  assign dfi_cke        = dfi_cke_q & {2{!scan_mode}};
  assign dfi_init_start = dfi_init_start_q & !scan_mode;

  // Write termination comes from RTT_WR in MR2, set over the init path
  assign dfi_odt = 2'b00;

endmodule
