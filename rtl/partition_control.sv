// ---------------------------------------------------------------------------
// partition_control.sv : partition control decode and delay lines
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module partition_control (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         rd_valid,
  input  logic                         p1_valid,
  input  logic [4:0]                   p1_edge,
  input  logic                         p1_last,
  input  logic                         p2_valid,
  input  logic [6:0]                   p2_col,
  input  logic [4:0]                   p2_edge,
  input  logic                         p2_last,
  input  logic [`CHERT_LAYER_BITS-1:0] p2_layer,
  input  logic                         flush,

  output logic                         bank_rdata_load,
  output logic                         writeback_en,
  output logic [6:0]                   writeback_addr,
  output logic                         writeback_half,

  output logic                         layer_advance,
  output logic                         acc_valid,
  output logic                         acc_first,
  output logic [4:0]                   acc_edge,
  output logic [31:0]                  acc_select,
  output logic                         message_load,
  output logic                         fifo_push,
  output logic                         fifo_pop,
  output logic [4:0]                   p2_edge_late,
  output logic                         status_valid,
  output logic                         status_first,
  output logic                         check_load,

  output logic                         fetch_start,
  output logic                         store_start,
  output logic [`CHERT_LAYER_BITS-1:0] store_layer
);

  localparam int LANES = `CHERT_LANES;

  // Every stage below counts in port cycles after the edge's own port cycle.
  // The inputs here are already one cycle late (the port registers).
  logic pipe_clear;

  assign pipe_clear = !rst_n || flush;

  // -------------------------------------------------------------------------
  // Bank read
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rdata_load <= 1'b0;
    end else begin
      bank_rdata_load <= rd_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Phase 1 delay line
  // -------------------------------------------------------------------------
  logic       p1_valid_2;
  logic       p1_first_2;
  logic       p1_last_2;
  logic [4:0] p1_edge_2;
  logic       acc_last;

  assign layer_advance = p1_valid && p1_last;
  assign fetch_start   = p1_valid && p1_edge == 5'd8;

  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      p1_valid_2   <= 1'b0;
      acc_valid    <= 1'b0;
      message_load <= 1'b0;
    end else begin
      p1_valid_2   <= p1_valid;
      acc_valid    <= p1_valid_2;
      message_load <= acc_valid && acc_last;
    end
  end

  always_ff @(posedge clk) begin
    p1_first_2 <= p1_edge == 5'd0;
    p1_last_2  <= p1_last;
    p1_edge_2  <= p1_edge;
    acc_first  <= p1_first_2;
    acc_last   <= p1_last_2;
    acc_edge   <= p1_edge_2;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      acc_select[k] <= p1_valid_2 && p1_edge_2 == 5'(k);
    end
  end

  assign fifo_push = acc_valid;

  // -------------------------------------------------------------------------
  // Phase 2 delay line
  // -------------------------------------------------------------------------
  logic                         p2_valid_2;
  logic                         p2_valid_3;
  logic                         p2_valid_4;
  logic                         p2_first_2;
  logic                         p2_first_3;
  logic                         p2_first_4;
  logic                         p2_last_2;
  logic                         p2_last_3;
  logic                         p2_last_4;
  logic                         p2_last_5;
  logic [4:0]                   p2_edge_2;
  logic [6:0]                   p2_col_2;
  logic [6:0]                   p2_col_3;
  logic [6:0]                   p2_col_4;
  logic [`CHERT_LAYER_BITS-1:0] p2_layer_2;
  logic [`CHERT_LAYER_BITS-1:0] p2_layer_3;

  assign fifo_pop = p2_valid;

  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      p2_valid_2   <= 1'b0;
      p2_valid_3   <= 1'b0;
      p2_valid_4   <= 1'b0;
      status_valid <= 1'b0;
      store_start  <= 1'b0;
      check_load   <= 1'b0;
    end else begin
      p2_valid_2   <= p2_valid;
      p2_valid_3   <= p2_valid_2;
      p2_valid_4   <= p2_valid_3;
      status_valid <= p2_valid_4;
      store_start  <= p2_valid_3 && p2_first_3;
      check_load   <= status_valid && p2_last_5;
    end
  end

  always_ff @(posedge clk) begin
    p2_first_2     <= p2_edge == 5'd0;
    p2_first_3     <= p2_first_2;
    p2_first_4     <= p2_first_3;
    status_first   <= p2_first_4;
    p2_last_2      <= p2_last;
    p2_last_3      <= p2_last_2;
    p2_last_4      <= p2_last_3;
    p2_last_5      <= p2_last_4;
    p2_edge_2      <= p2_edge;
    p2_edge_late   <= p2_edge_2;
    p2_col_2       <= p2_col;
    p2_col_3       <= p2_col_2;
    p2_col_4       <= p2_col_3;
    writeback_addr <= p2_col_4;
    p2_layer_2     <= p2_layer;
    p2_layer_3     <= p2_layer_2;
    store_layer    <= p2_layer_3;
  end

  // With two passes the low bit of the layer field is the pass, which picks
  // the half of the bank word that the write-back fills
  if (LANES == 80) begin : g_two_pass
    always_ff @(posedge clk) begin
      writeback_half <= store_layer[0];
    end
  end else begin : g_one_pass
    assign writeback_half = 1'b0;
  end

  // The write-back register is loaded one cycle before a flush can be seen,
  // so its enable is also cut combinationally in the flush cycle.
  logic writeback_pending;

  always_ff @(posedge clk) begin
    if (pipe_clear) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= p2_valid_4;
    end
  end

  assign writeback_en = writeback_pending && !flush;

endmodule
