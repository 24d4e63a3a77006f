// ---------------------------------------------------------------------------
// log_queue.sv : core-domain queue of scrub-log events
// ---------------------------------------------------------------------------

module log_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        evt_frame_fail,
  input  logic [15:0] evt_fail_seq,
  input  logic        evt_bad_target,
  input  logic [15:0] evt_bad_seq,
  input  logic        evt_len_error,
  input  logic [15:0] evt_len_seq,

  // Transfer to the APB domain
  output logic        log_req,
  output logic [33:0] log_entry,
  input  logic        log_ack
);

  // Log codes 1 to 3 travel as two bits
  localparam logic [1:0] CODE_DECODE_FAILURE = 2'd1;
  localparam logic [1:0] CODE_BAD_TARGET     = 2'd2;
  localparam logic [1:0] CODE_WRONG_LENGTH   = 2'd3;

  // ---------------------------------------------------------------------------
  // Holding registers per source
  // ---------------------------------------------------------------------------

  logic [2:0]  event_valid;
  logic [15:0] event_seq [3];
  logic [2:0]  held_q;
  logic [15:0] held_seq_q [3];
  logic [2:0]  grant;
  logic [2:0]  dropped;
  logic        queue_full;

  assign event_valid  = {evt_len_error, evt_bad_target, evt_frame_fail};
  assign event_seq[0] = evt_fail_seq;
  assign event_seq[1] = evt_bad_seq;
  assign event_seq[2] = evt_len_seq;

  // Fixed priority is enough because decode failures and bad targets come
  // at most once per frame and wrong lengths wait at most two cycles.
  always_comb begin
    grant = '0;
    if (!queue_full) begin
      if (held_q[0]) begin
        grant[0] = 1'b1;
      end else if (held_q[1]) begin
        grant[1] = 1'b1;
      end else if (held_q[2]) begin
        grant[2] = 1'b1;
      end
    end
  end

  assign dropped = event_valid & held_q & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= (held_q & ~grant) | event_valid;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_source
    always_ff @(posedge clk) begin
      if (event_valid[s] && !dropped[s]) begin
        held_seq_q[s] <= event_seq[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // Eight entries plus the one in transfer cover a burst as long as the log,
  // so nothing is lost here while the log still has room.
  logic [17:0] queue_q [8];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic        push;
  logic        launch;
  logic [17:0] push_entry;

  assign queue_full = (count_q == 4'd8);
  assign push       = |grant;

  always_comb begin
    push_entry = '0;
    if (grant[0]) begin
      push_entry = {CODE_DECODE_FAILURE, held_seq_q[0]};
    end else if (grant[1]) begin
      push_entry = {CODE_BAD_TARGET, held_seq_q[1]};
    end else if (grant[2]) begin
      push_entry = {CODE_WRONG_LENGTH, held_seq_q[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end

      if (launch) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end

      if (push && !launch) begin
        count_q <= count_q + 4'd1;
      end else if (launch && !push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_ptr_q] <= push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop count
  // ---------------------------------------------------------------------------

  logic [15:0] drop_count_q;
  logic [1:0]  drops_now;
  logic [16:0] drop_sum;

  assign drops_now = {1'b0, dropped[0]} + {1'b0, dropped[1]} + {1'b0, dropped[2]};
  assign drop_sum  = {1'b0, launch ? 16'd0 : drop_count_q} + {15'd0, drops_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Four-phase transfer
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer is never reset, so after a core reset a new
  // request waits until the APB side has seen the old one fall.
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (log_ack),
    .q     (ack_sync)
  );

  assign launch = !log_req && !ack_sync && (count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_req <= 1'b0;
    end else if (launch) begin
      log_req <= 1'b1;
    end else if (ack_sync) begin
      log_req <= 1'b0;
    end
  end

  // Held stable from launch until the acknowledge has fallen
  always_ff @(posedge clk) begin
    if (launch) begin
      log_entry <= {drop_count_q, queue_q[read_ptr_q]};
    end
  end

endmodule
