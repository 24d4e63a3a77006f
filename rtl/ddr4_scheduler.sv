// ---------------------------------------------------------------------------
// ddr4_scheduler.sv : DDR4 write, refresh and init command scheduler
// ---------------------------------------------------------------------------

module ddr4_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,

  // Configuration, static while the engine is idle
  input  logic [4:0]   cfg_wrlat,
  input  logic [7:0]   cfg_trcd,
  input  logic [7:0]   cfg_trp,
  input  logic [7:0]   cfg_tras,
  input  logic [7:0]   cfg_twr,
  input  logic [7:0]   cfg_tccd_s,
  input  logic [7:0]   cfg_tccd_l,
  input  logic [7:0]   cfg_trrd_s,
  input  logic [7:0]   cfg_trrd_l,
  input  logic [7:0]   cfg_tfaw,
  input  logic [7:0]   cfg_tmrd,
  input  logic [7:0]   cfg_tmod,
  input  logic [7:0]   cfg_cwl,
  input  logic [15:0]  cfg_trefi,
  input  logic [11:0]  cfg_trfc,
  input  logic [11:0]  cfg_txpr,
  input  logic [11:0]  cfg_tzqinit,
  input  logic         cfg_dfi_reset_n,
  input  logic [1:0]   cfg_dfi_cke,

  // DRAM commands from the APB
  input  logic         dram_cmd_valid,
  // DRAM_CMD bits 17 to 14 are not sent: A16 to A14 carry the MRS code and
  // A17 has no DFI pin. Bits 29, 27 and 23 to 18 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  dram_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         dram_cmd_busy,
  output logic [1:0]   rank_ready,

  // Write buffer
  input  logic         wb_ready,
  input  logic [23:0]  wb_head_target,
  output logic         sched_rd_en,
  output logic [6:0]   sched_rd_index,
  input  logic [127:0] wb_rdata,
  output logic         sched_release,
  output logic         evt_frame_written,

  // To the DFI output row
  output logic [1:0]   cmd_cs_n,
  output logic         cmd_act_n,
  output logic [16:0]  cmd_address,
  output logic [1:0]   cmd_bg,
  output logic [1:0]   cmd_bank,
  output logic         wrdata_en,
  output logic [143:0] wrdata
);

  // ---------------------------------------------------------------------------
  // Command encodings (A16 = RAS_n, A15 = CAS_n, A14 = WE_n)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] RCW_MRS  = 3'b000;
  localparam logic [2:0] RCW_REF  = 3'b001;
  localparam logic [2:0] RCW_PRE  = 3'b010;
  localparam logic [2:0] RCW_WR   = 3'b100;
  localparam logic [2:0] RCW_ZQCL = 3'b110;

  localparam int BURSTS_PER_FRAME = 32;

  typedef enum logic [3:0] {
    RECOVER_WAIT,
    RECOVER_PREA,
    IDLE,
    REFRESH,
    COMMAND,
    ACTIVATE,
    WRITE,
    PRECHARGE,
    DRAIN
  } phase_t;

  // ---------------------------------------------------------------------------
  // Derived timings
  // ---------------------------------------------------------------------------
  // Bursts are four DFI cycles long, so tCCD and WRLAT below four would make
  // the write data of two bursts overlap in the pipeline. Both are raised to
  // four.
  logic [9:0]  write_recovery_q;
  logic [7:0]  ccd_s_value_q;
  logic [7:0]  ccd_l_value_q;
  logic [4:0]  wrlat_tap_q;

  always_ff @(posedge clk) begin
    write_recovery_q <= {2'b00, cfg_cwl} + {2'b00, cfg_twr} + 10'd4;
    ccd_s_value_q    <= (cfg_tccd_s < 8'd4) ? 8'd4 : cfg_tccd_s;
    ccd_l_value_q    <= (cfg_tccd_l < 8'd4) ? 8'd4 : cfg_tccd_l;
    wrlat_tap_q      <= (cfg_wrlat < 5'd4) ? 5'd0 : cfg_wrlat - 5'd4;
  end

  // ---------------------------------------------------------------------------
  // Rank power state
  // ---------------------------------------------------------------------------
  logic [1:0] rank_usable;
  logic [1:0] usable_q;
  logic [1:0] usable_rise;

  assign rank_usable = {cfg_dfi_reset_n & cfg_dfi_cke[1], cfg_dfi_reset_n & cfg_dfi_cke[0]};
  assign usable_rise = rank_usable & ~usable_q;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  phase_t      phase_q;
  logic        cursor_q;
  logic [4:0]  burst_q;
  logic [23:0] target_q;
  logic        abandon_q;
  logic [3:0]  owed_q;

  logic        command_pending_q;
  logic [19:0] command_q;

  logic [1:0]  mrs_seen_q;
  logic [1:0]  zq_pending_q;

  // Timing counters. A counter loaded with t when a command issues lets the
  // next dependent command issue t cycles later, once it has reached one.
  logic [11:0] rank_wait_q [2];
  logic [7:0]  rank_mod_q  [2];
  logic [7:0]  faw_q       [2][4];
  logic [7:0]  rrd_s_q;
  logic [7:0]  rrd_l_q;
  logic        last_act_rank_q;
  logic [1:0]  last_act_bg_q;
  logic [7:0]  trcd_q;
  logic [7:0]  tras_q;
  logic [9:0]  wrec_q;
  logic [7:0]  trp_q;
  logic [7:0]  ccd_s_q;
  logic [7:0]  ccd_l_q;
  logic [1:0]  last_wr_bg_q;
  logic [15:0] refi_q;

  // Write data pipeline
  logic [27:0] wr_pipe_q;
  logic [4:0]  data_burst_q;
  logic [1:0]  read_beat_q;
  logic        read_on_q;
  logic        rdata_valid_q;

  // ---------------------------------------------------------------------------
  // Counter readiness
  // ---------------------------------------------------------------------------
  // The ready flags are registers, set a cycle ahead from the counter or from
  // the value being loaded, so no comparator sits on the path from the flags
  // through the issue choice to the counter loads.
  logic [1:0] rank_wait_ready;
  logic [1:0] rank_mod_ready;
  logic [3:0] faw_slot_ready [2];
  logic [1:0] faw_ready;
  logic       rrd_s_ready;
  logic       rrd_l_ready;
  logic       trcd_ready;
  logic       tras_ready;
  logic       wrec_ready;
  logic       trp_ready;
  logic       ccd_s_ready;
  logic       ccd_l_ready;
  logic       refi_due;
  logic       all_ready;

  assign faw_ready = {|faw_slot_ready[1], |faw_slot_ready[0]};
  assign refi_due  = refi_q[15:1] == '0;

  assign all_ready = (&rank_wait_ready) & (&rank_mod_ready) & (&faw_ready)
                   & rrd_s_ready & rrd_l_ready & trcd_ready & tras_ready
                   & wrec_ready & trp_ready & ccd_s_ready & ccd_l_ready;

  // ---------------------------------------------------------------------------
  // Issue conditions
  // ---------------------------------------------------------------------------
  logic        target_rank;
  logic [1:0]  target_bg;
  logic [1:0]  target_bank;
  logic [16:0] target_row;
  logic [1:0]  target_column;
  logic [1:0]  command_kind;
  logic        command_rank;
  logic        command_is_mrs;
  logic        command_known;
  logic        rank_free_cursor;
  logic        rrd_ok;
  logic        ccd_ok;
  logic        may_activate;
  logic        may_write;
  logic        may_precharge;
  logic        may_command;
  logic        pipe_empty;
  logic        lost_rank;

  assign target_rank   = target_q[23];
  assign target_bg     = target_q[22:21];
  assign target_bank   = target_q[20:19];
  assign target_row    = target_q[18:2];
  assign target_column = target_q[1:0];

  assign command_kind   = command_q[19:18];
  assign command_rank   = command_q[17];
  assign command_is_mrs = command_kind == 2'd0;
  assign command_known  = command_kind <= 2'd1;

  assign rank_free_cursor = rank_usable[cursor_q] & usable_q[cursor_q]
                          & rank_wait_ready[cursor_q] & rank_mod_ready[cursor_q] & trp_ready;

  assign rrd_ok = (last_act_rank_q != target_rank)
                | ((last_act_bg_q == target_bg) ? rrd_l_ready : rrd_s_ready);

  assign ccd_ok = (last_wr_bg_q == target_bg) ? ccd_l_ready : ccd_s_ready;

  assign may_activate = rank_usable[target_rank] & usable_q[target_rank]
                      & rank_wait_ready[target_rank] & rank_mod_ready[target_rank]
                      & trp_ready & rrd_ok & faw_ready[target_rank];

  assign may_write     = trcd_ready & ccd_ok;
  assign may_precharge = tras_ready & wrec_ready;

  assign may_command = usable_q[command_rank] & rank_wait_ready[command_rank] & trp_ready
                     & (command_is_mrs | rank_mod_ready[command_rank]);

  assign pipe_empty = (wr_pipe_q == '0) & !read_on_q & !rdata_valid_q;

  assign lost_rank = !rank_ready[target_rank] | !rank_usable[target_rank];

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  phase_t      phase_next;
  logic        cursor_next;
  logic        issue;
  logic        issue_rank;
  logic        issue_act;
  logic [16:0] issue_address;
  logic [1:0]  issue_bg;
  logic [1:0]  issue_bank;
  logic        issue_ref;
  logic        issue_zqcl;
  logic        issue_mrs;
  logic        issue_pre;
  logic        issue_wr;
  logic        owed_done;
  logic        command_done;
  logic        release_slot;
  logic        start_abandon;
  logic        refresh_tick;
  logic        refresh_done;

  assign refresh_tick = refi_due && (|rank_ready);
  assign refresh_done = owed_done && owed_q != '0;

  always_comb begin
    phase_next    = phase_q;
    cursor_next   = cursor_q;
    issue         = 1'b0;
    issue_rank    = cursor_q;
    issue_act     = 1'b0;
    issue_address = '0;
    issue_bg      = target_bg;
    issue_bank    = target_bank;
    issue_ref     = 1'b0;
    issue_zqcl    = 1'b0;
    issue_mrs     = 1'b0;
    issue_pre     = 1'b0;
    issue_wr      = 1'b0;
    owed_done     = 1'b0;
    command_done  = 1'b0;
    release_slot  = 1'b0;
    start_abandon = 1'b0;

    case (phase_q)

      // After a core reset every counter starts at its largest value, so this
      // wait outlasts any tRFC, tZQinit, tXPR, tMOD or write recovery left
      // running by the commands issued before the reset.
      RECOVER_WAIT: begin
        if (all_ready) begin
          phase_next  = RECOVER_PREA;
          cursor_next = 1'b0;
        end
      end

      // Precharge all, initialised ranks only
      RECOVER_PREA: begin
        if (rank_ready[cursor_q] && rank_usable[cursor_q]) begin
          issue                = 1'b1;
          issue_pre            = 1'b1;
          issue_address[16:14] = RCW_PRE;
          issue_address[10]    = 1'b1;
          issue_bg             = 2'd0;
          issue_bank           = 2'd0;
        end
        cursor_next = !cursor_q;
        if (cursor_q) begin
          phase_next = REFRESH;
        end
      end

      IDLE: begin
        cursor_next = 1'b0;
        if (owed_q != '0) begin
          phase_next = REFRESH;
        end else if (command_pending_q) begin
          phase_next = COMMAND;
        end else if (wb_ready && (&rank_ready) && !sched_release) begin
          // The buffer shows its next head only the cycle after a release
          phase_next = ACTIVATE;
        end
      end

      // One REF per initialised rank
      REFRESH: begin
        if (!rank_ready[cursor_q] || rank_free_cursor) begin
          if (rank_ready[cursor_q]) begin
            issue                = 1'b1;
            issue_ref            = 1'b1;
            issue_address[16:14] = RCW_REF;
            issue_bg             = 2'd0;
            issue_bank           = 2'd0;
          end
          cursor_next = !cursor_q;
          if (cursor_q) begin
            phase_next = IDLE;
            owed_done  = 1'b1;
          end
        end
      end

      // A command to a rank in reset or with CKE low is dropped
      COMMAND: begin
        issue_rank = command_rank;
        issue_bg   = {1'b0, command_q[16]};
        issue_bank = command_q[15:14];
        if (!rank_usable[command_rank] || !command_known) begin
          command_done = 1'b1;
          phase_next   = IDLE;
        end else if (may_command) begin
          issue        = 1'b1;
          command_done = 1'b1;
          phase_next   = IDLE;
          if (command_is_mrs) begin
            issue_mrs            = 1'b1;
            issue_address[16:14] = RCW_MRS;
            issue_address[13:0]  = command_q[13:0];
          end else begin
            issue_zqcl           = 1'b1;
            issue_address[16:14] = RCW_ZQCL;
            issue_address[10]    = 1'b1;
          end
        end
      end

      ACTIVATE: begin
        issue_rank = target_rank;
        if (lost_rank) begin
          start_abandon = 1'b1;
          phase_next    = DRAIN;
        end else if (may_activate) begin
          issue         = 1'b1;
          issue_act     = 1'b1;
          issue_address = target_row;
          phase_next    = WRITE;
        end
      end

      // BL8, no auto precharge
      WRITE: begin
        issue_rank = target_rank;
        if (lost_rank) begin
          start_abandon = 1'b1;
          phase_next    = DRAIN;
        end else if (may_write) begin
          issue                = 1'b1;
          issue_wr             = 1'b1;
          issue_address[16:14] = RCW_WR;
          issue_address[12]    = 1'b1;
          issue_address[9:0]   = {target_column, burst_q, 3'b000};
          if (burst_q == 5'(BURSTS_PER_FRAME - 1)) begin
            phase_next = PRECHARGE;
          end
        end
      end

      PRECHARGE: begin
        issue_rank = target_rank;
        if (lost_rank) begin
          start_abandon = 1'b1;
          phase_next    = DRAIN;
        end else if (may_precharge) begin
          issue                = 1'b1;
          issue_pre            = 1'b1;
          issue_address[16:14] = RCW_PRE;
          phase_next           = DRAIN;
        end
      end

      // The slot is released only after its last word has left the buffer.
      // A frame whose rank lost its initialisation stays in the buffer and
      // starts again from its ACT.
      DRAIN: begin
        if (pipe_empty) begin
          release_slot = !abandon_q;
          phase_next   = IDLE;
        end
      end

      default: begin
        phase_next = IDLE;
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q           <= RECOVER_WAIT;
      cursor_q          <= 1'b0;
      burst_q           <= '0;
      target_q          <= '0;
      abandon_q         <= 1'b0;
      owed_q            <= '0;
      command_pending_q <= 1'b0;
      command_q         <= '0;
      zq_pending_q      <= '0;
      sched_release     <= 1'b0;
      evt_frame_written <= 1'b0;
    end else begin
      phase_q           <= phase_next;
      cursor_q          <= cursor_next;
      sched_release     <= release_slot;
      evt_frame_written <= release_slot;

      // frame
      if (phase_q == IDLE && phase_next == ACTIVATE) begin
        target_q  <= wb_head_target;
        burst_q   <= '0;
        abandon_q <= 1'b0;
      end
      if (issue_wr) begin
        burst_q <= burst_q + 5'd1;
      end
      if (start_abandon) begin
        abandon_q <= 1'b1;
      end

      // refresh owed, counted only while a rank needs it
      case ({refresh_tick, refresh_done})
        2'b10: begin
          if (owed_q != '1) begin
            owed_q <= owed_q + 4'd1;
          end
        end
        2'b01: begin
          owed_q <= owed_q - 4'd1;
        end
        default: begin
        end
      endcase

      // APB command
      if (command_done) begin
        command_pending_q <= 1'b0;
      end else if (dram_cmd_valid && !command_pending_q) begin
        command_pending_q <= 1'b1;
        command_q         <= {dram_cmd[31:30], dram_cmd[28], dram_cmd[26:24], dram_cmd[13:0]};
      end

      // ZQ calibration in flight
      for (int r = 0; r < 2; r++) begin
        if (!rank_usable[r]) begin
          zq_pending_q[r] <= 1'b0;
        end else if (issue_zqcl && issue_rank == 1'(r)) begin
          zq_pending_q[r] <= mrs_seen_q[r];
        end else if (zq_pending_q[r] && rank_wait_ready[r]) begin
          zq_pending_q[r] <= 1'b0;
        end
      end
    end
  end

  assign dram_cmd_busy = command_pending_q;

  // ---------------------------------------------------------------------------
  // Rank initialisation flags, power-on reset only
  // ---------------------------------------------------------------------------
  // A rank is ready when a ZQCL that followed an MRS has completed since CKE
  // rose. A DRAM reset or CKE low clears the flags.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      usable_q   <= '0;
      mrs_seen_q <= '0;
      rank_ready <= '0;
    end else begin
      usable_q <= rank_usable;
      for (int r = 0; r < 2; r++) begin
        if (!rank_usable[r]) begin
          mrs_seen_q[r] <= 1'b0;
          rank_ready[r] <= 1'b0;
        end else begin
          if (issue_mrs && issue_rank == 1'(r)) begin
            mrs_seen_q[r] <= 1'b1;
          end
          if (zq_pending_q[r] && rank_wait_ready[r]) begin
            rank_ready[r] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timing counters
  // ---------------------------------------------------------------------------
  // A counter at c now is at most 1 next cycle exactly when c is at most 2
  function automatic logic ready_next(input logic [11:0] count);
    return (count[11:2] == '0) && !(count[1] && count[0]);
  endfunction

  // Rank wait loads
  logic [1:0]  rank_wait_load;
  logic [11:0] rank_wait_value [2];
  logic [1:0]  rank_wait_short;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rank_wait_load[r]  = 1'b1;
      rank_wait_value[r] = cfg_txpr;
      rank_wait_short[r] = cfg_txpr[11:1] == '0;
      if (issue_mrs && issue_rank == 1'(r)) begin
        rank_wait_value[r] = {4'd0, cfg_tmrd};
        rank_wait_short[r] = cfg_tmrd[7:1] == '0;
      end else if (issue_zqcl && issue_rank == 1'(r)) begin
        rank_wait_value[r] = cfg_tzqinit;
        rank_wait_short[r] = cfg_tzqinit[11:1] == '0;
      end else if (issue_ref && issue_rank == 1'(r)) begin
        rank_wait_value[r] = cfg_trfc;
        rank_wait_short[r] = cfg_trfc[11:1] == '0;
      end else if (!usable_rise[r]) begin
        rank_wait_load[r] = 1'b0;
      end
    end
  end

  // Four-ACT window slot taken by the next ACT
  logic [1:0] faw_slot [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      faw_slot[r] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (faw_slot_ready[r][k]) begin
          faw_slot[r] = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        rank_wait_q[r]       <= '1;
        rank_mod_q[r]        <= '1;
        rank_wait_ready[r]   <= 1'b0;
        rank_mod_ready[r]    <= 1'b0;
        faw_slot_ready[r]    <= '0;
        for (int k = 0; k < 4; k++) begin
          faw_q[r][k] <= '1;
        end
      end
      rrd_s_q         <= '1;
      rrd_l_q         <= '1;
      rrd_s_ready     <= 1'b0;
      rrd_l_ready     <= 1'b0;
      last_act_rank_q <= 1'b0;
      last_act_bg_q   <= '0;
      trcd_q          <= '1;
      tras_q          <= '1;
      trcd_ready      <= 1'b0;
      tras_ready      <= 1'b0;
      wrec_q          <= '1;
      wrec_ready      <= 1'b0;
      trp_q           <= '1;
      trp_ready       <= 1'b0;
      ccd_s_q         <= '1;
      ccd_l_q         <= '1;
      ccd_s_ready     <= 1'b0;
      ccd_l_ready     <= 1'b0;
      last_wr_bg_q    <= '0;
      refi_q          <= cfg_trefi;
    end else begin

      // rank counters
      for (int r = 0; r < 2; r++) begin
        if (rank_wait_load[r]) begin
          rank_wait_q[r]     <= rank_wait_value[r];
          rank_wait_ready[r] <= rank_wait_short[r];
        end else begin
          if (rank_wait_q[r] != '0) begin
            rank_wait_q[r] <= rank_wait_q[r] - 12'd1;
          end
          rank_wait_ready[r] <= ready_next(rank_wait_q[r]);
        end

        if (issue_mrs && issue_rank == 1'(r)) begin
          rank_mod_q[r]     <= cfg_tmod;
          rank_mod_ready[r] <= cfg_tmod[7:1] == '0;
        end else begin
          if (rank_mod_q[r] != '0) begin
            rank_mod_q[r] <= rank_mod_q[r] - 8'd1;
          end
          rank_mod_ready[r] <= ready_next({4'd0, rank_mod_q[r]});
        end

        for (int k = 0; k < 4; k++) begin
          if (issue_act && issue_rank == 1'(r) && faw_slot[r] == 2'(k)) begin
            faw_q[r][k]          <= cfg_tfaw;
            faw_slot_ready[r][k] <= cfg_tfaw[7:1] == '0;
          end else begin
            if (faw_q[r][k] != '0) begin
              faw_q[r][k] <= faw_q[r][k] - 8'd1;
            end
            faw_slot_ready[r][k] <= ready_next({4'd0, faw_q[r][k]});
          end
        end
      end

      // ACT
      if (issue_act) begin
        rrd_s_q         <= cfg_trrd_s;
        rrd_l_q         <= cfg_trrd_l;
        rrd_s_ready     <= cfg_trrd_s[7:1] == '0;
        rrd_l_ready     <= cfg_trrd_l[7:1] == '0;
        last_act_rank_q <= issue_rank;
        last_act_bg_q   <= issue_bg;
        trcd_q          <= cfg_trcd;
        tras_q          <= cfg_tras;
        trcd_ready      <= cfg_trcd[7:1] == '0;
        tras_ready      <= cfg_tras[7:1] == '0;
      end else begin
        if (rrd_s_q != '0) begin
          rrd_s_q <= rrd_s_q - 8'd1;
        end
        if (rrd_l_q != '0) begin
          rrd_l_q <= rrd_l_q - 8'd1;
        end
        if (trcd_q != '0) begin
          trcd_q <= trcd_q - 8'd1;
        end
        if (tras_q != '0) begin
          tras_q <= tras_q - 8'd1;
        end
        rrd_s_ready <= ready_next({4'd0, rrd_s_q});
        rrd_l_ready <= ready_next({4'd0, rrd_l_q});
        trcd_ready  <= ready_next({4'd0, trcd_q});
        tras_ready  <= ready_next({4'd0, tras_q});
      end

      // WR, whose spacing is never below four
      if (issue_wr) begin
        ccd_s_q      <= ccd_s_value_q;
        ccd_l_q      <= ccd_l_value_q;
        ccd_s_ready  <= 1'b0;
        ccd_l_ready  <= 1'b0;
        last_wr_bg_q <= issue_bg;
        wrec_q       <= write_recovery_q;
        wrec_ready   <= write_recovery_q[9:1] == '0;
      end else begin
        if (ccd_s_q != '0) begin
          ccd_s_q <= ccd_s_q - 8'd1;
        end
        if (ccd_l_q != '0) begin
          ccd_l_q <= ccd_l_q - 8'd1;
        end
        if (wrec_q != '0) begin
          wrec_q <= wrec_q - 10'd1;
        end
        ccd_s_ready <= ready_next({4'd0, ccd_s_q});
        ccd_l_ready <= ready_next({4'd0, ccd_l_q});
        wrec_ready  <= ready_next({2'd0, wrec_q});
      end

      // PRE and PREA
      if (issue_pre) begin
        trp_q     <= cfg_trp;
        trp_ready <= cfg_trp[7:1] == '0;
      end else begin
        if (trp_q != '0) begin
          trp_q <= trp_q - 8'd1;
        end
        trp_ready <= ready_next({4'd0, trp_q});
      end

      // refresh interval
      // A shorter tREFI written while counting takes effect at once
      if (refi_due || refi_q > cfg_trefi) begin
        refi_q <= cfg_trefi;
      end else begin
        refi_q <= refi_q - 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_cs_n    <= 2'b11;
      cmd_act_n   <= 1'b1;
      cmd_address <= '0;
      cmd_bg      <= '0;
      cmd_bank    <= '0;
    end else begin
      cmd_cs_n    <= issue ? ~(2'b01 << issue_rank) : 2'b11;
      cmd_act_n   <= !issue_act;
      cmd_address <= issue_address;
      cmd_bg      <= issue_bg;
      cmd_bank    <= issue_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // A WR in the command register at cycle c reaches the pins at c + 1 and its
  // data at c + 1 + WRLAT. The buffer is read three cycles before that: read,
  // data and check registers here, then the DFI row.
  logic read_start;

  assign read_start = wr_pipe_q[wrlat_tap_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pipe_q      <= '0;
      data_burst_q   <= '0;
      read_beat_q    <= '0;
      read_on_q      <= 1'b0;
      rdata_valid_q  <= 1'b0;
      wrdata_en      <= 1'b0;
      sched_rd_index <= '0;
    end else begin
      wr_pipe_q     <= {wr_pipe_q[26:0], cmd_cs_n != 2'b11 && cmd_act_n && cmd_address[16:14] == RCW_WR};
      rdata_valid_q <= read_on_q;
      wrdata_en     <= rdata_valid_q;

      if (issue_act) begin
        data_burst_q <= '0;
      end else if (read_start) begin
        data_burst_q <= data_burst_q + 5'd1;
      end

      if (read_start) begin
        read_on_q      <= 1'b1;
        read_beat_q    <= 2'd1;
        sched_rd_index <= {data_burst_q, 2'd0};
      end else if (read_on_q && read_beat_q != 2'd0) begin
        read_beat_q    <= read_beat_q + 2'd1;
        sched_rd_index <= sched_rd_index + 7'd1;
      end else begin
        read_on_q <= 1'b0;
      end
    end
  end

  assign sched_rd_en = read_on_q;

  logic [127:0] data_q;
  logic [7:0]   check_low;
  logic [7:0]   check_high;

  always_ff @(posedge clk) begin
    data_q <= wb_rdata;
  end

  secded_encoder u_secded_low (
    .clk   (clk),
    .data  (wb_rdata[63:0]),
    .check (check_low)
  );

  secded_encoder u_secded_high (
    .clk   (clk),
    .data  (wb_rdata[127:64]),
    .check (check_high)
  );

  assign wrdata = {check_high, data_q[127:64], check_low, data_q[63:0]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && !rank_usable[issue_rank]))
        else $error("command issued to a rank in reset or with CKE low");
      assert (!(issue_act && !(&rank_ready)))
        else $error("ACT before both ranks are initialised");
    end
  end

endmodule
