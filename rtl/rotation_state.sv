// ---------------------------------------------------------------------------
// rotation_state.sv : committed rotation of each block column
// ---------------------------------------------------------------------------
module rotation_state (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [127:0] lookup_select,
  output logic [7:0]   lookup_rotation,

  input  logic         write_valid,
  input  logic [6:0]   write_col,
  input  logic [7:0]   write_rotation
);

  logic [7:0] selected [128];

  // Each column's byte has its own clock gate in place of 1,024 enable
  // multiplexers. Every load writes it, so it needs no reset.
  for (genvar c = 0; c < 128; c++) begin : g_column
    logic       gclk;
    logic [7:0] rotation_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid && write_col == 7'(c)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      rotation_q <= write_rotation;
    end

    assign selected[c] = rotation_q & {8{lookup_select[c]}};
  end

  // One-hot select, an AND-OR tree instead of a 128-way multiplexer
  always_comb begin
    lookup_rotation = '0;
    for (int c = 0; c < 128; c++) begin
      lookup_rotation = lookup_rotation | selected[c];
    end
  end

endmodule
