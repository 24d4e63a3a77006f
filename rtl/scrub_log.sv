// ---------------------------------------------------------------------------
// scrub_log.sv : eight-entry failing-frame log in the APB domain
// ---------------------------------------------------------------------------

module scrub_log (
  input  logic        pclk,
  input  logic        rst_n,

  // Transfer from the core domain
  input  logic        log_req,
  input  logic [33:0] log_entry,
  output logic        log_ack,

  // Register access
  input  logic        pop,
  input  logic        clear_overflow,
  output logic [3:0]  entries,
  output logic        overflow,
  output logic [15:0] lost_count,
  output logic [18:0] head_entry
);

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  // The synchronizer keeps sampling through an APB reset, so a request still
  // held by the core is seen and taken once the reset ends.
  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (log_req),
    .q     (req_sync)
  );

  logic        capture;
  logic [15:0] carried_drops;
  logic [17:0] new_entry;

  assign capture       = req_sync && !log_ack;
  assign carried_drops = log_entry[33:18];
  assign new_entry     = log_entry[17:0];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      log_ack <= 1'b0;
    end else begin
      log_ack <= req_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [17:0] entry_q [8];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic        has_room;
  logic        store;
  logic        popped;

  assign popped   = pop && (entries != 4'd0);
  assign has_room = (entries != 4'd8) || popped;
  assign store    = capture && has_room;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      entries <= '0;
    end else begin
      if (store) begin
        tail_q <= tail_q + 3'd1;
      end

      if (popped) begin
        head_q <= head_q + 3'd1;
      end

      if (store && !popped) begin
        entries <= entries + 4'd1;
      end else if (popped && !store) begin
        entries <= entries - 4'd1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (store) begin
      entry_q[tail_q] <= new_entry;
    end
  end

  assign head_entry = {1'b0, entry_q[head_q]};

  // ---------------------------------------------------------------------------
  // Overflow and lost count
  // ---------------------------------------------------------------------------

  // Entries dropped in the core domain arrive as a count with the next entry.
  logic        entry_lost;
  logic [15:0] lost_base;
  logic [16:0] lost_total;

  assign entry_lost = !has_room;
  assign lost_base  = clear_overflow ? 16'd0 : lost_count;
  assign lost_total = {1'b0, lost_base} + {1'b0, carried_drops} + {16'd0, entry_lost};

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      overflow   <= 1'b0;
      lost_count <= '0;
    end else if (capture) begin
      overflow   <= (overflow && !clear_overflow) || entry_lost || (carried_drops != 16'd0);
      lost_count <= lost_total[16] ? 16'hFFFF : lost_total[15:0];
    end else if (clear_overflow) begin
      overflow   <= 1'b0;
      lost_count <= '0;
    end
  end

endmodule
