// ---------------------------------------------------------------------------
// posterior_bank.sv : posterior storage of forty elements by block column
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module posterior_bank (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  rd_en,
  input  logic [6:0]                            rd_addr,
  output logic [319:0]                          rd_data,

  input  logic                                  writeback_en,
  input  logic [6:0]                            writeback_addr,
  input  logic [8*`CHERT_PARTITION_LANES-1:0]   writeback_data,
  input  logic                                  writeback_half,

  input  logic                                  load_en,
  input  logic [6:0]                            load_addr,
  input  logic [8*`CHERT_PARTITION_LANES-1:0]   load_data
);

  localparam int LANES = `CHERT_LANES;

  logic         wr_en;
  logic [6:0]   wr_addr;
  logic [319:0] wr_data;
  logic [319:0] wr_mask;

  // Write port select
  assign wr_en   = writeback_en | load_en;
  assign wr_addr = load_en ? load_addr : writeback_addr;

  if (LANES == 80) begin : g_two_pass
    logic [319:0] load_word;

    // A load brings the column's 40 raw LLRs, which are widened here. A
    // write-back brings the 20 posteriors of one pass, which go to elements
    // 0 to 19 or 20 to 39 under the write mask.
    for (genvar j = 0; j < 40; j++) begin : g_widen
      logic [3:0] llr;

      assign llr                 = load_data[4*j +: 4];
      assign load_word[8*j +: 8] = (llr == 4'b1000) ? 8'hF9 : {{4{llr[3]}}, llr};
    end

    assign wr_data = load_en ? load_word : {2{writeback_data}};
    assign wr_mask = load_en ? {320{1'b1}} : writeback_half ? {{160{1'b1}}, 160'd0} : {160'd0, {160{1'b1}}};
  end else begin : g_one_pass
    assign wr_data = load_en ? load_data : writeback_data;
    assign wr_mask = {320{1'b1}};
  end

  // Macro k holds elements 8k to 8k+7
  for (genvar k = 0; k < 5; k++) begin : g_macro
    sram_2p_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*k +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*k +: 64]),
      .wr_mask (wr_mask[64*k +: 64])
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
