// ---------------------------------------------------------------------------
// core_regs.sv : core-domain end of the APB register handshakes
// ---------------------------------------------------------------------------

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        presetn,

  // Request from the APB domain
  input  logic        core_req,
  input  logic        core_req_write,
  input  logic [5:0]  core_req_addr,
  input  logic [7:0]  core_req_index,
  input  logic [31:0] core_req_wdata,
  output logic        core_ack,
  output logic        core_resp_err,
  output logic [31:0] core_resp_data,

  // Control from the APB domain
  input  logic        ctrl_run,
  input  logic [3:0]  apb_offset,
  input  logic [3:0]  apb_iter_limit,
  input  logic [3:0]  apb_min_iter,
  input  logic [17:0] apb_row_count,
  input  logic        dram_ctrl_reset_n,
  input  logic [1:0]  dram_ctrl_cke,
  input  logic        dram_ctrl_init_start,
  output logic        cfg_run,
  output logic [3:0]  cfg_offset,
  output logic [3:0]  cfg_iter_limit,
  output logic [3:0]  cfg_min_iter,
  output logic [17:0] cfg_row_count,
  output logic        cfg_dfi_reset_n,
  output logic [1:0]  cfg_dfi_cke,
  output logic        cfg_dfi_init_start,

  // Status to the APB domain
  output logic        stat_idle,
  output logic        stat_stopped,
  output logic [1:0]  stat_rank_ready,
  output logic        stat_cmd_busy,
  output logic        stat_init_complete,
  output logic        stat_written_toggle,

  // Log transfer to the APB domain
  output logic        log_req,
  output logic [33:0] log_entry,
  input  logic        log_ack,

  // Edge table and DRAM commands
  output logic        etab_wr_valid,
  output logic [7:0]  etab_wr_addr,
  output logic [31:0] etab_wr_data,
  output logic        dram_cmd_valid,
  output logic [31:0] dram_cmd,
  input  logic        dram_cmd_busy,
  input  logic [1:0]  rank_ready,
  input  logic        dfi_init_complete,

  // Engine events
  input  logic        engine_idle,
  input  logic        decode_active,
  input  logic        evt_frame_in,
  input  logic        evt_iteration,
  input  logic        evt_frame_fail,
  input  logic [15:0] evt_fail_seq,
  input  logic        evt_frame_written,
  input  logic        evt_len_error,
  input  logic [15:0] evt_len_seq,
  input  logic        evt_bad_target,
  input  logic [15:0] evt_bad_seq,
  input  logic [15:0] swap_len,
  input  logic        swap_len_valid
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // Never reset, so a request held across a core reset is still seen as
  // stale afterwards. The APB reset comes from its pin, so the core stops
  // acting on requests two cycles after it, ahead of the APB domain.
  logic req_sync;
  logic apb_active;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_req),
    .q     (req_sync)
  );

  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_active)
  );

  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_run),
    .q     (cfg_run)
  );

  // DRAM control is reset by power-on only
  sync_2ff u_dram_reset_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (dram_ctrl_reset_n),
    .q     (cfg_dfi_reset_n)
  );

  sync_2ff u_cke0_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (dram_ctrl_cke[0]),
    .q     (cfg_dfi_cke[0])
  );

  sync_2ff u_cke1_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (dram_ctrl_cke[1]),
    .q     (cfg_dfi_cke[1])
  );

  sync_2ff u_init_start_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (dram_ctrl_init_start),
    .q     (cfg_dfi_init_start)
  );

  // Decoder fields
  // An APB reset returns these to their defaults at a pclk edge the core
  // cannot foresee. The core works from a copy that stops following them
  // once it sees presetn, two clk cycles after the pin and well ahead of
  // the APB side's own synchronizer, and follows again after the reset.
  always_ff @(posedge clk) begin
    if (apb_active) begin
      cfg_offset     <= apb_offset;
      cfg_iter_limit <= apb_iter_limit;
      cfg_min_iter   <= apb_min_iter;
      cfg_row_count  <= apb_row_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  localparam logic [5:0] WORD_ETAB_DATA  = 6'h07;
  localparam logic [5:0] WORD_DRAM_CMD   = 6'h08;
  localparam logic [5:0] WORD_COUNTERS   = 6'h10;
  localparam logic [5:0] WORD_SWAP_LAST  = 6'h1C;

  logic engine_stopped;
  logic is_etab;
  logic is_command;
  logic is_read;
  logic respond;
  logic perform;
  logic refuse;
  logic armed_q;

  assign engine_stopped = !cfg_run && engine_idle;

  assign is_etab    = core_req_write && (core_req_addr == WORD_ETAB_DATA);
  assign is_command = core_req_write && (core_req_addr == WORD_DRAM_CMD);
  assign is_read    = !core_req_write && (core_req_addr >= WORD_COUNTERS) && (core_req_addr <= WORD_SWAP_LAST);

  // Requests are answered during a core reset as well, with an error, so the
  // APB side never waits for the reset to end. A request already up when
  // either reset ended is refused in the same way.
  assign respond = apb_active && req_sync && !core_ack;
  assign refuse  = !rst_n || !armed_q || (is_etab && !engine_stopped) || (is_command && dram_cmd_busy) || !(is_etab || is_command || is_read);
  assign perform = respond && !refuse;

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------

  // The acknowledge and response outlive a core reset, so a request that
  // was performed just before one still completes without error.
  always_ff @(posedge clk) begin
    if (!por_n || !apb_active) begin
      core_ack <= 1'b0;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end else if (respond) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_active) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end else if (respond) begin
      armed_q <= 1'b0;
    end
  end

  // Held while the acknowledge is up
  logic [31:0] counter_data;

  always_ff @(posedge clk) begin
    if (respond) begin
      core_resp_err  <= refuse;
      core_resp_data <= is_read ? counter_data : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge table and DRAM command
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_active) begin
      etab_wr_valid  <= 1'b0;
      dram_cmd_valid <= 1'b0;
    end else begin
      etab_wr_valid  <= perform && is_etab;
      dram_cmd_valid <= perform && is_command;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && is_etab) begin
      etab_wr_addr <= core_req_index;
      etab_wr_data <= core_req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && is_command) begin
      dram_cmd <= core_req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  event_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_run           (cfg_run),
    .evt_frame_in      (evt_frame_in),
    .evt_frame_written (evt_frame_written),
    .evt_frame_fail    (evt_frame_fail),
    .evt_iteration     (evt_iteration),
    .decode_active     (decode_active),
    .swap_len          (swap_len),
    .swap_len_valid    (swap_len_valid),
    .read_valid        (perform && is_read),
    .read_word         (core_req_addr[3:0]),
    .read_data         (counter_data)
  );

  // ---------------------------------------------------------------------------
  // Scrub-log events
  // ---------------------------------------------------------------------------

  log_queue u_log_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .evt_frame_fail (evt_frame_fail),
    .evt_fail_seq   (evt_fail_seq),
    .evt_bad_target (evt_bad_target),
    .evt_bad_seq    (evt_bad_seq),
    .evt_len_error  (evt_len_error),
    .evt_len_seq    (evt_len_seq),
    .log_req        (log_req),
    .log_entry      (log_entry),
    .log_ack        (log_ack)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle     <= 1'b0;
      stat_stopped  <= 1'b0;
      stat_cmd_busy <= 1'b0;
    end else begin
      stat_idle     <= engine_idle;
      stat_stopped  <= engine_stopped;
      stat_cmd_busy <= dram_cmd_busy;
    end
  end

  // Rank state and the frame-written toggle survive a core reset, so the
  // APB side sees no false edge when it ends.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      stat_rank_ready     <= '0;
      stat_init_complete  <= 1'b0;
      stat_written_toggle <= 1'b0;
    end else begin
      stat_rank_ready     <= rank_ready;
      stat_init_complete  <= dfi_init_complete;
      stat_written_toggle <= stat_written_toggle ^ evt_frame_written;
    end
  end

endmodule
