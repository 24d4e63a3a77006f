// ---------------------------------------------------------------------------
// rotation_state.sv : committed rotation of each block column
// ---------------------------------------------------------------------------
module rotation_state (
  input  logic         clk,

  input  logic [127:0] lookup_select,
  output logic [7:0]   lookup_rotation,

  input  logic         write_valid,
  input  logic [6:0]   write_col,
  input  logic [7:0]   write_rotation
);

  logic [7:0] rotation_q [128];

  // Written on every load, so no reset is needed
  always_ff @(posedge clk) begin
    for (int c = 0; c < 128; c++) begin
      if (write_valid && write_col == 7'(c)) begin
        rotation_q[c] <= write_rotation;
      end
    end
  end

  // One-hot select, an AND-OR tree instead of a 128-way multiplexer
  always_comb begin
    lookup_rotation = '0;
    for (int c = 0; c < 128; c++) begin
      lookup_rotation = lookup_rotation | (rotation_q[c] & {8{lookup_select[c]}});
    end
  end

endmodule
