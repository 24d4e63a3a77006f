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

  // No logic between the pins and these flops. A beat was taken when valid
  // met the ready that was on the pin in the same cycle.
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
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Ready is registered, so up to two beats can still arrive after the
  // buffer stops draining. Three entries keep the stream at one beat per
  // cycle while the staging accepts.
  logic [63:0] skid_data_q [3];
  logic        skid_last_q [3];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        pop;
  logic [63:0] head_data;
  logic        head_last;

  assign pop       = (count_q != 2'd0) && !stg_full;
  assign head_data = skid_data_q[head_q];
  assign head_last = skid_last_q[head_q];

  always_comb begin
    count_next = count_q;
    if (accepted && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !accepted) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      ingest_ready <= 1'b0;
    end else begin
      count_q      <= count_next;
      ingest_ready <= ({1'b0, count_next} + {2'b00, ingest_ready}) <= 3'd2;
      if (accepted) begin
        tail_q <= (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      skid_data_q[tail_q] <= pin_data_q;
      skid_last_q[tail_q] <= pin_last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame length and sequence
  // ---------------------------------------------------------------------------

  // A frame without a last at beat 1279 is reported there, and its later
  // beats are dropped up to and including the next last.
  logic [10:0] beat_q;
  logic        dropping_q;
  logic [15:0] next_seq_q;
  logic [15:0] frame_seq_q;
  logic [15:0] frame_seq_now;
  logic        frame_start;
  logic        full_length;
  logic        length_error;

  assign frame_start   = pop && !dropping_q && (beat_q == '0);
  assign frame_seq_now = (beat_q == '0) ? next_seq_q : frame_seq_q;
  assign full_length   = (beat_q == LAST_BEAT);

  assign stg_wr_valid   = pop && !dropping_q;
  assign stg_wr_beat    = beat_q;
  assign stg_wr_data    = head_data;
  assign stg_frame_done = stg_wr_valid && head_last && full_length;
  assign length_error   = stg_wr_valid && (head_last != full_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= '0;
      dropping_q    <= 1'b0;
      next_seq_q    <= '0;
      evt_frame_in  <= 1'b0;
      evt_len_error <= 1'b0;
    end else begin
      evt_frame_in  <= frame_start;
      evt_len_error <= length_error;

      if (frame_start) begin
        next_seq_q <= next_seq_q + 16'd1;
      end

      if (pop) begin
        if (dropping_q) begin
          dropping_q <= !head_last;
        end else if (head_last || full_length) begin
          beat_q     <= '0;
          dropping_q <= !head_last;
        end else begin
          beat_q <= beat_q + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_seq_q <= next_seq_q;
    end
    if (length_error) begin
      evt_len_seq <= frame_seq_now;
    end
    if (stg_frame_done) begin
      stg_frame_seq <= frame_seq_now;
    end
  end

endmodule
