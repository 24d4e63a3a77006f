// ---------------------------------------------------------------------------
// event_counters.sv : 48-bit activity counters and last swap length
// ---------------------------------------------------------------------------

module event_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        cfg_run,
  input  logic        evt_frame_in,
  input  logic        evt_frame_written,
  input  logic        evt_frame_fail,
  input  logic        evt_iteration,
  input  logic        decode_active,
  input  logic [15:0] swap_len,
  input  logic        swap_len_valid,

  // Read port
  input  logic        read_valid,
  input  logic [3:0]  read_word,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 6;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Order follows the register map: CYCLES, FRAMES_IN, FRAMES_WRITTEN,
  // FRAMES_FAILED, ITERATIONS, DECODE_CYCLES.
  logic [COUNTERS-1:0] increment;
  logic [47:0]         count_q [COUNTERS];

  assign increment = {decode_active, evt_iteration, evt_frame_fail, evt_frame_written, evt_frame_in, cfg_run};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[n] <= '0;
      end else if (increment[n]) begin
        count_q[n] <= count_q[n] + 48'd1;
      end
    end
  end

  logic [15:0] swap_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_last_q <= '0;
    end else if (swap_len_valid) begin
      swap_last_q <= swap_len;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // Words 0 to 11 are the LO and HI halves of the counters, word 12 is
  // SWAP_LAST. A LO read latches that counter's upper 16 bits for its HI read.
  logic [2:0]  select;
  logic        high_half;
  logic [15:0] high_latch_q [COUNTERS];

  assign select    = read_word[3:1];
  assign high_half = read_word[0];

  for (genvar n = 0; n < COUNTERS; n++) begin : g_latch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_latch_q[n] <= '0;
      end else if (read_valid && !high_half && (select == 3'(n))) begin
        high_latch_q[n] <= count_q[n][47:32];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (read_word == 4'd12) begin
      read_data = {16'd0, swap_last_q};
    end else if (select < 3'(COUNTERS)) begin
      read_data = high_half ? {16'd0, high_latch_q[select]} : count_q[select][31:0];
    end
  end

endmodule
