// ---------------------------------------------------------------------------
// unload_select.sv : hard-decision select from the rotated signs
// ---------------------------------------------------------------------------

module unload_select (
  input  logic            clk,
  input  logic [3:0][39:0] sign,
  input  logic            enable,
  input  logic [1:0]      quotient,
  input  logic [5:0]      shift,
  output logic [159:0]    unl_bits
);

  logic [159:0] bits_next;

  // Same index rule as the lane word, one bit per element
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 40; j++) begin
        logic       wrap;
        logic [1:0] source;

        wrap   = (7'(shift) + 7'(j)) >= 7'd40;
        source = 2'(p) + quotient + 2'(wrap);

        bits_next[40*p + j] = sign[source][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      unl_bits <= bits_next;
    end
  end

endmodule
