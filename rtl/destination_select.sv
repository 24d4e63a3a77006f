// ---------------------------------------------------------------------------
// destination_select.sv : lane word select for one partition
// ---------------------------------------------------------------------------

module destination_select #(
  parameter int PARTITION = 0
) (
  input  logic            clk,
  input  logic [3:0][319:0] rotated,
  input  logic [159:0]    load_llr,
  input  logic            load,
  input  logic [1:0]      quotient,
  input  logic [5:0]      shift,
  output logic [319:0]    lane_wdata
);

  logic [319:0] lane_next;

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      logic       wrap;
      logic [1:0] source;
      logic [3:0] llr;

      // Source partition
      wrap   = (7'(shift) + 7'(j)) >= 7'd40;
      source = 2'(PARTITION) + quotient + 2'(wrap);

      // Channel LLR to posterior, with -8 mapped to -7 for a symmetric range
      llr = load_llr[4*j +: 4];

      if (load) begin
        lane_next[8*j +: 8] = (llr == 4'b1000) ? 8'hF9 : {{4{llr[3]}}, llr};
      end else begin
        lane_next[8*j +: 8] = rotated[source][8*j +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_wdata <= lane_next;
  end

endmodule
