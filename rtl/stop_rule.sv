// ---------------------------------------------------------------------------
// stop_rule.sv : iteration check status and stop decision
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module stop_rule (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         restart,

  // Last phase-2 edge of a layer, or of one pass of it, as issued
  input  logic                         layer_done,
  input  logic [`CHERT_LAYER_BITS-1:0] layer_index,

  input  logic [`CHERT_LANES-1:0]      lane_check,
  input  logic [3:0]                   min_iter,
  input  logic [3:0]                   iter_limit,

  output logic                         decision_valid,
  output logic                         decision_stop,
  output logic                         decision_pass
);

  localparam int CHK_LAT         = 7;
  localparam int PARTITION_LANES = `CHERT_PARTITION_LANES;

  localparam logic [`CHERT_LAYER_BITS-1:0] LAST_LAYER = '1;

  // ---------------------------------------------------------------------------
  // Status delay
  // ---------------------------------------------------------------------------

  // Index k holds the layer that ended k + 1 cycles ago
  logic [CHK_LAT-1:0] done_q;
  logic [CHK_LAT-1:0] first_q;
  logic [CHK_LAT-1:0] last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      done_q <= '0;
    end else begin
      done_q <= {done_q[CHK_LAT-2:0], layer_done};
    end
    first_q <= {first_q[CHK_LAT-2:0], layer_index == '0};
    last_q  <= {last_q[CHK_LAT-2:0], layer_index == LAST_LAYER};
  end

  // ---------------------------------------------------------------------------
  // Status sample
  // ---------------------------------------------------------------------------

  // lane_check holds the layer's status from CHK_LAT cycles after its last
  // phase-2 edge. Each partition's bits are reduced before the register.
  logic       sample_q;
  logic       sample_first_q;
  logic       sample_last_q;
  logic [3:0] partition_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= done_q[CHK_LAT-1];
    end
    sample_first_q <= first_q[CHK_LAT-1];
    sample_last_q  <= last_q[CHK_LAT-1];
    for (int p = 0; p < 4; p++) begin
      partition_ok_q[p] <= &lane_check[PARTITION_LANES*p +: PARTITION_LANES];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic [3:0] iterations;
  logic       iteration_ok_q;
  logic       iteration_ok;
  logic [3:0] completed;
  logic       pass;

  assign iteration_ok = (sample_first_q || iteration_ok_q) && (&partition_ok_q);
  assign completed    = iterations + 4'd1;
  assign pass         = iteration_ok && (completed >= min_iter);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      iteration_ok_q <= 1'b0;
      iterations     <= '0;
      decision_valid <= 1'b0;
      decision_stop  <= 1'b0;
      decision_pass  <= 1'b0;
    end else begin
      decision_valid <= sample_q && sample_last_q;
      if (sample_q) begin
        iteration_ok_q <= iteration_ok;
      end
      if (sample_q && sample_last_q) begin
        iterations    <= completed;
        decision_pass <= pass;
        decision_stop <= pass || (completed >= iter_limit);
      end
    end
  end

endmodule
