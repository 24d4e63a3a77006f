// ---------------------------------------------------------------------------
// write_buffer.sv : two-frame image buffer between unload and scheduler
// ---------------------------------------------------------------------------

module write_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Unload side
  output logic         wb_free,
  input  logic         wb_wvalid,
  input  logic [6:0]   wb_windex,
  input  logic [127:0] wb_wdata,
  input  logic         wb_commit,
  input  logic [23:0]  wb_target,
  input  logic [15:0]  wb_seq,
  input  logic         wb_discard,

  // Scheduler side
  output logic         wb_ready,
  output logic [23:0]  wb_head_target,
  output logic [15:0]  wb_head_seq,
  input  logic         sched_rd_en,
  input  logic [6:0]   sched_rd_index,
  output logic [127:0] wb_rdata,
  input  logic         sched_release
);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic        active_q;
  logic [1:0]  slot_full_q;
  logic        fill_slot_q;
  logic        head_slot_q;
  logic        read_slot_q;
  logic [23:0] slot_target_q [2];
  logic [15:0] slot_seq_q    [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      slot_full_q <= '0;
      fill_slot_q <= 1'b0;
      head_slot_q <= 1'b0;
    end else begin
      active_q <= 1'b1;

      if (wb_commit) begin
        slot_full_q[fill_slot_q] <= 1'b1;
        fill_slot_q              <= !fill_slot_q;
      end

      if (sched_release) begin
        slot_full_q[head_slot_q] <= 1'b0;
        head_slot_q              <= !head_slot_q;
      end
    end
  end

  // Targets are only read while the slot is full
  always_ff @(posedge clk) begin
    if (wb_commit) begin
      slot_target_q[fill_slot_q] <= wb_target;
      slot_seq_q[fill_slot_q]    <= wb_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_rd_en) begin
      read_slot_q <= head_slot_q;
    end
  end

  assign wb_free        = active_q && !slot_full_q[fill_slot_q];
  assign wb_ready       = slot_full_q[head_slot_q];
  assign wb_head_target = slot_target_q[head_slot_q];
  assign wb_head_seq    = slot_seq_q[head_slot_q];

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Slot s holds image word pairs in macros 2s (bits 63:0) and 2s+1
  // (bits 127:64). Filling and draining always use different slots, so a
  // single-port macro never sees a read and a write together.
  logic [63:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam int SLOT = m / 2;
    localparam int HALF = m % 2;

    logic write_here;
    logic read_here;

    assign write_here = wb_wvalid && (fill_slot_q == SLOT[0]);
    assign read_here  = sched_rd_en && (head_slot_q == SLOT[0]);

    sram_1p_128x64 u_sram (
      .clk   (clk),
      .en    (write_here || read_here),
      .wr    (write_here),
      .addr  (write_here ? wb_windex : sched_rd_index),
      .wdata (wb_wdata[64*HALF +: 64]),
      .rdata (macro_rdata[m])
    );
  end

  assign wb_rdata = read_slot_q ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  write_into_free_slot : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (wb_wvalid || wb_commit || wb_discard) |-> !slot_full_q[fill_slot_q]);

  read_from_full_slot : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (sched_rd_en || sched_release) |-> slot_full_q[head_slot_q]);

  commit_or_discard : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(wb_commit && wb_discard));

endmodule
