// ---------------------------------------------------------------------------
// chert_ldec.sv : LDPC restore decoder and DDR4 write engine top
// ---------------------------------------------------------------------------
`include "chert_config.svh"

// Module name of the configured product
`ifdef CHERT_L80
module chert_ldec_l80 (
`else
module chert_ldec (
`endif
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Test
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out,

  // Flash ingest
  input  logic          ingest_valid,
  output logic          ingest_ready,
  input  logic [63:0]   ingest_data,
  input  logic          ingest_last,

  // DFI
  output logic [16:0]   dfi_address,
  output logic [1:0]    dfi_bank,
  output logic [1:0]    dfi_bg,
  output logic          dfi_act_n,
  output logic [1:0]    dfi_cs_n,
  output logic [1:0]    dfi_cke,
  output logic [1:0]    dfi_odt,
  output logic          dfi_reset_n,
  output logic          dfi_wrdata_en,
  output logic [143:0]  dfi_wrdata,
  output logic          dfi_init_start,
  input  logic          dfi_init_complete,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq
);

  localparam int LANES           = `CHERT_LANES;
  localparam int PARTITIONS      = 4;
  localparam int PARTITION_LANES = LANES / PARTITIONS;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic both_reset_n;
  logic overlap_n;
  logic [1:0] overlap_q;
  logic power_on_n_q;
  logic core_por_n;
  logic core_por_q;
  logic core_por_seen;
  logic apb_por_n;
  logic apb_side_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Power-on
  // The DRAM control state survives either reset alone. Power-on is decided
  // once, on pclk, from an overlap of both resets seen in three successive
  // cycles, and the clk side takes that decision through its own
  // synchronizer, so a short overlap never clears one domain's half alone.
  // The decision is held until the clk side has answered it, and the APB
  // side stays in reset until that answer has gone again, so the clk-side
  // state it reads is cleared and synchronized before its first access.
  assign both_reset_n = rst_n | presetn;

  reset_sync u_overlap_sync (
    .clk         (pclk),
    .async_rst_n (both_reset_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (overlap_n)
  );

  always_ff @(posedge pclk) begin
    overlap_q <= {overlap_q[0], !overlap_n};
    if (!overlap_n && (&overlap_q)) begin
      power_on_n_q <= 1'b0;
    end else if (overlap_n && core_por_seen) begin
      power_on_n_q <= 1'b1;
    end
  end

  reset_sync u_core_por (
    .clk         (clk),
    .async_rst_n (power_on_n_q),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_por_n)
  );

  always_ff @(posedge clk) begin
    core_por_q <= !core_por_n;
  end

  sync_2ff u_core_por_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_por_q),
    .q     (core_por_seen)
  );

  assign apb_por_n      = (power_on_n_q && !core_por_seen) | scan_mode;
  assign apb_side_rst_n = apb_rst_n && apb_por_n;

  // Core reset seen from pclk
  // A core reset may be shorter than a pclk cycle. The copy that crosses
  // stays low until the APB side has taken it, so every core reset shows
  // in STATUS and sets restore_aborted.
  logic core_reset_hold_n_q;
  logic core_active;
  logic core_active_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_reset_hold_n_q <= 1'b0;
    end else if (!core_active_seen) begin
      core_reset_hold_n_q <= 1'b1;
    end
  end

  sync_2ff u_core_active_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_hold_n_q),
    .q     (core_active)
  );

  sync_2ff u_core_active_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_seen)
  );

  // -------------------------------------------------------------------------
  // Register block, APB side
  // -------------------------------------------------------------------------
  logic        ctrl_run;
  logic [3:0]  cfg_offset;
  logic [3:0]  cfg_iter_limit;
  logic [3:0]  cfg_min_iter;
  logic [17:0] cfg_row_count;
  logic [3:0]  apb_offset;
  logic [3:0]  apb_iter_limit;
  logic [3:0]  apb_min_iter;
  logic [17:0] apb_row_count;
  logic [4:0]  cfg_wrlat;
  logic [7:0]  cfg_trcd;
  logic [7:0]  cfg_trp;
  logic [7:0]  cfg_tras;
  logic [7:0]  cfg_twr;
  logic [7:0]  cfg_tccd_s;
  logic [7:0]  cfg_tccd_l;
  logic [7:0]  cfg_trrd_s;
  logic [7:0]  cfg_trrd_l;
  logic [7:0]  cfg_tfaw;
  logic [7:0]  cfg_tmrd;
  logic [7:0]  cfg_tmod;
  logic [7:0]  cfg_cwl;
  logic [15:0] cfg_trefi;
  logic [11:0] cfg_trfc;
  logic [11:0] cfg_txpr;
  logic [11:0] cfg_tzqinit;
  logic        dram_ctrl_reset_n;
  logic [1:0]  dram_ctrl_cke;
  logic        dram_ctrl_init_start;

  logic        core_req;
  logic        core_req_write;
  logic [5:0]  core_req_addr;
  logic [7:0]  core_req_index;
  logic [31:0] core_req_wdata;
  logic        core_ack;
  logic        core_resp_err;
  logic [31:0] core_resp_data;

  logic        stat_idle;
  logic        stat_stopped;
  logic [1:0]  stat_rank_ready;
  logic        stat_cmd_busy;
  logic        stat_init_complete;
  logic        stat_written_toggle;

  logic        log_req;
  logic [33:0] log_entry;
  logic        log_ack;

  apb_regs u_apb_regs (
    .pclk                 (pclk),
    .rst_n                (apb_side_rst_n),
    .por_n                (apb_por_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .ctrl_run             (ctrl_run),
    .cfg_offset           (apb_offset),
    .cfg_iter_limit       (apb_iter_limit),
    .cfg_min_iter         (apb_min_iter),
    .cfg_row_count        (apb_row_count),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_twr              (cfg_twr),
    .cfg_tccd_s           (cfg_tccd_s),
    .cfg_tccd_l           (cfg_tccd_l),
    .cfg_trrd_s           (cfg_trrd_s),
    .cfg_trrd_l           (cfg_trrd_l),
    .cfg_tfaw             (cfg_tfaw),
    .cfg_tmrd             (cfg_tmrd),
    .cfg_tmod             (cfg_tmod),
    .cfg_cwl              (cfg_cwl),
    .cfg_trefi            (cfg_trefi),
    .cfg_trfc             (cfg_trfc),
    .cfg_txpr             (cfg_txpr),
    .cfg_tzqinit          (cfg_tzqinit),
    .dram_ctrl_reset_n    (dram_ctrl_reset_n),
    .dram_ctrl_cke        (dram_ctrl_cke),
    .dram_ctrl_init_start (dram_ctrl_init_start),
    .core_req             (core_req),
    .core_req_write       (core_req_write),
    .core_req_addr        (core_req_addr),
    .core_req_index       (core_req_index),
    .core_req_wdata       (core_req_wdata),
    .core_ack             (core_ack),
    .core_resp_err        (core_resp_err),
    .core_resp_data       (core_resp_data),
    .core_active          (core_active),
    .stat_idle            (stat_idle),
    .stat_stopped         (stat_stopped),
    .stat_rank_ready      (stat_rank_ready),
    .stat_cmd_busy        (stat_cmd_busy),
    .stat_init_complete   (stat_init_complete),
    .stat_written_toggle  (stat_written_toggle),
    .log_req              (log_req),
    .log_entry            (log_entry),
    .log_ack              (log_ack)
  );

  // -------------------------------------------------------------------------
  // Register block, core side
  // -------------------------------------------------------------------------
  logic        cfg_run;
  logic        cfg_dfi_reset_n;
  logic [1:0]  cfg_dfi_cke;
  logic        cfg_dfi_init_start;
  logic        etab_wr_valid;
  logic [7:0]  etab_wr_addr;
  logic [31:0] etab_wr_data;
  logic        dram_cmd_valid;
  logic [31:0] dram_cmd;
  logic        dram_cmd_busy;
  logic [1:0]  rank_ready;

  logic        engine_idle;
  logic        decode_active;
  logic        evt_frame_in;
  logic        evt_iteration;
  logic        evt_frame_pass;
  logic        evt_frame_fail;
  logic [15:0] evt_fail_seq;
  logic        evt_frame_written;
  logic        evt_len_error;
  logic [15:0] evt_len_seq;
  logic        evt_bad_target;
  logic [15:0] evt_bad_seq;
  logic [15:0] swap_len;
  logic        swap_len_valid;

  core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .por_n                (core_por_n),
    .presetn              (presetn),
    .core_req             (core_req),
    .core_req_write       (core_req_write),
    .core_req_addr        (core_req_addr),
    .core_req_index       (core_req_index),
    .core_req_wdata       (core_req_wdata),
    .core_ack             (core_ack),
    .core_resp_err        (core_resp_err),
    .core_resp_data       (core_resp_data),
    .ctrl_run             (ctrl_run),
    .apb_offset           (apb_offset),
    .apb_iter_limit       (apb_iter_limit),
    .apb_min_iter         (apb_min_iter),
    .apb_row_count        (apb_row_count),
    .cfg_offset           (cfg_offset),
    .cfg_iter_limit       (cfg_iter_limit),
    .cfg_min_iter         (cfg_min_iter),
    .cfg_row_count        (cfg_row_count),
    .dram_ctrl_reset_n    (dram_ctrl_reset_n),
    .dram_ctrl_cke        (dram_ctrl_cke),
    .dram_ctrl_init_start (dram_ctrl_init_start),
    .cfg_run              (cfg_run),
    .cfg_dfi_reset_n      (cfg_dfi_reset_n),
    .cfg_dfi_cke          (cfg_dfi_cke),
    .cfg_dfi_init_start   (cfg_dfi_init_start),
    .stat_idle            (stat_idle),
    .stat_stopped         (stat_stopped),
    .stat_rank_ready      (stat_rank_ready),
    .stat_cmd_busy        (stat_cmd_busy),
    .stat_init_complete   (stat_init_complete),
    .stat_written_toggle  (stat_written_toggle),
    .log_req              (log_req),
    .log_entry            (log_entry),
    .log_ack              (log_ack),
    .etab_wr_valid        (etab_wr_valid),
    .etab_wr_addr         (etab_wr_addr),
    .etab_wr_data         (etab_wr_data),
    .dram_cmd_valid       (dram_cmd_valid),
    .dram_cmd             (dram_cmd),
    .dram_cmd_busy        (dram_cmd_busy),
    .rank_ready           (rank_ready),
    .dfi_init_complete    (dfi_init_complete),
    .engine_idle          (engine_idle),
    .decode_active        (decode_active),
    .evt_frame_in         (evt_frame_in),
    .evt_iteration        (evt_iteration),
    .evt_frame_fail       (evt_frame_fail),
    .evt_fail_seq         (evt_fail_seq),
    .evt_frame_written    (evt_frame_written),
    .evt_len_error        (evt_len_error),
    .evt_len_seq          (evt_len_seq),
    .evt_bad_target       (evt_bad_target),
    .evt_bad_seq          (evt_bad_seq),
    .swap_len             (swap_len),
    .swap_len_valid       (swap_len_valid)
  );

  // -------------------------------------------------------------------------
  // Ingest and frame staging
  // -------------------------------------------------------------------------
  logic         stg_full;
  logic         stg_wr_valid;
  logic [10:0]  stg_wr_beat;
  logic [63:0]  stg_wr_data;
  logic         stg_frame_done;
  logic [15:0]  stg_frame_seq;
  logic         stg_rd_valid;
  logic [6:0]   stg_rd_col;
  logic [639:0] stg_rd_data;
  logic         seq_stg_release;

  ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_data    (ingest_data),
    .ingest_last    (ingest_last),
    .stg_full       (stg_full),
    .stg_wr_valid   (stg_wr_valid),
    .stg_wr_beat    (stg_wr_beat),
    .stg_wr_data    (stg_wr_data),
    .stg_frame_done (stg_frame_done),
    .stg_frame_seq  (stg_frame_seq),
    .evt_frame_in   (evt_frame_in),
    .evt_len_error  (evt_len_error),
    .evt_len_seq    (evt_len_seq)
  );

  frame_staging u_frame_staging (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_beat     (stg_wr_beat),
    .stg_wr_data     (stg_wr_data),
    .stg_frame_done  (stg_frame_done),
    .stg_rd_valid    (stg_rd_valid),
    .stg_rd_col      (stg_rd_col),
    .stg_rd_data     (stg_rd_data),
    .seq_stg_release (seq_stg_release),
    .stg_full        (stg_full)
  );

  // -------------------------------------------------------------------------
  // Layer sequencer
  // -------------------------------------------------------------------------
  logic                         ctl_rd_valid;
  logic [6:0]                   ctl_rd_col;
  logic                         ctl_p2_valid;
  logic [6:0]                   ctl_p2_col;
  logic [4:0]                   ctl_p2_edge;
  logic                         ctl_p2_last;
  logic [`CHERT_LAYER_BITS-1:0] ctl_p2_layer;
  logic                         ctl_flush;
  logic [3:0]                   ctl_offset;
  logic [LANES-1:0]             lane_check;

  logic [7:0]                   shift_d;
  logic                         p1_valid;
  logic [4:0]                   p1_edge;
  logic                         p1_last;
  logic [`CHERT_LAYER_BITS-1:0] p1_next_layer;
  logic                         p1_next_zero;
  logic                         load_valid;
  logic [6:0]                   load_col;
  logic                         unload_valid;

  logic               wb_free;
  logic               unl_start;
  logic [15:0]        unl_seq;

  layer_sequencer u_layer_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_run         (cfg_run),
    .cfg_offset      (cfg_offset),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_min_iter    (cfg_min_iter),
    .etab_wr_valid   (etab_wr_valid),
    .etab_wr_addr    (etab_wr_addr),
    .etab_wr_data    (etab_wr_data),
    .stg_full        (stg_full),
    .stg_frame_seq   (stg_frame_seq),
    .seq_stg_release (seq_stg_release),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_col      (ctl_rd_col),
    .ctl_p2_valid    (ctl_p2_valid),
    .ctl_p2_col      (ctl_p2_col),
    .ctl_p2_edge     (ctl_p2_edge),
    .ctl_p2_last     (ctl_p2_last),
    .ctl_p2_layer    (ctl_p2_layer),
    .ctl_flush       (ctl_flush),
    .ctl_offset      (ctl_offset),
    .lane_check      (lane_check),
    .shift_d         (shift_d),
    .p1_valid        (p1_valid),
    .p1_edge         (p1_edge),
    .p1_last         (p1_last),
    .p1_next_layer   (p1_next_layer),
    .p1_next_zero    (p1_next_zero),
    .load_valid      (load_valid),
    .load_col        (load_col),
    .unload_valid    (unload_valid),
    .wb_free         (wb_free),
    .unl_start       (unl_start),
    .unl_seq         (unl_seq),
    .evt_iteration   (evt_iteration),
    .decode_active   (decode_active),
    .evt_frame_pass  (evt_frame_pass),
    .evt_frame_fail  (evt_frame_fail),
    .evt_fail_seq    (evt_fail_seq),
    .swap_len        (swap_len),
    .swap_len_valid  (swap_len_valid),
    .engine_idle     (engine_idle)
  );

  // -------------------------------------------------------------------------
  // Spine pipeline and cyclic shifter
  // -------------------------------------------------------------------------
  logic [3:0][5:0]                   source_shift;
  logic [3:0][1:0]                   destination_quotient;
  logic [3:0][5:0]                   destination_shift;
  logic [3:0]                        destination_load;
  logic [1:0]                        unload_quotient;
  logic [5:0]                        unload_shift;
  logic                              unload_enable;
  logic                              ctl_p1_valid;
  logic [4:0]                        ctl_p1_edge;
  logic                              ctl_p1_last;
  logic [`CHERT_LAYER_BITS-1:0]      ctl_p1_next_layer;
  logic                              ctl_p1_next_zero;
  logic                              ctl_ld_valid;
  logic [6:0]                        ctl_ld_col;
  logic                              unl_valid;
  logic [6:0]                        unl_col;
  logic [159:0]                      unl_bits;
  logic [3:0][319:0]                 bank_rdata;
  logic [3:0][8*PARTITION_LANES-1:0] lane_wdata;

  spine_pipeline u_spine_pipeline (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .shift_d              (shift_d),
    .read_col             (ctl_rd_col),
    .unload_valid         (unload_valid),
    .load_valid           (load_valid),
    .load_col             (load_col),
    .p1_valid             (p1_valid),
    .p1_edge              (p1_edge),
    .p1_last              (p1_last),
    .p1_next_layer        (p1_next_layer),
    .p1_next_zero         (p1_next_zero),
    .stg_rd_valid         (stg_rd_valid),
    .stg_rd_col           (stg_rd_col),
    .source_shift         (source_shift),
    .destination_quotient (destination_quotient),
    .destination_shift    (destination_shift),
    .destination_load     (destination_load),
    .unload_quotient      (unload_quotient),
    .unload_shift         (unload_shift),
    .unload_enable        (unload_enable),
    .ctl_p1_valid         (ctl_p1_valid),
    .ctl_p1_edge          (ctl_p1_edge),
    .ctl_p1_last          (ctl_p1_last),
    .ctl_p1_next_layer    (ctl_p1_next_layer),
    .ctl_p1_next_zero     (ctl_p1_next_zero),
    .ctl_ld_valid         (ctl_ld_valid),
    .ctl_ld_col           (ctl_ld_col),
    .unl_valid            (unl_valid),
    .unl_col              (unl_col)
  );

  cyclic_shifter u_cyclic_shifter (
    .clk                  (clk),
    .bank_rdata           (bank_rdata),
    .source_shift         (source_shift),
    .destination_quotient (destination_quotient),
    .destination_shift    (destination_shift),
    .destination_load     (destination_load),
    .stg_rd_data          (stg_rd_data),
    .unload_quotient      (unload_quotient),
    .unload_shift         (unload_shift),
    .unload_enable        (unload_enable),
    .lane_wdata           (lane_wdata),
    .unl_bits             (unl_bits)
  );

  // -------------------------------------------------------------------------
  // Decoder partitions
  // -------------------------------------------------------------------------
  // Instances 0 and 2 stand on the left and are mirrored, 1 and 3 on the right.
  `CHERT_PARTITION u_partition_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ctl_rd_valid      (ctl_rd_valid),
    .ctl_rd_col        (ctl_rd_col),
    .bank_rdata        (bank_rdata[0]),
    .lane_wdata        (lane_wdata[0]),
    .ctl_p1_valid      (ctl_p1_valid),
    .ctl_p1_edge       (ctl_p1_edge),
    .ctl_p1_last       (ctl_p1_last),
    .ctl_p1_next_layer (ctl_p1_next_layer),
    .ctl_p1_next_zero  (ctl_p1_next_zero),
    .ctl_ld_valid      (ctl_ld_valid),
    .ctl_ld_col        (ctl_ld_col),
    .ctl_p2_valid      (ctl_p2_valid),
    .ctl_p2_col        (ctl_p2_col),
    .ctl_p2_edge       (ctl_p2_edge),
    .ctl_p2_last       (ctl_p2_last),
    .ctl_p2_layer      (ctl_p2_layer),
    .ctl_flush         (ctl_flush),
    .ctl_offset        (ctl_offset),
    .lane_check        (lane_check[0*PARTITION_LANES +: PARTITION_LANES])
  );

  `CHERT_PARTITION u_partition_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ctl_rd_valid      (ctl_rd_valid),
    .ctl_rd_col        (ctl_rd_col),
    .bank_rdata        (bank_rdata[1]),
    .lane_wdata        (lane_wdata[1]),
    .ctl_p1_valid      (ctl_p1_valid),
    .ctl_p1_edge       (ctl_p1_edge),
    .ctl_p1_last       (ctl_p1_last),
    .ctl_p1_next_layer (ctl_p1_next_layer),
    .ctl_p1_next_zero  (ctl_p1_next_zero),
    .ctl_ld_valid      (ctl_ld_valid),
    .ctl_ld_col        (ctl_ld_col),
    .ctl_p2_valid      (ctl_p2_valid),
    .ctl_p2_col        (ctl_p2_col),
    .ctl_p2_edge       (ctl_p2_edge),
    .ctl_p2_last       (ctl_p2_last),
    .ctl_p2_layer      (ctl_p2_layer),
    .ctl_flush         (ctl_flush),
    .ctl_offset        (ctl_offset),
    .lane_check        (lane_check[1*PARTITION_LANES +: PARTITION_LANES])
  );

  `CHERT_PARTITION u_partition_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ctl_rd_valid      (ctl_rd_valid),
    .ctl_rd_col        (ctl_rd_col),
    .bank_rdata        (bank_rdata[2]),
    .lane_wdata        (lane_wdata[2]),
    .ctl_p1_valid      (ctl_p1_valid),
    .ctl_p1_edge       (ctl_p1_edge),
    .ctl_p1_last       (ctl_p1_last),
    .ctl_p1_next_layer (ctl_p1_next_layer),
    .ctl_p1_next_zero  (ctl_p1_next_zero),
    .ctl_ld_valid      (ctl_ld_valid),
    .ctl_ld_col        (ctl_ld_col),
    .ctl_p2_valid      (ctl_p2_valid),
    .ctl_p2_col        (ctl_p2_col),
    .ctl_p2_edge       (ctl_p2_edge),
    .ctl_p2_last       (ctl_p2_last),
    .ctl_p2_layer      (ctl_p2_layer),
    .ctl_flush         (ctl_flush),
    .ctl_offset        (ctl_offset),
    .lane_check        (lane_check[2*PARTITION_LANES +: PARTITION_LANES])
  );

  `CHERT_PARTITION u_partition_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ctl_rd_valid      (ctl_rd_valid),
    .ctl_rd_col        (ctl_rd_col),
    .bank_rdata        (bank_rdata[3]),
    .lane_wdata        (lane_wdata[3]),
    .ctl_p1_valid      (ctl_p1_valid),
    .ctl_p1_edge       (ctl_p1_edge),
    .ctl_p1_last       (ctl_p1_last),
    .ctl_p1_next_layer (ctl_p1_next_layer),
    .ctl_p1_next_zero  (ctl_p1_next_zero),
    .ctl_ld_valid      (ctl_ld_valid),
    .ctl_ld_col        (ctl_ld_col),
    .ctl_p2_valid      (ctl_p2_valid),
    .ctl_p2_col        (ctl_p2_col),
    .ctl_p2_edge       (ctl_p2_edge),
    .ctl_p2_last       (ctl_p2_last),
    .ctl_p2_layer      (ctl_p2_layer),
    .ctl_flush         (ctl_flush),
    .ctl_offset        (ctl_offset),
    .lane_check        (lane_check[3*PARTITION_LANES +: PARTITION_LANES])
  );

  // Chains of the top's own flops are stitched after placement
  assign scan_out[20:16] = '0;

  // -------------------------------------------------------------------------
  // Unload and write buffer
  // -------------------------------------------------------------------------
  logic         wb_wvalid;
  logic [6:0]   wb_windex;
  logic [127:0] wb_wdata;
  logic         wb_commit;
  logic [23:0]  wb_target;
  logic [15:0]  wb_seq;
  logic         wb_discard;
  logic         wb_ready;
  logic [23:0]  wb_head_target;
  logic [15:0]  wb_head_seq;
  logic         sched_rd_en;
  logic [6:0]   sched_rd_index;
  logic [127:0] wb_rdata;
  logic         sched_release;

  unload u_unload (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_row_count  (cfg_row_count),
    .unl_start      (unl_start),
    .unl_seq        (unl_seq),
    .unl_valid      (unl_valid),
    .unl_col        (unl_col),
    .unl_bits       (unl_bits),
    .wb_wvalid      (wb_wvalid),
    .wb_windex      (wb_windex),
    .wb_wdata       (wb_wdata),
    .wb_commit      (wb_commit),
    .wb_target      (wb_target),
    .wb_seq         (wb_seq),
    .wb_discard     (wb_discard),
    .evt_bad_target (evt_bad_target),
    .evt_bad_seq    (evt_bad_seq)
  );

  write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .wb_free        (wb_free),
    .wb_wvalid      (wb_wvalid),
    .wb_windex      (wb_windex),
    .wb_wdata       (wb_wdata),
    .wb_commit      (wb_commit),
    .wb_target      (wb_target),
    .wb_seq         (wb_seq),
    .wb_discard     (wb_discard),
    .wb_ready       (wb_ready),
    .wb_head_target (wb_head_target),
    .wb_head_seq    (wb_head_seq),
    .sched_rd_en    (sched_rd_en),
    .sched_rd_index (sched_rd_index),
    .wb_rdata       (wb_rdata),
    .sched_release  (sched_release)
  );

  // -------------------------------------------------------------------------
  // DDR4 write scheduler and DFI row
  // -------------------------------------------------------------------------
  logic [1:0]   cmd_cs_n;
  logic         cmd_act_n;
  logic [16:0]  cmd_address;
  logic [1:0]   cmd_bg;
  logic [1:0]   cmd_bank;
  logic         wrdata_en;
  logic [143:0] wrdata;

  ddr4_scheduler u_ddr4_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .por_n             (core_por_n),
    .cfg_wrlat         (cfg_wrlat),
    .cfg_trcd          (cfg_trcd),
    .cfg_trp           (cfg_trp),
    .cfg_tras          (cfg_tras),
    .cfg_twr           (cfg_twr),
    .cfg_tccd_s        (cfg_tccd_s),
    .cfg_tccd_l        (cfg_tccd_l),
    .cfg_trrd_s        (cfg_trrd_s),
    .cfg_trrd_l        (cfg_trrd_l),
    .cfg_tfaw          (cfg_tfaw),
    .cfg_tmrd          (cfg_tmrd),
    .cfg_tmod          (cfg_tmod),
    .cfg_cwl           (cfg_cwl),
    .cfg_trefi         (cfg_trefi),
    .cfg_trfc          (cfg_trfc),
    .cfg_txpr          (cfg_txpr),
    .cfg_tzqinit       (cfg_tzqinit),
    .cfg_dfi_reset_n   (cfg_dfi_reset_n),
    .cfg_dfi_cke       (cfg_dfi_cke),
    .dram_cmd_valid    (dram_cmd_valid),
    .dram_cmd          (dram_cmd),
    .dram_cmd_busy     (dram_cmd_busy),
    .rank_ready        (rank_ready),
    .wb_ready          (wb_ready),
    .wb_head_target    (wb_head_target),
    .sched_rd_en       (sched_rd_en),
    .sched_rd_index    (sched_rd_index),
    .wb_rdata          (wb_rdata),
    .sched_release     (sched_release),
    .evt_frame_written (evt_frame_written),
    .cmd_cs_n          (cmd_cs_n),
    .cmd_act_n         (cmd_act_n),
    .cmd_address       (cmd_address),
    .cmd_bg            (cmd_bg),
    .cmd_bank          (cmd_bank),
    .wrdata_en         (wrdata_en),
    .wrdata            (wrdata)
  );

  // The row stands along the bottom edge on its own early clock branch
  dfi_outputs u_dfi_outputs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .por_n              (core_por_n),
    .scan_mode          (scan_mode),
    .cmd_cs_n           (cmd_cs_n),
    .cmd_act_n          (cmd_act_n),
    .cmd_address        (cmd_address),
    .cmd_bg             (cmd_bg),
    .cmd_bank           (cmd_bank),
    .wrdata_en          (wrdata_en),
    .wrdata             (wrdata),
    .cfg_dfi_reset_n    (cfg_dfi_reset_n),
    .cfg_dfi_cke        (cfg_dfi_cke),
    .cfg_dfi_init_start (cfg_dfi_init_start),
    .dfi_address        (dfi_address),
    .dfi_bank           (dfi_bank),
    .dfi_bg             (dfi_bg),
    .dfi_act_n          (dfi_act_n),
    .dfi_cs_n           (dfi_cs_n),
    .dfi_cke            (dfi_cke),
    .dfi_odt            (dfi_odt),
    .dfi_reset_n        (dfi_reset_n),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_init_start     (dfi_init_start)
  );

endmodule
