// ---------------------------------------------------------------------------
// layer_sequencer.sv : decoder schedule, scoreboard, stop rule and frame swap
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module layer_sequencer (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Configuration, static while idle
  input  logic                         cfg_run,
  input  logic [3:0]                   cfg_offset,
  input  logic [3:0]                   cfg_iter_limit,
  input  logic [3:0]                   cfg_min_iter,

  // Edge-table writes
  input  logic                         etab_wr_valid,
  input  logic [7:0]                   etab_wr_addr,
  input  logic [31:0]                  etab_wr_data,

  // Frame staging
  input  logic                         stg_full,
  input  logic [15:0]                  stg_frame_seq,
  output logic                         seq_stg_release,

  // Partitions, cycle 0
  output logic                         ctl_rd_valid,
  output logic [6:0]                   ctl_rd_col,
  output logic                         ctl_p2_valid,
  output logic [6:0]                   ctl_p2_col,
  output logic [4:0]                   ctl_p2_edge,
  output logic                         ctl_p2_last,
  output logic [`CHERT_LAYER_BITS-1:0] ctl_p2_layer,
  output logic                         ctl_flush,
  output logic [3:0]                   ctl_offset,
  input  logic [`CHERT_LANES-1:0]      lane_check,

  // Spine pipeline, cycle 0. The spine delays the phase-1 and load controls
  // to ctl_p1_* and ctl_ld_* at L = P + 5 and issues the staging read itself.
  output logic [7:0]                   shift_d,
  output logic                         p1_valid,
  output logic [4:0]                   p1_edge,
  output logic                         p1_last,
  output logic [`CHERT_LAYER_BITS-1:0] p1_next_layer,
  output logic                         p1_next_zero,
  output logic                         load_valid,
  output logic [6:0]                   load_col,
  output logic                         unload_valid,

  // Unload
  input  logic                         wb_free,
  output logic                         unl_start,
  output logic [15:0]                  unl_seq,

  // Events
  output logic                         evt_iteration,
  output logic                         decode_active,
  output logic                         evt_frame_pass,
  output logic                         evt_frame_fail,
  output logic [15:0]                  evt_fail_seq,
  output logic [15:0]                  swap_len,
  output logic                         swap_len_valid,
  output logic                         engine_idle
);

  // With 80 lanes each layer is issued as two passes, and the layer fields
  // count passes: pass h of layer r is 2r + h, so the low bit is the pass.
  localparam int LANES      = `CHERT_LANES;
  localparam int LAYER_BITS = `CHERT_LAYER_BITS;

  localparam logic [6:0]                   UNLOAD_COLUMNS = 7'd112;
  localparam logic [4:0]                   LAST_EDGE      = 5'd31;
  localparam logic [`CHERT_LAYER_BITS-1:0] LAST_LAYER     = '1;

  // The last phase-2 edge of the previous layer must issue by P + 5. Seen
  // from the lookup stage two cycles before P, with phase 2 running one edge
  // a cycle, at most seven edges may remain, so edge 25 must have passed.
  localparam logic [4:0] WINDOW_EDGE    = 5'd25;

  typedef enum logic [1:0] {
    IDLE,
    SWAP,
    DECODE,
    STOPPED
  } frame_state_t;

  typedef struct packed {
    logic                         phase1;
    logic [6:0]                   col;
    logic [7:0]                   shift;
    logic [4:0]                   index;
    logic [`CHERT_LAYER_BITS-1:0] layer;
    logic                         first_iteration;
    logic                         unload;
    logic                         load;
    logic                         flush;
    logic                         unload_start;
    logic                         frame_release;
  } item_t;

  frame_state_t state_q;

  logic         decision_valid;
  logic         decision_stop;
  logic         decision_pass;
  logic         stop_now;
  logic         continue_now;

  assign stop_now     = decision_valid && decision_stop;
  assign continue_now = decision_valid && !decision_stop;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic         next_frame_ready;
  logic         start_swap;
  logic         start_unload;
  logic         start_load;
  logic         restart_q;
  logic [7:0]   swap_col_q;
  logic [7:0]   swap_parity_q;
  logic [2:0]   pace_q;
  logic [7:0]   swap_slot_q;
  logic         swap_unload_q;
  logic         swap_load_q;
  logic [7:0]   main_end;
  logic         main_slot;
  logic         parity_slot;
  logic         main_done;
  logic         parity_done;
  logic         swap_last;
  logic         frame_pass_q;
  logic [15:0]  frame_seq_q;
  logic [3:0]   min_iter_q;
  logic [3:0]   iter_limit_q;
  logic         follows_frame_q;

  assign next_frame_ready = cfg_run && stg_full;

  always_comb begin
    start_unload = 1'b0;
    start_load   = 1'b0;
    if (state_q == IDLE) begin
      start_load = next_frame_ready;
    end else if (state_q == STOPPED && (wb_free || !frame_pass_q)) begin
      start_unload = frame_pass_q;
      start_load   = next_frame_ready;
    end
  end

  assign start_swap = start_unload || start_load;

  // Swap order
  // Unload reads are paced at four in every five cycles, the rate at which
  // the unload's gearbox turns 160-bit columns into 128-bit words. The fifth
  // slot loads a parity column, which is never unloaded.
  assign main_end    = swap_unload_q ? {1'b0, UNLOAD_COLUMNS} : 8'd128;
  assign main_slot   = swap_col_q < main_end && !(swap_unload_q && pace_q == 3'd4);
  assign parity_slot = swap_unload_q && swap_load_q && !main_slot && swap_parity_q < 8'd128;
  assign main_done   = main_slot ? swap_col_q + 8'd1 >= main_end : swap_col_q >= main_end;
  assign parity_done = !(swap_unload_q && swap_load_q)
                    || (parity_slot ? swap_parity_q + 8'd1 >= 8'd128 : swap_parity_q >= 8'd128);
  assign swap_last   = main_done && parity_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      swap_col_q      <= '0;
      swap_parity_q   <= '0;
      pace_q          <= '0;
      swap_slot_q     <= '0;
      swap_unload_q   <= 1'b0;
      swap_load_q     <= 1'b0;
      frame_pass_q    <= 1'b0;
      frame_seq_q     <= '0;
      unl_seq         <= '0;
      ctl_offset      <= '0;
      min_iter_q      <= '0;
      iter_limit_q    <= '0;
      follows_frame_q <= 1'b0;
      restart_q       <= 1'b0;
    end else begin
      // The frame's pointers and flags are cleared in the first swap cycle
      // from a register, so the start decision does not fan out to them.
      restart_q <= start_load;

      case (state_q)
        IDLE: begin
          if (start_swap) begin
            state_q <= SWAP;
          end
        end

        STOPPED: begin
          if (start_swap) begin
            state_q <= SWAP;
          end else if (!frame_pass_q) begin
            state_q <= IDLE;
          end
        end

        SWAP: begin
          if (swap_last) begin
            state_q <= swap_load_q ? DECODE : IDLE;
          end
        end

        DECODE: begin
          if (stop_now) begin
            state_q      <= STOPPED;
            frame_pass_q <= decision_pass;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      if (state_q == SWAP) begin
        pace_q <= (pace_q == 3'd4) ? 3'd0 : pace_q + 3'd1;
        if (swap_slot_q != 8'hFF) begin
          swap_slot_q <= swap_slot_q + 8'd1;
        end
        if (main_slot) begin
          swap_col_q <= swap_col_q + 8'd1;
        end
        if (parity_slot) begin
          swap_parity_q <= swap_parity_q + 8'd1;
        end
      end

      if (start_swap) begin
        swap_col_q    <= '0;
        swap_parity_q <= {1'b0, UNLOAD_COLUMNS};
        pace_q        <= '0;
        swap_slot_q   <= '0;
        swap_unload_q <= start_unload;
        swap_load_q   <= start_load;
      end

      if (start_unload) begin
        unl_seq <= frame_seq_q;
      end

      // Configuration is copied once per frame
      if (start_load) begin
        frame_seq_q     <= stg_frame_seq;
        ctl_offset      <= cfg_offset;
        min_iter_q      <= cfg_min_iter;
        iter_limit_q    <= cfg_iter_limit;
        follows_frame_q <= state_q == STOPPED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge table
  // ---------------------------------------------------------------------------

  logic         fetch_enable;
  logic         p1_head_valid;
  logic [14:0]  p1_head;
  logic         p1_pop;
  logic         p2_head_valid;
  logic [14:0]  p2_head;
  logic         p2_pop;

  assign fetch_enable = state_q == DECODE || (state_q == SWAP && swap_load_q);

  edge_table u_edge_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart_q),
    .fetch_enable (fetch_enable),
    .wr_valid     (etab_wr_valid && state_q == IDLE),
    .wr_addr      (etab_wr_addr),
    .wr_data      (etab_wr_data),
    .p1_valid     (p1_head_valid),
    .p1_edge      (p1_head),
    .p1_pop       (p1_pop),
    .p2_valid     (p2_head_valid),
    .p2_edge      (p2_head),
    .p2_pop       (p2_pop)
  );

  // ---------------------------------------------------------------------------
  // Phase-2 pointer
  // ---------------------------------------------------------------------------

  logic [`CHERT_LAYER_BITS-1:0] p2_layer_q;
  logic [4:0]                   p2_index_q;
  logic                         p2_first_iteration_q;
  logic [1:0]                   p2_open_q;
  logic                         speculation_released_q;
  logic [3:0]                   p1_last_delay_q;
  logic                         p2_hold;
  logic                         p2_layer_start;
  logic                         p2_order_ok;
  logic [7:0]                   p2_shift_q;

  // Layer 0 after the first iteration waits for the stop decision
  assign p2_layer_start = p2_layer_q == '0 && p2_index_q == 5'd0 && !p2_first_iteration_q;
  assign p2_hold        = p2_layer_start && !(speculation_released_q || continue_now);
  assign p2_pop         = state_q == DECODE && p2_head_valid && p2_open_q != 2'd0 && !p2_hold && p2_order_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_q) begin
      p2_layer_q             <= '0;
      p2_index_q             <= '0;
      p2_first_iteration_q   <= 1'b1;
      p2_open_q              <= '0;
      speculation_released_q <= 1'b0;
      p1_last_delay_q        <= '0;
    end else begin
      p1_last_delay_q <= {p1_last_delay_q[2:0], p1_valid && p1_last};

      // Phase 2 of a layer opens at L_last + 1 = P_last + 6
      p2_open_q <= p2_open_q + 2'(p1_last_delay_q[3]) - 2'(p2_pop && p2_index_q == LAST_EDGE);

      speculation_released_q <= (speculation_released_q || continue_now) && !(p2_pop && p2_layer_start);

      if (p2_pop) begin
        p2_index_q <= p2_index_q + 5'd1;
        if (p2_index_q == LAST_EDGE) begin
          p2_layer_q <= p2_layer_q + 1'b1;
          if (p2_layer_q == LAST_LAYER) begin
            p2_first_iteration_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_p2_valid <= 1'b0;
      ctl_p2_col   <= '0;
      ctl_p2_edge  <= '0;
      ctl_p2_last  <= 1'b0;
      ctl_p2_layer <= '0;
      p2_shift_q   <= '0;
    end else begin
      ctl_p2_valid <= p2_pop;
      ctl_p2_col   <= p2_pop ? p2_head[6:0] : 7'd0;
      ctl_p2_edge  <= p2_pop ? p2_index_q : 5'd0;
      ctl_p2_last  <= p2_pop && p2_index_q == LAST_EDGE;
      ctl_p2_layer <= p2_pop ? p2_layer_q : '0;
      p2_shift_q   <= p2_head[14:7];
    end
  end

  // ---------------------------------------------------------------------------
  // Stop rule
  // ---------------------------------------------------------------------------

  stop_rule u_stop_rule (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart_q),
    .layer_done     (ctl_p2_valid && ctl_p2_last),
    .layer_index    (ctl_p2_layer),
    .lane_check     (lane_check),
    .min_iter       (min_iter_q),
    .iter_limit     (iter_limit_q),
    .decision_valid (decision_valid),
    .decision_stop  (decision_stop),
    .decision_pass  (decision_pass)
  );

  // ---------------------------------------------------------------------------
  // Lookup stage
  // ---------------------------------------------------------------------------

  item_t                        next_item;
  item_t                        lookup_q;
  item_t                        shift_stage_q;
  logic                         shift_valid_q;
  logic [7:0]                   shift_rotation_q;
  logic                         lookup_valid_q;
  logic [127:0]                 lookup_select_q;
  logic                         lookup_advance;
  logic                         lookup_take;
  logic                         take_edge;
  logic [`CHERT_LAYER_BITS-1:0] p1_layer_q;
  logic [4:0]                   p1_index_q;
  logic                         p1_first_iteration_q;
  logic [7:0]                   head_shift;
  logic                         pending_hit;
  logic                         column_hazard;
  logic                         window_open;
  logic [7:0]                   lookup_rotation;
  logic [127:0]                 pending;

  // The second pass of a layer reads 20 elements further on, so its edges
  // carry s + 20 mod 160 in place of the table's shift s
  if (LANES == 80) begin : g_pass_shift
    logic [7:0] table_shift;

    assign table_shift = p1_head[14:7];
    assign head_shift  = !p1_layer_q[0] ? table_shift
                       : (table_shift >= 8'd140) ? table_shift - 8'd140 : table_shift + 8'd20;
  end else begin : g_table_shift
    assign head_shift = p1_head[14:7];
  end

  // Swap columns come first, then the frame's phase-1 edges in table order
  always_comb begin
    next_item = '0;
    if (state_q == SWAP) begin
      next_item.col           = main_slot ? swap_col_q[6:0] : swap_parity_q[6:0];
      next_item.unload        = swap_unload_q && main_slot;
      next_item.load          = swap_load_q && (main_slot || parity_slot);
      next_item.flush         = swap_load_q && swap_slot_q == 8'd3;
      next_item.unload_start  = swap_unload_q && main_slot && swap_col_q == 8'd0;
      next_item.frame_release = swap_load_q && swap_last;
    end else begin
      next_item.phase1            = 1'b1;
      next_item.col             = p1_head[6:0];
      next_item.shift           = head_shift;
      next_item.index           = p1_index_q;
      next_item.layer           = p1_layer_q;
      next_item.first_iteration = p1_first_iteration_q;
    end
  end

  // The columns in the next two stages have not set their pending bits yet.
  // A second pass reads its column while the first pass of its own layer
  // holds the pending bit, and nothing else can write that column then, so
  // it never waits for a column.
  if (LANES == 80) begin : g_two_pass_hazard
    assign column_hazard = !lookup_q.layer[0]
                        && (pending_hit
                         || (shift_valid_q && shift_stage_q.phase1 && shift_stage_q.col == lookup_q.col)
                         || (ctl_rd_valid && p1_valid && ctl_rd_col == lookup_q.col));
  end else begin : g_one_pass_hazard
    assign column_hazard = pending_hit
                        || (shift_valid_q && shift_stage_q.phase1 && shift_stage_q.col == lookup_q.col)
                        || (ctl_rd_valid && p1_valid && ctl_rd_col == lookup_q.col);
  end

  assign window_open = lookup_q.index != LAST_EDGE
                    || p2_layer_q == lookup_q.layer
                    || (p2_layer_q == lookup_q.layer - 1'b1 && p2_index_q >= WINDOW_EDGE);

  assign lookup_advance = !lookup_q.phase1 || (!column_hazard && window_open && !stop_now);
  assign take_edge      = state_q == DECODE && p1_head_valid && !stop_now;
  assign lookup_take    = state_q == SWAP || (take_edge && (!lookup_valid_q || lookup_advance));
  assign p1_pop         = state_q != SWAP && lookup_take;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_q) begin
      p1_layer_q           <= '0;
      p1_index_q           <= '0;
      p1_first_iteration_q <= 1'b1;
    end else if (p1_pop) begin
      p1_index_q <= p1_index_q + 5'd1;
      if (p1_index_q == LAST_EDGE) begin
        p1_layer_q <= p1_layer_q + 1'b1;
        if (p1_layer_q == LAST_LAYER) begin
          p1_first_iteration_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop_now) begin
      lookup_valid_q <= 1'b0;
    end else if (lookup_take) begin
      lookup_valid_q <= 1'b1;
    end else if (lookup_advance) begin
      lookup_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      lookup_q <= next_item;
      for (int c = 0; c < 128; c++) begin
        lookup_select_q[c] <= next_item.col == 7'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column state
  // ---------------------------------------------------------------------------

  logic         commit_valid_q [2];
  logic [6:0]   commit_col_q [2];
  logic [7:0]   commit_rotation_q [2];
  logic         load_delay_valid_q;
  logic [6:0]   load_delay_col_q;
  logic         writeback_commit;

  // With two passes only the second pass's write-back completes a column,
  // so only it clears the pending bit and moves the rotation (design review,
  // finding S4)
  if (LANES == 80) begin : g_second_pass_commit
    assign writeback_commit = ctl_p2_valid && ctl_p2_layer[0];
  end else begin : g_commit
    assign writeback_commit = ctl_p2_valid;
  end

  rotation_state u_rotation_state (
    .clk             (clk),
    .scan_en         (scan_en),
    .lookup_select   (lookup_select_q),
    .lookup_rotation (lookup_rotation),
    .write_valid     (commit_valid_q[1]),
    .write_col       (commit_col_q[1]),
    .write_rotation  (commit_rotation_q[1])
  );

  // A new frame sets every column pending. Each load clears its own column.
  write_scoreboard u_write_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_all        (restart_q),
    .set_valid      (ctl_rd_valid && p1_valid),
    .set_col        (ctl_rd_col),
    .clear_valid    (commit_valid_q[1]),
    .clear_col      (commit_col_q[1]),
    .lookup_select  (lookup_select_q),
    .lookup_pending (pending_hit),
    .pending        (pending)
  );

  // A write-back issued at Q is visible to reads from Q + 5 and a load at
  // cycle 0 to reads from cycle 6. Commits land two cycles before that,
  // because the lookup runs two stages ahead of the issue register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay_valid_q <= 1'b0;
      commit_valid_q[0]  <= 1'b0;
      commit_valid_q[1]  <= 1'b0;
    end else begin
      load_delay_valid_q <= load_valid;
      commit_valid_q[0]  <= writeback_commit || load_delay_valid_q;
      commit_valid_q[1]  <= commit_valid_q[0];
    end
    load_delay_col_q     <= load_col;
    commit_col_q[0]      <= ctl_p2_valid ? ctl_p2_col : load_delay_col_q;
    commit_rotation_q[0] <= ctl_p2_valid ? p2_shift_q : 8'd0;
    commit_col_q[1]      <= commit_col_q[0];
    commit_rotation_q[1] <= commit_rotation_q[0];
  end

  // ---------------------------------------------------------------------------
  // Shift stage
  // ---------------------------------------------------------------------------

  logic [8:0]   difference;
  logic [7:0]   relative_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || stop_now) begin
      shift_valid_q <= 1'b0;
    end else begin
      shift_valid_q <= lookup_valid_q && lookup_advance;
    end
    shift_stage_q          <= lookup_q;
    shift_rotation_q <= lookup_rotation;
  end

  // d = (s - rot) mod 160
  assign difference     = {1'b0, shift_stage_q.shift} - {1'b0, shift_rotation_q};
  assign relative_shift = difference[8] ? difference[7:0] + 8'd160 : difference[7:0];

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic         shift_take;
  logic         shift_read;

  assign shift_take = shift_valid_q && !stop_now;
  assign shift_read = shift_take && (shift_stage_q.phase1 || shift_stage_q.unload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rd_valid    <= 1'b0;
      ctl_rd_col      <= '0;
      shift_d         <= '0;
      p1_valid        <= 1'b0;
      p1_edge         <= '0;
      p1_last         <= 1'b0;
      p1_next_layer   <= '0;
      p1_next_zero    <= 1'b0;
      load_valid      <= 1'b0;
      load_col        <= '0;
      unload_valid    <= 1'b0;
      ctl_flush       <= 1'b0;
      unl_start       <= 1'b0;
      seq_stg_release <= 1'b0;
    end else begin
      ctl_rd_valid    <= shift_read;
      ctl_rd_col      <= shift_take ? shift_stage_q.col : 7'd0;
      shift_d         <= shift_read ? relative_shift : 8'd0;
      p1_valid        <= shift_take && shift_stage_q.phase1;
      p1_edge         <= shift_take ? shift_stage_q.index : 5'd0;
      p1_last         <= shift_take && shift_stage_q.phase1 && shift_stage_q.index == LAST_EDGE;
      p1_next_layer   <= shift_take ? shift_stage_q.layer + 1'b1 : '0;
      p1_next_zero    <= shift_take && shift_stage_q.first_iteration && shift_stage_q.layer != LAST_LAYER;
      load_valid      <= shift_take && shift_stage_q.load;
      load_col        <= shift_take ? shift_stage_q.col : 7'd0;
      unload_valid    <= shift_take && shift_stage_q.unload;
      ctl_flush       <= shift_take && shift_stage_q.flush;
      unl_start       <= shift_take && shift_stage_q.unload_start;
      seq_stg_release <= shift_take && shift_stage_q.frame_release;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass order
  // ---------------------------------------------------------------------------

  // The first pass's write-back of an edge may issue only after the second
  // pass has read the same edge's column, because it overwrites elements that
  // the second pass still reads. The count holds the second-pass reads issued
  // for the layer whose first pass is in phase 2. Its reads all precede that
  // pass's last write-back, and the next layer's come only after it.
  if (LANES == 80) begin : g_pass_order
    logic       second_read;
    logic [5:0] second_reads_q;

    assign second_read = shift_take && shift_stage_q.phase1 && shift_stage_q.layer[0];
    assign p2_order_ok = p2_layer_q[0] || second_reads_q > {1'b0, p2_index_q};

    always_ff @(posedge clk) begin
      if (!rst_n || restart_q) begin
        second_reads_q <= '0;
      end else if (p2_pop && !p2_layer_q[0] && p2_index_q == LAST_EDGE) begin
        second_reads_q <= 6'(second_read);
      end else if (second_read) begin
        second_reads_q <= second_reads_q + 6'd1;
      end
    end
  end else begin : g_one_pass_order
    assign p2_order_ok = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic         frame_first_q;
  logic         first_issue_q;
  logic [15:0]  issue_gap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_first_q  <= 1'b0;
      first_issue_q  <= 1'b0;
      issue_gap_q    <= '0;
      decode_active  <= 1'b0;
      evt_iteration  <= 1'b0;
      evt_frame_pass <= 1'b0;
      evt_frame_fail <= 1'b0;
      evt_fail_seq   <= '0;
      swap_len       <= '0;
      swap_len_valid <= 1'b0;
      engine_idle    <= 1'b0;
    end else begin
      first_issue_q <= shift_take && shift_stage_q.phase1 && frame_first_q;
      if (restart_q) begin
        frame_first_q <= 1'b1;
      end else if (shift_take && shift_stage_q.phase1) begin
        frame_first_q <= 1'b0;
      end

      if (shift_take && shift_stage_q.phase1 && frame_first_q) begin
        decode_active <= 1'b1;
      end else if (stop_now) begin
        decode_active <= 1'b0;
      end

      // Cycles since the last phase-1 or phase-2 issue, saturating
      if (p1_valid || ctl_p2_valid) begin
        issue_gap_q <= 16'd1;
      end else if (issue_gap_q != 16'hFFFF) begin
        issue_gap_q <= issue_gap_q + 16'd1;
      end

      swap_len_valid <= first_issue_q && follows_frame_q;
      if (first_issue_q && follows_frame_q) begin
        swap_len <= issue_gap_q;
      end

      evt_iteration  <= decision_valid;
      evt_frame_pass <= stop_now && decision_pass;
      evt_frame_fail <= stop_now && !decision_pass;
      if (stop_now && !decision_pass) begin
        evt_fail_seq <= frame_seq_q;
      end

      engine_idle <= state_q == IDLE && !next_frame_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  if (LANES == 80) begin : g_two_pass_checks
    logic         issue_second_q;
    logic [127:0] second_read_q;

    always @(posedge clk) begin
      issue_second_q <= rst_n && shift_take && shift_stage_q.phase1 && shift_stage_q.layer[0];
    end

    // Columns whose last phase-1 read was a second pass's
    always @(posedge clk) begin
      if (rst_n !== 1'b1 || restart_q) begin
        second_read_q <= '0;
      end else if (ctl_rd_valid && p1_valid) begin
        second_read_q[ctl_rd_col] <= issue_second_q;
      end
    end

    // A first pass reads no column with a write-back outstanding, and a
    // second pass reads the column that its own first pass holds pending
    first_pass_read : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_rd_valid && p1_valid && !issue_second_q |-> !pending[ctl_rd_col]);

    second_pass_read : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_rd_valid && p1_valid && issue_second_q |-> pending[ctl_rd_col]);

    // No first-pass write-back of a column issues, and so commits, before
    // the second pass has read that column (design review, finding S4)
    second_read_first : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_p2_valid && !ctl_p2_layer[0] |-> second_read_q[ctl_p2_col]);
  end else begin : g_one_pass_checks
    // No bank read issues to a column with a write-back outstanding
    read_of_pending : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_rd_valid && p1_valid |-> !pending[ctl_rd_col]);
  end

  same_cycle_write : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ctl_rd_valid && p1_valid |-> !(ctl_p2_valid && ctl_p2_col == ctl_rd_col));

  for (genvar k = 1; k <= 4; k++) begin : g_write_to_read
    read_after_write : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_rd_valid && p1_valid |-> !($past(ctl_p2_valid, k) && $past(ctl_p2_col, k) == ctl_rd_col));
  end

  // Phase 2 of layer r lies within L_last(r) + 1 .. L_last(r + 1)
  window_start_now : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ctl_p2_valid && ctl_p2_edge == 5'd0 |-> !(p1_valid && p1_last));

  for (genvar k = 1; k <= 5; k++) begin : g_window_start
    window_start : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      ctl_p2_valid && ctl_p2_edge == 5'd0 |-> !$past(p1_valid && p1_last, k));
  end

  // At P_last(r + 1) at most five edges of layer r are left to issue
  window_end : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    p1_valid && p1_last |-> p2_layer_q == p1_next_layer - 1'b1
                         || (p2_layer_q == p1_next_layer - LAYER_BITS'(2) && p2_index_q >= 5'd27));

  // The window rule above counts on phase 2 never pausing inside a layer
  phase2_unbroken : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ctl_p2_valid && !ctl_p2_last |=> ctl_p2_valid);

  commit_alone : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(ctl_p2_valid && load_delay_valid_q));

endmodule
