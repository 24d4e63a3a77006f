// ---------------------------------------------------------------------------
// posterior_bank.sv : posterior storage of forty lanes by block column
// ---------------------------------------------------------------------------
module posterior_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [319:0] rd_data,

  input  logic         writeback_en,
  input  logic [6:0]   writeback_addr,
  input  logic [319:0] writeback_data,

  input  logic         load_en,
  input  logic [6:0]   load_addr,
  input  logic [319:0] load_data
);

  logic         wr_en;
  logic [6:0]   wr_addr;
  logic [319:0] wr_data;

  // Write port select
  assign wr_en   = writeback_en | load_en;
  assign wr_addr = load_en ? load_addr : writeback_addr;
  assign wr_data = load_en ? load_data : writeback_data;

  // Macro k holds lanes 8k to 8k+7
  for (genvar k = 0; k < 5; k++) begin : g_macro
    sram_2p_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*k +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*k +: 64])
    );
  end

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Loads come only after a flush, so they never meet a write-back
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(writeback_en && load_en));

endmodule
