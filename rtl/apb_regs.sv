// ---------------------------------------------------------------------------
// apb_regs.sv : APB register slave in the pclk domain
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        por_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Configuration
  output logic        ctrl_run,
  output logic [3:0]  cfg_offset,
  output logic [3:0]  cfg_iter_limit,
  output logic [3:0]  cfg_min_iter,
  output logic [17:0] cfg_row_count,
  output logic [4:0]  cfg_wrlat,
  output logic [7:0]  cfg_trcd,
  output logic [7:0]  cfg_trp,
  output logic [7:0]  cfg_tras,
  output logic [7:0]  cfg_twr,
  output logic [7:0]  cfg_tccd_s,
  output logic [7:0]  cfg_tccd_l,
  output logic [7:0]  cfg_trrd_s,
  output logic [7:0]  cfg_trrd_l,
  output logic [7:0]  cfg_tfaw,
  output logic [7:0]  cfg_tmrd,
  output logic [7:0]  cfg_tmod,
  output logic [7:0]  cfg_cwl,
  output logic [15:0] cfg_trefi,
  output logic [11:0] cfg_trfc,
  output logic [11:0] cfg_txpr,
  output logic [11:0] cfg_tzqinit,
  output logic        dram_ctrl_reset_n,
  output logic [1:0]  dram_ctrl_cke,
  output logic        dram_ctrl_init_start,

  // Request to the core domain
  output logic        core_req,
  output logic        core_req_write,
  output logic [5:0]  core_req_addr,
  output logic [7:0]  core_req_index,
  output logic [31:0] core_req_wdata,
  input  logic        core_ack,
  input  logic        core_resp_err,
  input  logic [31:0] core_resp_data,

  // Status from the core domain
  input  logic        core_active,
  input  logic        stat_idle,
  input  logic        stat_stopped,
  input  logic [1:0]  stat_rank_ready,
  input  logic        stat_cmd_busy,
  input  logic        stat_init_complete,
  input  logic        stat_written_toggle,

  // Log transfer from the core domain
  input  logic        log_req,
  input  logic [33:0] log_entry,
  output logic        log_ack
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_DRAM_CTRL   = 12'h00C;
  localparam logic [11:0] ADDR_DEC_CFG     = 12'h010;
  localparam logic [11:0] ADDR_ROW_COUNT   = 12'h014;
  localparam logic [11:0] ADDR_ETAB_ADDR   = 12'h018;
  localparam logic [11:0] ADDR_ETAB_DATA   = 12'h01C;
  localparam logic [11:0] ADDR_DRAM_CMD    = 12'h020;
  localparam logic [11:0] ADDR_WRLAT       = 12'h024;
  localparam logic [11:0] ADDR_TIMING0     = 12'h028;
  localparam logic [11:0] ADDR_TIMING1     = 12'h02C;
  localparam logic [11:0] ADDR_TIMING2     = 12'h030;
  localparam logic [11:0] ADDR_TIMING3     = 12'h034;
  localparam logic [11:0] ADDR_TIMING4     = 12'h038;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h040;
  localparam logic [11:0] ADDR_SWAP_LAST   = 12'h070;
  localparam logic [11:0] ADDR_LOG_STATUS  = 12'h080;
  localparam logic [11:0] ADDR_LOG_DATA    = 12'h084;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h090;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h094;
  localparam logic [11:0] ADDR_LANES       = 12'h098;

  localparam logic [31:0] ID_VALUE         = 32'h4C44_4543;
  localparam logic [31:0] LANES_VALUE      = 32'(`CHERT_LANES);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // None of these is reset, so each shows the core's state in the first
  // cycle after an APB reset and no false edge is seen. The core reset
  // arrives already synchronized and held until this side has taken it.
  logic idle_sync;
  logic stopped_sync;
  logic rank0_sync;
  logic rank1_sync;
  logic cmd_busy_sync;
  logic init_complete_sync;
  logic written_sync;
  logic ack_sync;

  sync_2ff u_idle_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_idle),
    .q     (idle_sync)
  );

  sync_2ff u_stopped_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_stopped),
    .q     (stopped_sync)
  );

  sync_2ff u_rank0_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_rank_ready[0]),
    .q     (rank0_sync)
  );

  sync_2ff u_rank1_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_rank_ready[1]),
    .q     (rank1_sync)
  );

  sync_2ff u_cmd_busy_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_cmd_busy),
    .q     (cmd_busy_sync)
  );

  sync_2ff u_init_complete_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_init_complete),
    .q     (init_complete_sync)
  );

  sync_2ff u_written_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (stat_written_toggle),
    .q     (written_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  logic core_in_reset;
  logic engine_idle;
  logic config_open;

  assign core_in_reset = !core_active;
  assign engine_idle   = idle_sync && core_active;
  assign config_open   = stopped_sync && core_active && !ctrl_run;

  // ---------------------------------------------------------------------------
  // Scrub log
  // ---------------------------------------------------------------------------

  logic        log_pop;
  logic        log_clear;
  logic [3:0]  log_entries;
  logic        log_overflow;
  logic [15:0] log_lost;
  logic [18:0] log_head;

  scrub_log u_scrub_log (
    .pclk           (pclk),
    .rst_n          (rst_n),
    .log_req        (log_req),
    .log_entry      (log_entry),
    .log_ack        (log_ack),
    .pop            (log_pop),
    .clear_overflow (log_clear),
    .entries        (log_entries),
    .overflow       (log_overflow),
    .lost_count     (log_lost),
    .head_entry     (log_head)
  );

  // ---------------------------------------------------------------------------
  // Interrupt sources
  // ---------------------------------------------------------------------------

  logic       restore_aborted_q;
  logic       frame_written_q;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_status;
  logic       core_active_prev_q;
  logic       written_prev_q;

  // Followed through an APB reset as well, so its end raises no event
  always_ff @(posedge pclk) begin
    core_active_prev_q <= core_active;
    written_prev_q     <= written_sync;
  end

  assign irq_status = {frame_written_q, restore_aborted_q, log_entries != 4'd0};

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [7:0]  etab_addr_q;
  logic        mapped;
  logic        readable;
  logic        writable;
  logic        idle_only;
  logic        core_access;
  logic        bad_value;
  logic [31:0] read_value;

  always_comb begin
    mapped      = 1'b1;
    readable    = 1'b1;
    writable    = 1'b1;
    idle_only   = 1'b0;
    core_access = 1'b0;
    bad_value   = 1'b0;
    read_value  = '0;

    case (apb_paddr)
      ADDR_ID: begin
        writable   = 1'b0;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, ctrl_run};
      end
      ADDR_STATUS: begin
        read_value = {25'd0, init_complete_sync, cmd_busy_sync, rank1_sync, rank0_sync, restore_aborted_q, engine_idle, core_in_reset};
      end
      ADDR_DRAM_CTRL: begin
        read_value = {28'd0, dram_ctrl_init_start, dram_ctrl_cke, dram_ctrl_reset_n};
      end
      ADDR_DEC_CFG: begin
        idle_only  = 1'b1;
        bad_value  = (apb_pwdata[11:8] == 4'd0);
        read_value = {16'd0, cfg_min_iter, cfg_iter_limit, 4'd0, cfg_offset};
      end
      ADDR_ROW_COUNT: begin
        read_value = {14'd0, cfg_row_count};
      end
      ADDR_ETAB_ADDR: begin
        read_value = {24'd0, etab_addr_q};
      end
      ADDR_ETAB_DATA: begin
        readable    = 1'b0;
        idle_only   = 1'b1;
        core_access = 1'b1;
      end
      ADDR_DRAM_CMD: begin
        readable    = 1'b0;
        core_access = 1'b1;
        bad_value   = apb_pwdata[31];
      end
      ADDR_WRLAT: begin
        idle_only  = 1'b1;
        read_value = {27'd0, cfg_wrlat};
      end
      ADDR_TIMING0: begin
        idle_only  = 1'b1;
        read_value = {cfg_twr, cfg_tras, cfg_trp, cfg_trcd};
      end
      ADDR_TIMING1: begin
        idle_only  = 1'b1;
        read_value = {cfg_trrd_l, cfg_trrd_s, cfg_tccd_l, cfg_tccd_s};
      end
      ADDR_TIMING2: begin
        idle_only  = 1'b1;
        read_value = {cfg_cwl, cfg_tmod, cfg_tmrd, cfg_tfaw};
      end
      ADDR_TIMING3: begin
        idle_only  = 1'b1;
        read_value = {4'd0, cfg_trfc, cfg_trefi};
      end
      ADDR_TIMING4: begin
        idle_only  = 1'b1;
        read_value = {4'd0, cfg_tzqinit, 4'd0, cfg_txpr};
      end
      ADDR_LOG_STATUS: begin
        read_value = {log_lost, 7'd0, log_overflow, 4'd0, log_entries};
      end
      ADDR_LOG_DATA: begin
        writable   = 1'b0;
        read_value = (log_entries != 4'd0) ? {1'b1, 12'd0, log_head} : 32'd0;
      end
      ADDR_IRQ_STATUS: begin
        read_value = {29'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {29'd0, irq_enable_q};
      end
      ADDR_LANES: begin
        writable   = 1'b0;
        read_value = LANES_VALUE;
      end
      default: begin
        // Counters and SWAP_LAST are read in the core domain
        core_access = (apb_paddr >= ADDR_COUNTERS) && (apb_paddr <= ADDR_SWAP_LAST) && (apb_paddr[1:0] == 2'd0);
        mapped      = core_access;
        writable    = 1'b0;
      end
    endcase
  end

  logic reject;

  assign reject = !mapped
               || (apb_pwrite && !writable)
               || (!apb_pwrite && !readable)
               || (apb_pwrite && idle_only && !config_open)
               || (apb_pwrite && bad_value)
               || (core_access && core_in_reset);

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  // Local registers answer in the first access cycle. Core registers hold the
  // access phase until the core answers, which it also does in reset, so the
  // error flag of a core access always tells whether it took effect.
  logic        complete;
  logic        core_pending_q;
  logic        write_q;
  logic        pop_q;
  logic        etab_step_q;
  logic        rst_prev_n_q;
  logic        cut_q;

  assign complete = apb_pready && apb_psel && apb_penable;

  // Access cut by the APB reset
  // A master may hold an access through the reset. One that was in its
  // access phase when the reset took effect is marked, and the mark outlives
  // the reset, so the held access is refused afterwards instead of being
  // performed with registers the reset has just cleared.
  always_ff @(posedge pclk) begin
    rst_prev_n_q <= rst_n;
    if (!rst_n && rst_prev_n_q) begin
      cut_q <= apb_psel && apb_penable && !apb_pready;
    end else if (!apb_psel || !apb_penable || complete) begin
      cut_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
      core_pending_q <= 1'b0;
      core_req       <= 1'b0;
      write_q        <= 1'b0;
      pop_q          <= 1'b0;
      etab_step_q    <= 1'b0;
    end else begin
      apb_pready <= 1'b0;

      if (apb_pready) begin
        write_q     <= 1'b0;
        pop_q       <= 1'b0;
        etab_step_q <= 1'b0;
      end else if (core_pending_q) begin
        if (core_req && ack_sync) begin
          apb_pready     <= 1'b1;
          apb_pslverr    <= core_resp_err;
          apb_prdata     <= core_resp_data;
          core_pending_q <= 1'b0;
          core_req       <= 1'b0;
          etab_step_q    <= core_req_write && !core_resp_err && (core_req_addr == ADDR_ETAB_DATA[7:2]);
        end else if (!core_req && core_in_reset) begin
          apb_pready     <= 1'b1;
          apb_pslverr    <= 1'b1;
          apb_prdata     <= '0;
          core_pending_q <= 1'b0;
        end else if (!core_req) begin
          core_req <= !ack_sync;
        end
      end else if (apb_psel) begin
        // An access phase whose setup fell in an APB reset is taken as its
        // own setup and answered a cycle later, so the first access after
        // the reset ends completes normally.
        if (reject || cut_q) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (core_access) begin
          core_pending_q <= 1'b1;
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
          write_q     <= apb_pwrite;
          pop_q       <= !apb_pwrite && (apb_paddr == ADDR_LOG_DATA) && (log_entries != 4'd0);
        end
      end
    end
  end

  // Held from launch until the acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (core_pending_q && !core_req && !ack_sync) begin
      core_req_write <= apb_pwrite;
      core_req_addr  <= apb_paddr[7:2];
      core_req_index <= etab_addr_q;
      core_req_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic write_done;

  assign write_done = complete && write_q;
  assign log_pop    = complete && pop_q;
  assign log_clear  = write_done && (apb_paddr == ADDR_LOG_STATUS) && apb_pwdata[8];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_run       <= 1'b0;
      cfg_offset     <= 4'd1;
      cfg_iter_limit <= 4'd12;
      cfg_min_iter   <= 4'd1;
      cfg_row_count  <= 18'd65536;
      etab_addr_q    <= '0;
      irq_enable_q   <= '0;
    end else begin
      if (write_done) begin
        case (apb_paddr)
          ADDR_CTRL: begin
            ctrl_run <= apb_pwdata[0];
          end
          ADDR_DEC_CFG: begin
            cfg_offset     <= apb_pwdata[3:0];
            cfg_iter_limit <= apb_pwdata[11:8];
            cfg_min_iter   <= apb_pwdata[15:12];
          end
          ADDR_ROW_COUNT: begin
            cfg_row_count <= apb_pwdata[17:0];
          end
          ADDR_ETAB_ADDR: begin
            etab_addr_q <= apb_pwdata[7:0];
          end
          ADDR_IRQ_ENABLE: begin
            irq_enable_q <= apb_pwdata[2:0];
          end
          default: begin
          end
        endcase
      end

      if (complete && etab_step_q) begin
        etab_addr_q <= etab_addr_q + 8'd1;
      end
    end
  end

  // DRAM timing stays with power-on so that an APB reset alone never changes
  // the timing under which refresh goes on.
  always_ff @(posedge pclk) begin
    if (!por_n) begin
      dram_ctrl_reset_n    <= 1'b0;
      dram_ctrl_cke        <= 2'b00;
      dram_ctrl_init_start <= 1'b0;
      cfg_wrlat            <= 5'd9;
      cfg_trcd             <= 8'd16;
      cfg_trp              <= 8'd16;
      cfg_tras             <= 8'd39;
      cfg_twr              <= 8'd18;
      cfg_tccd_s           <= 8'd4;
      cfg_tccd_l           <= 8'd6;
      cfg_trrd_s           <= 8'd4;
      cfg_trrd_l           <= 8'd6;
      cfg_tfaw             <= 8'd26;
      cfg_tmrd             <= 8'd8;
      cfg_tmod             <= 8'd24;
      cfg_cwl              <= 8'd12;
      cfg_trefi            <= 16'd9360;
      cfg_trfc             <= 12'd420;
      cfg_txpr             <= 12'd432;
      cfg_tzqinit          <= 12'd1024;
    end else if (write_done) begin
      case (apb_paddr)
        ADDR_DRAM_CTRL: begin
          dram_ctrl_reset_n    <= apb_pwdata[0];
          dram_ctrl_cke        <= apb_pwdata[2:1];
          dram_ctrl_init_start <= apb_pwdata[3];
        end
        ADDR_WRLAT: begin
          cfg_wrlat <= apb_pwdata[4:0];
        end
        ADDR_TIMING0: begin
          cfg_trcd <= apb_pwdata[7:0];
          cfg_trp  <= apb_pwdata[15:8];
          cfg_tras <= apb_pwdata[23:16];
          cfg_twr  <= apb_pwdata[31:24];
        end
        ADDR_TIMING1: begin
          cfg_tccd_s <= apb_pwdata[7:0];
          cfg_tccd_l <= apb_pwdata[15:8];
          cfg_trrd_s <= apb_pwdata[23:16];
          cfg_trrd_l <= apb_pwdata[31:24];
        end
        ADDR_TIMING2: begin
          cfg_tfaw <= apb_pwdata[7:0];
          cfg_tmrd <= apb_pwdata[15:8];
          cfg_tmod <= apb_pwdata[23:16];
          cfg_cwl  <= apb_pwdata[31:24];
        end
        ADDR_TIMING3: begin
          cfg_trefi <= apb_pwdata[15:0];
          cfg_trfc  <= apb_pwdata[27:16];
        end
        ADDR_TIMING4: begin
          cfg_txpr    <= apb_pwdata[11:0];
          cfg_tzqinit <= apb_pwdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky flags and interrupt
  // ---------------------------------------------------------------------------

  logic status_write;
  logic irq_write;

  assign status_write = write_done && (apb_paddr == ADDR_STATUS);
  assign irq_write    = write_done && (apb_paddr == ADDR_IRQ_STATUS);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      restore_aborted_q <= 1'b0;
      frame_written_q   <= 1'b0;
      apb_irq           <= 1'b0;
    end else begin
      if (core_active_prev_q && !core_active) begin
        restore_aborted_q <= 1'b1;
      end else if ((status_write && apb_pwdata[2]) || (irq_write && apb_pwdata[1])) begin
        restore_aborted_q <= 1'b0;
      end

      if (written_prev_q != written_sync) begin
        frame_written_q <= 1'b1;
      end else if (irq_write && apb_pwdata[2]) begin
        frame_written_q <= 1'b0;
      end

      apb_irq <= |(irq_status & irq_enable_q);
    end
  end

endmodule
