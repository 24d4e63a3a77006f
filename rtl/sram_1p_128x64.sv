// ---------------------------------------------------------------------------
// sram_1p_128x64.sv : single-port 128x64 RAM wrapper
// ---------------------------------------------------------------------------
module sram_1p_128x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
