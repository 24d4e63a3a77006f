// ---------------------------------------------------------------------------
// unload_select.sv : hard-decision select from the rotated signs
// ---------------------------------------------------------------------------

module unload_select (
  input  logic             clk,
  input  logic [3:0][39:0] sign,
  input  logic             enable,
  input  logic [1:0]       quotient,
  input  logic [5:0]       shift,
  output logic [159:0]     unl_bits
);

  // Selects decoded from the cycle-3 shift, as in the lane word slices
  logic [39:0] wrap_q;
  logic [3:0]  quotient_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 40; j++) begin
      wrap_q[j] <= (7'(shift) + 7'(j)) >= 7'd40;
    end
    for (int k = 0; k < 4; k++) begin
      quotient_q[k] <= quotient == 2'(k);
    end
  end

  logic [159:0] bits_next;

  // Same index rule as the lane word, one bit per element
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 40; j++) begin
        logic bit_value;

        bit_value = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (wrap_q[j]) begin
            bit_value = bit_value | (quotient_q[(k - p - 1) & 3] & sign[k][j]);
          end else begin
            bit_value = bit_value | (quotient_q[(k - p) & 3] & sign[k][j]);
          end
        end
        bits_next[40*p + j] = bit_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      unl_bits <= bits_next;
    end
  end

endmodule
