// ---------------------------------------------------------------------------
// ingest.sv : flash LLR stream intake and frame length check
// ---------------------------------------------------------------------------

module ingest (
  input  logic        clk,
  input  logic        rst_n,

  // Flash stream
  input  logic        ingest_valid,
  output logic        ingest_ready,
  input  logic [63:0] ingest_data,
  input  logic        ingest_last,

  // Staging writes
  input  logic        stg_full,
  output logic        stg_wr_valid,
  output logic [10:0] stg_wr_beat,
  output logic [63:0] stg_wr_data,
  output logic        stg_frame_done,
  output logic [15:0] stg_frame_seq,

  // Events
  output logic        evt_frame_in,
  output logic        evt_len_error,
  output logic [15:0] evt_len_seq
);

  localparam logic [10:0] LAST_BEAT = 11'd1279;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // A beat was taken when valid met the ready that was on the pin in the
  // same cycle, so ready is registered beside the data.
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [63:0] pin_data_q;
  logic        pin_last_q;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= ingest_valid;
      pin_ready_q <= ingest_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= ingest_data;
    pin_last_q <= ingest_last;
  end

  assign accepted = pin_valid_q && pin_ready_q;

  // ---------------------------------------------------------------------------
  // Frame length and sequence
  // ---------------------------------------------------------------------------

  // A frame without a last at beat 1279 is reported there, and its later
  // beats are dropped up to and including the next last.
  logic [10:0] beat_q;
  logic [10:0] beat_next;
  logic        beat_zero_q;
  logic        dropping_q;
  logic        dropping_next;
  logic [15:0] next_seq_q;
  logic [15:0] seq_increment;
  logic [15:0] frame_seq_q;
  logic [15:0] frame_seq_now;
  logic        frame_start;
  logic        full_length;
  logic        length_error;

  assign full_length   = (beat_q == LAST_BEAT);
  // The sequence counter steps in the cycle after a frame start, so no
  // carry chain hangs off the start decision. A one-beat frame can be
  // followed at once by the next frame, which then takes the stepped value.
  assign frame_start   = accepted && !dropping_q && beat_zero_q;
  assign seq_increment = next_seq_q + 16'd1;

  always_comb begin
    if (!beat_zero_q) begin
      frame_seq_now = frame_seq_q;
    end else if (evt_frame_in) begin
      frame_seq_now = seq_increment;
    end else begin
      frame_seq_now = next_seq_q;
    end
  end

  assign stg_wr_valid   = accepted && !dropping_q;
  assign stg_wr_beat    = beat_q;
  assign stg_wr_data    = pin_data_q;
  assign stg_frame_done = stg_wr_valid && pin_last_q && full_length;
  assign length_error   = stg_wr_valid && (pin_last_q != full_length);

  always_comb begin
    beat_next     = beat_q;
    dropping_next = dropping_q;
    if (accepted) begin
      if (dropping_q) begin
        dropping_next = !pin_last_q;
      end else if (pin_last_q || full_length) begin
        beat_next     = '0;
        dropping_next = !pin_last_q;
      end else begin
        beat_next = beat_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= '0;
      beat_zero_q   <= 1'b1;
      dropping_q    <= 1'b0;
      next_seq_q    <= '0;
      evt_frame_in  <= 1'b0;
      evt_len_error <= 1'b0;
    end else begin
      beat_q        <= beat_next;
      beat_zero_q   <= (beat_next == '0);
      dropping_q    <= dropping_next;
      evt_frame_in  <= frame_start;
      evt_len_error <= length_error;
      if (evt_frame_in) begin
        next_seq_q <= seq_increment;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_seq_q <= frame_seq_now;
    end
    if (length_error) begin
      evt_len_seq <= frame_seq_now;
    end
    if (stg_frame_done) begin
      stg_frame_seq <= frame_seq_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready drops in the cycle after a complete frame's last beat is taken at
  // the pins, before that beat reaches the staging. Waiting for stg_full
  // would let the next frame's first beats in while the staging is full.
  logic frame_closing;

  assign frame_closing = ingest_valid && ingest_ready && ingest_last
                      && !dropping_next && (beat_next == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_ready <= 1'b0;
    end else begin
      ingest_ready <= !frame_closing && !stg_frame_done && !stg_full;
    end
  end

endmodule
