// ---------------------------------------------------------------------------
// source_rotator.sv : rotation of one partition's bank word
// ---------------------------------------------------------------------------

module source_rotator (
  input  logic         clk,
  input  logic [319:0] bank_rdata,
  input  logic [5:0]   shift,
  output logic [319:0] rotated
);

  // Barrel stages
  logic [6:0][319:0] level;

  // Stage k moves every element by 2^k places modulo 40, so six stages cover
  // every shift from 0 to 39 without a 40-input multiplexer.
  assign level[0] = bank_rdata;

  for (genvar k = 0; k < 6; k++) begin : g_stage
    for (genvar j = 0; j < 40; j++) begin : g_element
      localparam int FROM = (j + (1 << k)) % 40;

      assign level[k+1][8*j +: 8] = shift[k] ? level[k][8*FROM +: 8] : level[k][8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    rotated <= level[6];
  end

endmodule
