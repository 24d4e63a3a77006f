// ---------------------------------------------------------------------------
// destination_select.sv : lane word select for one partition
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module destination_select #(
  parameter int PARTITION = 0
) (
  input  logic                                clk,
  input  logic [3:0][319:0]                   rotated,
  input  logic [159:0]                        load_llr,
  input  logic                                load,
  input  logic [1:0]                          quotient,
  input  logic [5:0]                          shift,
  output logic [8*`CHERT_PARTITION_LANES-1:0] lane_wdata
);

  localparam int LANES = `CHERT_PARTITION_LANES;

  // ---------------------------------------------------------------------------
  // Select registers
  // ---------------------------------------------------------------------------

  // Shift and quotient arrive at cycle 3 and are decoded here one cycle
  // early, so the cycle-4 path is only the element multiplexer.
  logic [LANES-1:0] wrap_q;
  logic [3:0]       near_q;
  logic [3:0]       far_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      wrap_q[j] <= (7'(shift) + 7'(j)) >= 7'd40;
    end
    for (int k = 0; k < 4; k++) begin
      near_q[k] <= 2'(k) == 2'(PARTITION) + quotient;
      far_q[k]  <= 2'(k) == 2'(PARTITION) + quotient + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Element select
  // ---------------------------------------------------------------------------

  logic [8*LANES-1:0] lane_next;

  // With 20 lanes the slice keeps elements 0 to 19 of the rotated word, and a
  // load passes the 40 raw LLRs, which the partition widens itself
  if (LANES == 20) begin : g_two_pass
    always_comb begin
      for (int j = 0; j < 20; j++) begin
        logic [3:0] source;
        logic [7:0] element;

        source  = wrap_q[j] ? far_q : near_q;
        element = '0;
        for (int k = 0; k < 4; k++) begin
          element = element | ({8{source[k]}} & rotated[k][8*j +: 8]);
        end
        lane_next[8*j +: 8] = element;
      end

      if (load) begin
        lane_next = load_llr;
      end
    end
  end else begin : g_one_pass
    always_comb begin
      for (int j = 0; j < 40; j++) begin
        logic [3:0] source;
        logic [7:0] element;
        logic [3:0] llr;

        // Source partition p + q, or p + q + 1 past the wrap
        source  = wrap_q[j] ? far_q : near_q;
        element = '0;
        for (int k = 0; k < 4; k++) begin
          element = element | ({8{source[k]}} & rotated[k][8*j +: 8]);
        end

        // Channel LLR to posterior, with -8 mapped to -7 for a symmetric range
        llr = load_llr[4*j +: 4];

        if (load) begin
          lane_next[8*j +: 8] = (llr == 4'b1000) ? 8'hF9 : {{4{llr[3]}}, llr};
        end else begin
          lane_next[8*j +: 8] = element;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_wdata <= lane_next;
  end

endmodule
