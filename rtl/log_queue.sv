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
  // Queue
  // ---------------------------------------------------------------------------

  // Every event of a cycle is written at once, in code order, so an event
  // is dropped only when the queue has no room for it. Eight entries plus
  // the one in transfer cover a burst as long as the log.
  logic [2:0]  event_valid;
  logic [17:0] event_entry [3];
  logic [1:0]  event_slot [3];
  logic [2:0]  accept;
  logic [2:0]  dropped;
  logic [1:0]  push_count;
  logic [3:0]  room;

  logic [17:0] queue_q [8];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic        launch;

  assign event_valid    = {evt_len_error, evt_bad_target, evt_frame_fail};
  assign event_entry[0] = {CODE_DECODE_FAILURE, evt_fail_seq};
  assign event_entry[1] = {CODE_BAD_TARGET, evt_bad_seq};
  assign event_entry[2] = {CODE_WRONG_LENGTH, evt_len_seq};

  // The entry leaving in this cycle frees its slot
  assign room = 4'd8 - count_q + {3'd0, launch};

  assign event_slot[0] = 2'd0;
  assign event_slot[1] = {1'b0, event_valid[0]};
  assign event_slot[2] = {1'b0, event_valid[0]} + {1'b0, event_valid[1]};

  for (genvar s = 0; s < 3; s++) begin : g_source
    assign accept[s] = event_valid[s] && ({2'd0, event_slot[s]} < room);
  end

  assign dropped    = event_valid & ~accept;
  assign push_count = {1'b0, accept[0]} + {1'b0, accept[1]} + {1'b0, accept[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + {1'b0, push_count};
      count_q     <= count_q + {2'd0, push_count} - {3'd0, launch};
      if (launch) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (accept[s]) begin
        queue_q[write_ptr_q + {1'b0, event_slot[s]}] <= event_entry[s];
      end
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
