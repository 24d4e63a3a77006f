// ---------------------------------------------------------------------------
// chert_ldec_tb.sv : self-checking top-level testbench, either lane count
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module chert_ldec_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_DRAM_CTRL      = 12'h00C;
  localparam logic [11:0] REG_DEC_CFG        = 12'h010;
  localparam logic [11:0] REG_ROW_COUNT      = 12'h014;
  localparam logic [11:0] REG_ETAB_ADDR      = 12'h018;
  localparam logic [11:0] REG_ETAB_DATA      = 12'h01C;
  localparam logic [11:0] REG_DRAM_CMD       = 12'h020;
  localparam logic [11:0] REG_WRLAT          = 12'h024;
  localparam logic [11:0] REG_TIMING0        = 12'h028;
  localparam logic [11:0] REG_TIMING2        = 12'h030;
  localparam logic [11:0] REG_TIMING3        = 12'h034;
  localparam logic [11:0] REG_TIMING4        = 12'h038;
  localparam logic [11:0] REG_CYCLES         = 12'h040;
  localparam logic [11:0] REG_FRAMES_IN      = 12'h048;
  localparam logic [11:0] REG_FRAMES_WRITTEN = 12'h050;
  localparam logic [11:0] REG_FRAMES_FAILED  = 12'h058;
  localparam logic [11:0] REG_ITERATIONS     = 12'h060;
  localparam logic [11:0] REG_DECODE_CYCLES  = 12'h068;
  localparam logic [11:0] REG_SWAP_LAST      = 12'h070;
  localparam logic [11:0] REG_LOG_STATUS     = 12'h080;
  localparam logic [11:0] REG_LOG_DATA       = 12'h084;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h090;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h094;
  localparam logic [11:0] REG_LANES          = 12'h098;

  localparam logic [31:0] ID_VALUE        = 32'h4C444543;
  localparam logic [31:0] DEC_CFG_DEFAULT = 32'h00001C01;
  localparam logic [31:0] TIMING0_DEFAULT = 32'h12271010;
  localparam logic [31:0] TIMING2_LONG_MOD = 32'h0CF0081A;
  localparam int          LONG_MOD_CYCLES  = 240;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 1;
  localparam int ABORTED = 2;

  localparam int BEATS      = 1280;
  localparam int MAX_FRAMES = 16;

  localparam int CORE_RESET_LATENCY = 6;
  localparam int POWER_ON_PCLK_CYCLES = 5;
  localparam int CORE_RELEASE_EDGES = 2;

  // ---------------------------------------------------------------------------
  // Lane count and the limits that follow from it
  // ---------------------------------------------------------------------------
  // At 80 lanes every layer is issued in two passes, so an iteration issues
  // twice the edges and the rate limit halves
  localparam int  LANES           = `CHERT_LANES;
  localparam int  PASSES          = 160 / LANES;
  localparam int  ITERATION_EDGES = 16 * 32 * PASSES;
  localparam real RATE_LIMIT_MB_S = 1000.0 / PASSES;
  localparam real ITERATION_LIMIT = 576.0 * PASSES;
  localparam int  SWAP_LIMIT      = 165;

  localparam int FIRST_ITERATION_CYCLES = ITERATION_EDGES + 9 + 37;
  localparam int NEXT_ITERATION_CYCLES  = ITERATION_EDGES + 9;
  localparam int DECODE_COUNT_SLACK     = 2;

  localparam int OUTCOME_WRITTEN    = 0;
  localparam int OUTCOME_FAILED     = 1;
  localparam int OUTCOME_BAD_TARGET = 2;
  localparam int OUTCOME_LENGTH     = 3;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;
  logic         ingest_valid;
  logic         ingest_ready;
  logic [63:0]  ingest_data;
  logic         ingest_last;
  logic [16:0]  dfi_address;
  logic [1:0]   dfi_bank;
  logic [1:0]   dfi_bg;
  logic         dfi_act_n;
  logic [1:0]   dfi_cs_n;
  logic [1:0]   dfi_cke;
  logic [1:0]   dfi_odt;
  logic         dfi_reset_n;
  logic         dfi_wrdata_en;
  logic [143:0] dfi_wrdata;
  logic         dfi_init_start;
  logic         dfi_init_complete;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  `CHERT_TOP dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ingest_valid      (ingest_valid),
    .ingest_ready      (ingest_ready),
    .ingest_data       (ingest_data),
    .ingest_last       (ingest_last),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_bg            (dfi_bg),
    .dfi_act_n         (dfi_act_n),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_cke           (dfi_cke),
    .dfi_odt           (dfi_odt),
    .dfi_reset_n       (dfi_reset_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq)
  );

  // ---------------------------------------------------------------------------
  // Bench models
  // ---------------------------------------------------------------------------
  logic model_enable;
  int   dram_errors;

  clock_reset_gen u_clocks (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn)
  );

  apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  ingest_driver u_ingest (
    .clk          (clk),
    .ingest_valid (ingest_valid),
    .ingest_data  (ingest_data),
    .ingest_last  (ingest_last),
    .ingest_ready (ingest_ready)
  );

  ddr4_device_model u_dram (
    .clk           (clk),
    .enable        (model_enable),
    .dfi_address   (dfi_address),
    .dfi_bank      (dfi_bank),
    .dfi_bg        (dfi_bg),
    .dfi_act_n     (dfi_act_n),
    .dfi_cs_n      (dfi_cs_n),
    .dfi_cke       (dfi_cke),
    .dfi_reset_n   (dfi_reset_n),
    .dfi_wrdata_en (dfi_wrdata_en),
    .dfi_wrdata    (dfi_wrdata),
    .error_count   (dram_errors)
  );

  // PHY initialisation answers dfi_init_start after a fixed delay
  logic [15:0] phy_init_delay;

  always @(posedge clk) begin
    phy_init_delay <= {phy_init_delay[14:0], dfi_init_start === 1'b1};
  end

  assign dfi_init_complete = phy_init_delay[15];

  // The init request may be high only while the bench's copy of DRAM_CTRL[3] is set. It may stay
  // high for INIT_START_SETTLE clk cycles after the bit is cleared, which covers the two-flop
  // synchronizer and the two registers of the DFI row with margin.
  localparam int INIT_START_SETTLE = 8;

  logic init_start_set;
  int   init_start_settle;
  bit   reported_init_start;

  always @(posedge clk) begin
    if (init_start_settle > 0) init_start_settle--;
    else if (monitor_enable && !init_start_set && dfi_init_start !== 1'b0 && !reported_init_start) begin
      fail("dfi_init_start high while DRAM_CTRL.dfi_init_start is clear");
      reported_init_start = 1;
    end
  end

  function automatic void clear_init_start();
    if (init_start_set) init_start_settle = INIT_START_SETTLE;
    init_start_set = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Column latency
  // ---------------------------------------------------------------------------
  column_latency_monitor u_column_latency (
    .clk (clk)
  );

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_choice;
  string       case_folder;
  int          frame_count;
  logic [15:0] case_count [1];
  logic [31:0] case_config [1];
  logic [15:0] case_stalls [4];
  logic [31:0] case_etab [256];
  logic [31:0] case_outcome [MAX_FRAMES];
  logic [63:0] case_target [MAX_FRAMES];
  logic [63:0] case_image [MAX_FRAMES * 256];

  // ---------------------------------------------------------------------------
  // Checks kept over the whole run
  // ---------------------------------------------------------------------------
  int   bench_errors;
  bit   monitor_enable;
  bit   dram_control_check;
  logic expected_reset_n;
  logic [1:0] expected_cke;
  int   core_reset_age;
  int   core_release_age;
  int   apb_reset_age;

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= 30) $display("BENCH FAIL %s: %s", test_name, message);
  endfunction

  bit reported_select;
  bit reported_ready;
  bit reported_release;
  bit reported_pready;

  always @(posedge clk) begin
    if (rst_n) core_reset_age = 0;
    else core_reset_age++;
    if (!rst_n) core_release_age = 0;
    else if (core_release_age < 1000) core_release_age++;
    // The reset reaches the pins through its synchronizer and the DFI output row
    if (monitor_enable && !rst_n && core_reset_age >= CORE_RESET_LATENCY) begin
      if (dfi_cs_n !== 2'b11 && !reported_select) begin
        fail($sformatf("dfi_cs_n %b while the core is in reset", dfi_cs_n));
        reported_select = 1;
      end
      if (ingest_ready !== 1'b0 && !reported_ready) begin
        fail("ingest_ready high while the core is in reset");
        reported_ready = 1;
      end
    end
    // The release of rst_n passes the two-flop synchronizer, so ingest_ready stays low for two clk
    // edges. The value sampled here is the one after the edge before, and an edge that meets the
    // release may already be counted.
    if (monitor_enable && rst_n && core_release_age <= CORE_RELEASE_EDGES && ingest_ready === 1'b1
        && !reported_release) begin
      fail($sformatf("ingest_ready high %0d clk edges after rst_n rose", core_release_age - 1));
      reported_release = 1;
    end
    if (monitor_enable && dram_control_check) begin
      if (dfi_reset_n !== expected_reset_n || dfi_cke !== expected_cke) begin
        fail($sformatf("dfi_reset_n %b dfi_cke %b, DRAM_CTRL set %b %b", dfi_reset_n, dfi_cke, expected_reset_n, expected_cke));
        dram_control_check = 0;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn) apb_reset_age = 0;
    else apb_reset_age++;
    if (monitor_enable && !presetn && apb_reset_age >= 4 && apb_pready !== 1'b0 && !reported_pready) begin
      fail("apb_pready high while the APB domain is in reset");
      reported_pready = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // APB helpers
  // ---------------------------------------------------------------------------
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    int status;
    u_apb.write(address, value, status);
    if (status != OKAY) fail($sformatf("write of %08h to %03h ended with status %0d", value, address, status));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int status;
    u_apb.read(address, value, status);
    if (status != OKAY) fail($sformatf("read of %03h ended with status %0d", address, status));
  endtask

  // An idle-only write shortly after run is cleared may be refused, and is then repeated
  task automatic idle_write(input logic [11:0] address, input logic [31:0] value);
    int status;
    int tries;
    tries = 0;
    do begin
      u_apb.write(address, value, status);
      tries++;
      if (status == SLVERR) pclk_cycles(4);
    end while (status == SLVERR && tries < 20);
    if (status != OKAY) fail($sformatf("idle-only write of %08h to %03h ended with status %0d", value, address, status));
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address + 12'h4, high);
    value = {16'h0, high[15:0], low};
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    reg_read(REG_STATUS, status);
    while (status[bit_index] !== value && tries < limit) begin
      pclk_cycles(10);
      reg_read(REG_STATUS, status);
      tries++;
    end
    if (status[bit_index] !== value) fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic write_dram_control(input logic [31:0] value);
    dram_control_check = 0;
    reg_write(REG_DRAM_CTRL, value);
    if (value[3]) init_start_set = 1;
    else clear_init_start();
    pclk_cycles(2);
    clk_cycles(16);
    expected_reset_n = value[0];
    expected_cke = value[2:1];
    dram_control_check = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  // +case=NAME gives a run another case in place of its own
  task automatic load_case(input string name);
    string folder;
    if (case_choice != "") name = case_choice;
    folder = {"tests/cases/", name};
    case_folder = folder;
    case_count[0] = '1;
    case_config[0] = 'x;
    for (int i = 0; i < 4; i++) case_stalls[i] = 0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      case_outcome[i] = '1;
      case_target[i] = '0;
    end
    $readmemh({folder, "/count.hex"}, case_count);
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/edge_table.hex"}, case_etab);
    $readmemh({folder, "/stalls.hex"}, case_stalls);
    if (case_count[0] == 16'hFFFF || case_count[0] == 0 || case_count[0] > MAX_FRAMES) begin
      fail($sformatf("case %s has no usable count.hex", name));
      finish_run();
    end
    frame_count = case_count[0];
    $readmemh({folder, "/outcome.hex"}, case_outcome, 0, frame_count - 1);
    $readmemh({folder, "/target.hex"}, case_target, 0, frame_count - 1);
    $readmemh({folder, "/image.hex"}, case_image, 0, frame_count * 256 - 1);
    u_ingest.load(folder, frame_count);
    for (int i = 0; i < frame_count; i++) begin
      if (case_outcome[i] === '1 || u_ingest.frame_lengths[i] === '1) begin
        fail($sformatf("case %s frame %0d not loaded", name, i));
      end
    end

    frame_check_enable = 1;
    $display("case %s: %0d frames, config %08h", name, frame_count, case_config[0]);
  endtask

  function automatic int expected_iterations(input int frame);
    return case_outcome[frame][15:8];
  endfunction

  function automatic int expected_outcome(input int frame);
    return case_outcome[frame][7:0];
  endfunction

  // Cycles that the case's table adds to DECODE_CYCLES in the first iteration of a frame and in
  // each later one, by the cycle model. The file holds both at 160 lanes, then both at 80.
  function automatic int iteration_stalls(input int iteration);
    return case_stalls[(LANES == 160 ? 0 : 2) + (iteration > 1 ? 1 : 0)];
  endfunction

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic power_on();
    u_clocks.assert_both();
    clear_init_start();
    pclk_cycles(8);
    monitor_enable = 1;
    model_enable = 1;
    expected_reset_n = 0;
    expected_cke = 2'b00;
    dram_control_check = 1;
    pclk_cycles(5);
    u_clocks.release_apb_reset();
    u_clocks.release_core_reset();
    pclk_cycles(4);
  endtask

  task automatic load_edge_table(input int first, input int last);
    if (first == 0) reg_write(REG_ETAB_ADDR, 32'h0);
    for (int w = first; w <= last; w++) reg_write(REG_ETAB_DATA, case_etab[w]);
  endtask

  task automatic configure_decoder();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    reg_write(REG_DEC_CFG, case_config[0]);
    reg_read(REG_DEC_CFG, value);
    if (value[15:0] !== case_config[0][15:0]) fail($sformatf("DEC_CFG reads %08h after writing %08h", value, case_config[0]));
  endtask

  task automatic dram_command(input logic [31:0] command);
    wait_status(5, 1'b0, 400, "DRAM command path idle");
    reg_write(REG_DRAM_CMD, command);
  endtask

  function automatic logic [31:0] mode_command(input int rank, input int index, input logic [17:0] value);
    logic [31:0] command;
    command = '0;
    command[28] = rank[0];
    command[26:24] = index[2:0];
    command[17:0] = value;
    return command;
  endfunction

  function automatic logic [17:0] mode_value(input int index);
    case (index)
      0:       return 18'h00A14;
      1:       return 18'h00101;
      2:       return 18'h00018;
      3:       return 18'h00000;
      4:       return 18'h00000;
      5:       return 18'h00400;
      default: return 18'h00800;
    endcase
  endfunction

  // With settle set, MR0 is written again straight after the ZQCL, so that tZQinit holds it back
  task automatic init_rank(input int rank, input bit settle = 0);
    int order [7];
    order = '{3, 6, 5, 4, 2, 1, 0};
    foreach (order[i]) dram_command(mode_command(rank, order[i], mode_value(order[i])));
    dram_command({2'b01, 1'b0, rank[0], 28'h0000400});
    if (settle) dram_command(mode_command(rank, 0, mode_value(0)));
  endtask

  task automatic dram_power_up();
    write_dram_control(32'h8);
    wait_status(6, 1'b1, 100, "dfi_init_complete");
    write_dram_control(32'h9);
    write_dram_control(32'hF);
  endtask

  task automatic start_engine();
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic stop_engine();
    reg_write(REG_CTRL, 32'h0);
    wait_status(1, 1'b1, 400, "engine idle");
  endtask

  // The edge table is loaded in the DRAM waits (tXPR, tZQinit), the first frame streams into the
  // staging meanwhile, and the next ones while rank 1 calibrates, to keep the runs short
  task automatic common_start(input bit with_dram, input bit early_stream = 1);
    power_on();
    configure_decoder();
    if (early_stream) start_stream();
    if (with_dram) begin
      dram_power_up();
      load_edge_table(0, 63);
      init_rank(0);
      load_edge_table(64, 159);
      init_rank(1);
      load_edge_table(160, 255);
      fork
        begin
          wait_status(3, 1'b1, 400, "rank 0 ready");
          wait_status(4, 1'b1, 400, "rank 1 ready");
        end
      join_none
    end else begin
      load_edge_table(0, 255);
    end
    $display("configured at %0.1f us", $realtime / 1000.0);
    start_engine();
  endtask

  // ---------------------------------------------------------------------------
  // Frame streams
  // ---------------------------------------------------------------------------
  bit stream_done;
  bit stream_started;
  bit frame_check_enable;
  int stream_generation;

  // Frame f is loaded only after every earlier frame has stopped, so ITERATIONS then holds their sum
  task automatic check_frame_iterations(input int frame, input int generation);
    longint iterations;
    longint expected;
    wait (ingest_ready === 1'b0);
    wait (ingest_ready === 1'b1);
    if (generation != stream_generation) return;
    read_counter(REG_ITERATIONS, iterations);
    if (generation != stream_generation) return;
    expected = 0;
    for (int f = 0; f < frame; f++) expected += expected_iterations(f);
    if (iterations != expected) begin
      fail($sformatf("ITERATIONS %0d when frame %0d was loaded, expected %0d", iterations, frame, expected));
    end
  endtask

  task automatic send_stream();
    bit completed;
    int generation;
    stream_done = 0;
    generation = stream_generation;
    for (int f = 0; f < frame_count; f++) begin
      u_ingest.send_frame(f, completed);
      if (u_ingest.abort_request) break;
      if (frame_check_enable && completed) begin
        fork
          automatic int frame = f;
          check_frame_iterations(frame, generation);
        join_none
      end
    end
    stream_done = 1;
  endtask

  task automatic start_stream();
    if (stream_started) return;
    stream_started = 1;
    fork
      send_stream();
    join_none
  endtask

  task automatic stop_stream();
    stream_generation++;
    u_ingest.abort_request = 1;
    wait (!u_ingest.busy);
    wait (stream_done);
    u_ingest.abort_request = 0;
  endtask

  // ---------------------------------------------------------------------------
  // DRAM image checks
  // ---------------------------------------------------------------------------
  function automatic longint target_key(input logic [63:0] target, input int word);
    int rank;
    int bank;
    int row;
    int column;
    rank = target[37:34];
    bank = target[16:13];
    row = target[33:17];
    column = target[12:3];
    return u_dram.word_key(rank, bank, row, column + word);
  endfunction

  function automatic bit frame_in_dram(input int frame);
    longint key;
    for (int w = 0; w < 256; w++) begin
      key = target_key(case_target[frame], w);
      if (!u_dram.memory.exists(key)) return 0;
      if (u_dram.memory[key] !== case_image[frame * 256 + w]) return 0;
      if (u_dram.corrupt.exists(key)) return 0;
    end
    return 1;
  endfunction

  function automatic bit all_images_in_dram();
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) == OUTCOME_WRITTEN && !frame_in_dram(f)) return 0;
    end
    return 1;
  endfunction

  function automatic int expected_log_entries();
    int count;
    count = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) != OUTCOME_WRITTEN) count++;
    end
    return count;
  endfunction

  function automatic int expected_written_frames();
    int count;
    count = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) == OUTCOME_WRITTEN) count++;
    end
    return count;
  endfunction

  task automatic check_dram_images();
    bit allowed [longint];
    longint key;
    int mismatches;
    int strays;
    mismatches = 0;
    strays = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) != OUTCOME_WRITTEN) continue;
      for (int w = 0; w < 256; w++) begin
        key = target_key(case_target[f], w);
        allowed[key] = 1;
        if (!u_dram.memory.exists(key) || u_dram.corrupt.exists(key)) begin
          mismatches++;
          if (mismatches <= 4) fail($sformatf("frame %0d image word %0d not written", f, w));
        end else if (u_dram.memory[key] !== case_image[f * 256 + w]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("frame %0d image word %0d is %016h, expected %016h", f, w, u_dram.memory[key], case_image[f * 256 + w]));
          end
        end
      end
    end

    if (u_dram.memory.first(key)) begin
      do begin
        if (!allowed.exists(key)) begin
          strays++;
          if (strays <= 4) fail($sformatf("DRAM word %08h written outside every expected image", key));
        end
      end while (u_dram.memory.next(key) != 0);
    end
    if (mismatches > 0 || strays > 0) begin
      fail($sformatf("%0d image words wrong or missing, %0d written elsewhere", mismatches, strays));
    end
    $display("DRAM holds %0d words, %0d images expected", u_dram.memory.num(), expected_written_frames());
  endtask

  // ---------------------------------------------------------------------------
  // Scrub log checks
  // ---------------------------------------------------------------------------
  // Entries leave the log in the order of their frames
  task automatic check_log(input int kept, input int lost);
    logic [31:0] status;
    logic [31:0] entry;
    int expected_frames [$];
    int popped;
    reg_read(REG_LOG_STATUS, status);
    if (status[3:0] != kept) fail($sformatf("log holds %0d entries, expected %0d", status[3:0], kept));
    if (status[8] != (lost > 0)) fail($sformatf("log overflow bit %0d with %0d entries lost", status[8], lost));
    if (status[31:16] != lost) fail($sformatf("log lost count %0d, expected %0d", status[31:16], lost));

    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) != OUTCOME_WRITTEN) expected_frames.push_back(f);
    end
    popped = 0;
    reg_read(REG_LOG_DATA, entry);
    while (entry[31] && popped < 16) begin
      if (popped >= expected_frames.size()) begin
        fail($sformatf("unexpected log entry: sequence %0d code %0d", entry[15:0], entry[18:16]));
      end else if (entry[15:0] != case_outcome[expected_frames[popped]][31:16]
                   || entry[18:16] != expected_outcome(expected_frames[popped])) begin
        fail($sformatf("log entry %0d: sequence %0d code %0d, expected sequence %0d code %0d", popped, entry[15:0],
                       entry[18:16], case_outcome[expected_frames[popped]][31:16], expected_outcome(expected_frames[popped])));
      end
      popped++;
      reg_read(REG_LOG_DATA, entry);
    end
    if (popped != kept) fail($sformatf("popped %0d log entries, expected %0d", popped, kept));

    reg_read(REG_LOG_STATUS, status);
    if (status[3:0] != 0) fail("log not empty after popping every entry");
    if (lost > 0) begin
      reg_write(REG_LOG_STATUS, 32'h100);
      reg_read(REG_LOG_STATUS, status);
      if (status[8] || status[31:16] != 0) fail($sformatf("overflow and lost count not cleared: %08h", status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Completion and common checks
  // ---------------------------------------------------------------------------
  task automatic wait_for_results(input int limit_us);
    logic [31:0] status;
    int needed;
    realtime deadline;
    needed = expected_log_entries();
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_LOG_STATUS, status);
      if (all_images_in_dram() && (status[3:0] + status[31:16]) >= needed) break;
      if ($realtime > deadline) begin
        fail($sformatf("results not complete after %0d us: log %08h, %0d of %0d images", limit_us, status,
                       count_images(), expected_written_frames()));
        break;
      end
      pclk_cycles(40);
    end
    clk_cycles(200);
  endtask

  function automatic int count_images();
    int count;
    count = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) == OUTCOME_WRITTEN && frame_in_dram(f)) count++;
    end
    return count;
  endfunction

  task automatic wait_decoder_settled(output longint iterations);
    wait_status(1, 1'b1, 400, "engine idle");
    read_counter(REG_ITERATIONS, iterations);
  endtask

  task automatic check_counters();
    longint value;
    longint iterations;
    int expected;
    int slack;
    wait_decoder_settled(iterations);
    expected = 0;
    for (int f = 0; f < frame_count; f++) expected += expected_iterations(f);
    if (iterations != expected) fail($sformatf("ITERATIONS %0d, expected %0d", iterations, expected));

    // Phase 2 of layer 0 is held until the decision on the iteration before, so a later iteration
    // takes its phase-2 edges and 9 cycles to its own decision. The first waits for layer 0 to
    // reach the port instead (32 phase-1 edges and 5 cycles). A table with column reuse adds the
    // cycle model's stalls. Either counting point may fall a cycle off, so each decoded frame may
    // lie two cycles either side.
    read_counter(REG_DECODE_CYCLES, value);
    expected = 0;
    slack = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_iterations(f) > 0) begin
        expected += FIRST_ITERATION_CYCLES + iteration_stalls(1)
                    + (expected_iterations(f) - 1) * (NEXT_ITERATION_CYCLES + iteration_stalls(2));
        slack += DECODE_COUNT_SLACK;
      end
    end
    $display("DECODE_CYCLES %0d, expected %0d within %0d", value, expected, slack);
    if (value < expected - slack || value > expected + slack) begin
      fail($sformatf("DECODE_CYCLES %0d, expected %0d within %0d", value, expected, slack));
    end

    read_counter(REG_FRAMES_IN, value);
    if (value != frame_count) fail($sformatf("FRAMES_IN %0d, expected %0d", value, frame_count));
    read_counter(REG_FRAMES_WRITTEN, value);
    if (value != expected_written_frames()) fail($sformatf("FRAMES_WRITTEN %0d, expected %0d", value, expected_written_frames()));
    if (u_dram.wr_count != 32 * expected_written_frames()) begin
      fail($sformatf("%0d WR commands for %0d frames", u_dram.wr_count, expected_written_frames()));
    end
    expected = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (expected_outcome(f) == OUTCOME_FAILED) expected++;
    end
    read_counter(REG_FRAMES_FAILED, value);
    if (value != expected) fail($sformatf("FRAMES_FAILED %0d, expected %0d", value, expected));
  endtask

  task automatic stream_and_check(input int limit_us);
    start_stream();
    wait_for_results(limit_us);
    check_counters();
    check_log(expected_log_entries() > 8 ? 8 : expected_log_entries(),
              expected_log_entries() > 8 ? expected_log_entries() - 8 : 0);
    check_dram_images();
  endtask

  // One more frame of the case after a reset, which must be decoded and written in full
  task automatic rewrite_frame(input int frame, input string after);
    bit completed;
    int writes;
    realtime deadline;
    writes = u_dram.wr_count;
    u_ingest.send_frame(frame, completed);
    deadline = $realtime + 20000.0;
    while (u_dram.wr_count < writes + 32 && $realtime < deadline) pclk_cycles(20);
    if (u_dram.wr_count < writes + 32) begin
      fail($sformatf("frame %0d not written within 20 us after %s (%0d of 32 WR)", frame, after, u_dram.wr_count - writes));
    end
    clk_cycles(200);
    check_dram_images();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint written;
    longint cycles_first;
    longint cycles_last;
    longint iterations;
    longint decode_cycles;
    logic [31:0] swap;
    real period_ns;
    real restore_mb_s;
    real iteration_cycles;

    u_column_latency.start();
    load_case("workload");
    common_start(1);
    start_stream();

    // Window from the first written frame to the last, whole frames only
    written = 0;
    while (written < 1) read_counter(REG_FRAMES_WRITTEN, written);
    read_counter(REG_CYCLES, cycles_first);
    while (written < frame_count) read_counter(REG_FRAMES_WRITTEN, written);
    read_counter(REG_CYCLES, cycles_last);
    reg_read(REG_SWAP_LAST, swap);

    wait_for_results(60);
    wait_decoder_settled(iterations);
    read_counter(REG_DECODE_CYCLES, decode_cycles);

    period_ns = u_clocks.clk_period_ns;
    restore_mb_s = (frame_count - 1) * 2048.0 * 1000.0 / ((cycles_last - cycles_first) * period_ns);
    iteration_cycles = (iterations > 0) ? real'(decode_cycles) / real'(iterations) : 1.0e9;
    $display("FIGURE restore_mb_s %0.1f", restore_mb_s);
    $display("FIGURE iteration_cycles %0.1f", iteration_cycles);
    $display("FIGURE swap_cycles %0d", swap[15:0]);
    if (restore_mb_s < RATE_LIMIT_MB_S) begin
      fail($sformatf("restore rate %0.1f MB/s below %0.0f at %0d lanes", restore_mb_s, RATE_LIMIT_MB_S, LANES));
    end
    if (iteration_cycles > ITERATION_LIMIT) begin
      fail($sformatf("iteration of %0.1f cycles above %0.0f at %0d lanes", iteration_cycles, ITERATION_LIMIT, LANES));
    end
    if (swap[15:0] == 0 || swap[15:0] > SWAP_LIMIT) fail($sformatf("frame swap of %0d cycles", swap[15:0]));

    check_counters();
    check_log(0, 0);
    check_dram_images();
    check_register_defaults();
  endtask

  // Frame-written interrupt, unmapped addresses and reset values
  task automatic check_register_defaults();
    logic [31:0] value;
    int status;
    reg_read(REG_IRQ_STATUS, value);
    if (value[2:0] != 3'b100) fail($sformatf("IRQ_STATUS %08h after frames were written", value));
    if (apb_irq !== 1'b0) fail("apb_irq high with no source enabled");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    pclk_cycles(2);
    if (apb_irq !== 1'b1) fail("apb_irq low with the frame-written source enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_read(REG_IRQ_STATUS, value);
    if (value[2]) fail("frame-written status not cleared by writing one");
    pclk_cycles(2);
    if (apb_irq !== 1'b0) fail("apb_irq high after its source was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // LANES gives the configuration's lane count and refuses writes
    reg_read(REG_LANES, value);
    if (value !== 32'(LANES)) fail($sformatf("LANES reads %0d at %0d lanes", value, LANES));
    u_apb.write(REG_LANES, 32'(240 - LANES), status);
    if (status != SLVERR) fail($sformatf("write to LANES ended with status %0d", status));
    reg_read(REG_LANES, value);
    if (value !== 32'(LANES)) fail($sformatf("LANES reads %0d after a refused write", value));

    u_apb.read(12'h09C, value, status);
    if (status != SLVERR) fail($sformatf("read of the first address after LANES ended with status %0d", status));
    u_apb.read(12'h0FC, value, status);
    if (status != SLVERR) fail($sformatf("read of an unmapped address ended with status %0d", status));
    u_apb.write(12'h03C, 32'h1, status);
    if (status != SLVERR) fail($sformatf("write to an unmapped address ended with status %0d", status));
    reg_read(REG_ROW_COUNT, value);
    if (value[17:0] != 18'd65536) fail($sformatf("ROW_COUNT %08h", value));
    reg_read(REG_WRLAT, value);
    if (value[4:0] != 5'd9) fail($sformatf("WRLAT %08h", value));
    reg_read(REG_TIMING0, value);
    if (value != TIMING0_DEFAULT) fail($sformatf("TIMING0 %08h", value));
    reg_read(REG_STATUS, value);
    if (value[6:0] != 7'b1011010) fail($sformatf("STATUS %08h with the engine running and both ranks ready", value));
  endtask

  task automatic run_converge();
    load_case("converge");
    common_start(1);
    stream_and_check(60);
  endtask

  task automatic run_fail_limit();
    logic [31:0] value;
    load_case("fail_limit");
    common_start(1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    start_stream();
    wait_for_results(120);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[0] || apb_irq !== 1'b1) fail($sformatf("IRQ_STATUS %08h apb_irq %b with an entry in the log", value, apb_irq));
    check_counters();
    check_log(expected_log_entries(), 0);
    check_dram_images();
    reg_write(REG_IRQ_STATUS, 32'h1);
    pclk_cycles(2);
    if (apb_irq !== 1'b0) fail("apb_irq still high with the log empty");
    failure_among_length_errors();
  endtask

  // The one-beat frames start LENGTH_ERROR_LEAD clk cycles before the cycle model's end of the first
  // iteration, counted from the rise of ingest_ready at the end of the failing frame's load. The lead
  // was measured on both tops, where the failure is logged 4 cycles before that count and a length
  // error 2 cycles after its beat, so the errors fall from 2 cycles before the failure to 3 after it.
  // The run fails if they stop surrounding it.
  localparam int LENGTH_ERRORS     = 6;
  localparam int LENGTH_ERROR_LEAD = 8;

  // A decode failure at iter_limit 1 among length errors in the cycles around it, fewer events than
  // the core-domain queue holds, so every one must reach the log
  task automatic failure_among_length_errors();
    logic [31:0] value;
    logic [31:0] config_value;
    longint failed_sequence;
    bit completed;
    bit length_logged [LENGTH_ERRORS];
    int failure_position;
    int last_length;
    int offset;
    int popped;
    int waited;
    stop_engine();
    config_value = case_config[0];
    config_value[11:8] = 4'd1;
    idle_write(REG_DEC_CFG, config_value);
    read_counter(REG_FRAMES_IN, failed_sequence);
    start_engine();
    u_ingest.send_frame(0, completed);
    wait (ingest_ready === 1'b0);
    wait (ingest_ready === 1'b1);
    clk_cycles(FIRST_ITERATION_CYCLES + iteration_stalls(1) - LENGTH_ERROR_LEAD);
    u_ingest.send_one_beat_frames(LENGTH_ERRORS);

    waited = 0;
    do begin
      pclk_cycles(10);
      reg_read(REG_LOG_STATUS, value);
      waited++;
    end while (value[3:0] + value[31:16] < LENGTH_ERRORS + 1 && waited < 20);
    if (value[3:0] != LENGTH_ERRORS + 1 || value[8] || value[31:16] != 0) begin
      fail($sformatf("LOG_STATUS %08h after a decode failure among %0d length errors", value, LENGTH_ERRORS));
    end

    // Length errors leave in frame order, and the failure among them
    failure_position = -1;
    last_length = 0;
    popped = 0;
    foreach (length_logged[i]) length_logged[i] = 0;
    reg_read(REG_LOG_DATA, value);
    while (value[31] && popped < 16) begin
      offset = int'(value[15:0] - failed_sequence[15:0]);
      if (value[18:16] == OUTCOME_FAILED && offset == 0 && failure_position < 0) begin
        failure_position = popped;
      end else if (value[18:16] == OUTCOME_LENGTH && offset > last_length && offset <= LENGTH_ERRORS) begin
        length_logged[offset - 1] = 1;
        last_length = offset;
      end else begin
        fail($sformatf("log entry %0d reads %08h after a decode failure of sequence %0d among length errors", popped,
                       value, failed_sequence[15:0]));
      end
      popped++;
      reg_read(REG_LOG_DATA, value);
    end
    if (failure_position < 0) fail("decode failure among length errors not logged");
    foreach (length_logged[i]) begin
      if (!length_logged[i]) fail($sformatf("length error of sequence %0d not logged", failed_sequence[15:0] + i + 1));
    end
    if (failure_position == 0 || failure_position == LENGTH_ERRORS) begin
      fail($sformatf("decode failure logged at position %0d, so the length errors did not surround it", failure_position));
    end
  endtask

  task automatic run_bad_target();
    load_case("bad_target");
    common_start(1);
    stream_and_check(60);
  endtask

  // Nine of the ten frames overflow the eight-entry log by one, which keeps the run short
  task automatic run_log_full();
    load_case("log_full");
    frame_count = 9;
    common_start(1);
    stream_and_check(80);
    length_error_burst();
    foreach (BAD_TARGET_GAPS[i]) bad_target_at_last_place(BAD_TARGET_GAPS[i]);
  endtask

  // Ten length errors in ten cycles meet one entry in transfer and eight places in the core-domain
  // queue, so the queue's last place must take the ninth and only the tenth is lost. The log is read
  // while they arrive, so that none is lost there (interface specification, section 7).
  localparam int BURST_ERRORS = 10;

  task automatic length_error_burst();
    logic [31:0] value;
    logic [31:0] status;
    int popped;
    int reads;
    int last_sequence;
    fork
      u_ingest.send_one_beat_frames(BURST_ERRORS);
    join_none
    popped = 0;
    reads = 0;
    last_sequence = -1;
    status = '0;
    while (popped + status[31:16] < BURST_ERRORS && reads < 400) begin
      reg_read(REG_LOG_DATA, value);
      reads++;
      if (value[31]) begin
        if (value[18:16] != OUTCOME_LENGTH || (last_sequence >= 0 && value[15:0] != 16'(last_sequence + 1))) begin
          fail($sformatf("burst log entry %0d reads %08h after sequence %0d", popped, value, last_sequence));
        end
        last_sequence = value[15:0];
        popped++;
      end
      reg_read(REG_LOG_STATUS, status);
    end
    if (popped != BURST_ERRORS - 1 || status[31:16] != 1) begin
      fail($sformatf("%0d of %0d length errors in a burst logged and %0d lost, expected %0d and 1", popped,
                     BURST_ERRORS, status[31:16], BURST_ERRORS - 1));
    end
    reg_write(REG_LOG_STATUS, 32'h100);
  endtask

  // A bad target meets the core-domain queue with one free place. Eight length errors in eight cycles
  // leave seven entries waiting and one in transfer, the bad target follows alone after a set gap, and
  // one more length error follows it. The bad target must take the last place and be logged after the
  // eight, and the last error must be lost (interface specification, section 7). Each gap takes a
  // frame of its own.
  //
  // A one-beat frame started BAD_TARGET_LEAD clk cycles after the cycle model's end of the first
  // iteration, counted from the rise of ingest_ready at the end of the load, is logged in the same
  // cycle as the bad target. This was measured on both tops from the order of the log. With gaps of 1
  // to 39 cycles a length error one cycle after the bad target was lost every time, up to 47 cycles
  // after the first error of the burst.
  localparam int BAD_TARGET_LEAD     = 145;
  localparam int BAD_TARGET_FRAME    = 9;
  localparam int QUEUE_FILL          = 8;
  localparam int TRAILING_GAP        = 2;
  localparam int BAD_TARGET_GAPS [2] = '{1, 24};

  task automatic bad_target_at_last_place(input int gap);
    logic [31:0] value;
    logic [31:0] status;
    longint bad_sequence;
    bit completed;
    int popped;
    int reads;
    int offset;
    int expected_code;
    int expected_offset;
    read_counter(REG_FRAMES_IN, bad_sequence);
    u_ingest.send_frame(BAD_TARGET_FRAME, completed);
    wait (ingest_ready === 1'b0);
    wait (ingest_ready === 1'b1);
    clk_cycles(FIRST_ITERATION_CYCLES + iteration_stalls(1) + BAD_TARGET_LEAD - gap - (QUEUE_FILL - 1));
    fork
      begin
        u_ingest.send_one_beat_frames(QUEUE_FILL);
        clk_cycles(gap + TRAILING_GAP - 1);
        u_ingest.send_one_beat_frames(1);
      end
    join_none

    // Length errors in frame order, then the bad target
    popped = 0;
    reads = 0;
    status = '0;
    while (popped + status[31:16] < QUEUE_FILL + 2 && reads < 400) begin
      reg_read(REG_LOG_DATA, value);
      reads++;
      if (value[31]) begin
        offset = int'(value[15:0] - bad_sequence[15:0]);
        expected_code = (popped < QUEUE_FILL) ? OUTCOME_LENGTH : OUTCOME_BAD_TARGET;
        expected_offset = (popped < QUEUE_FILL) ? popped + 1 : 0;
        if (value[18:16] != expected_code || offset != expected_offset) begin
          fail($sformatf("log entry %0d reads code %0d sequence %0d, expected code %0d sequence %0d (bad target %0d cycles after the burst)",
                         popped, value[18:16], value[15:0], expected_code, bad_sequence[15:0] + expected_offset, gap));
        end
        popped++;
      end
      reg_read(REG_LOG_STATUS, status);
    end
    if (popped != QUEUE_FILL + 1 || status[31:16] != 1 || !status[8]) begin
      fail($sformatf("%0d logged and %0d lost with a bad target %0d cycles after %0d length errors, expected %0d and 1",
                     popped, status[31:16], gap, QUEUE_FILL, QUEUE_FILL + 1));
    end
    wait (!u_ingest.busy);
    reg_write(REG_LOG_STATUS, 32'h100);
  endtask

  task automatic run_wrong_length();
    load_case("wrong_length");
    frame_check_enable = 0;
    common_start(1, 0);
    reg_write(REG_CTRL, 32'h0);
    u_ingest.gap_percent = 20;
    start_stream();

    // Hold the engine so that the staging fills and ingest_ready drops
    clk_cycles(2200);
    start_engine();
    wait_for_results(80);
    if (u_ingest.stall_cycles == 0) fail("ingest never saw back-pressure");
    check_counters();
    check_log(expected_log_entries(), 0);
    check_dram_images();
  endtask

  // A core reset alone, asserted at any point of the clock after the trigger
  task automatic core_reset_pulse(input string where, input bit cut_access);
    logic [31:0] value;
    logic [31:0] cut_value;
    int status;
    int cut_status;
    logic reset_n_before;
    logic [1:0] cke_before;
    reset_n_before = dfi_reset_n;
    cke_before = dfi_cke;

    // A counter read in its access phase when the reset asserts must end with an error
    cut_status = -1;
    if (cut_access) begin
      fork
        u_apb.read(REG_CYCLES, cut_value, cut_status);
      join_none
      wait (u_apb.in_access_phase);
    end
    u_clocks.assert_core_reset();
    u_dram.core_reset_cut(CORE_RESET_LATENCY);
    stream_generation++;
    u_ingest.abort_request = 1;
    $display("core reset %s at %0t", where, $realtime);

    if (cut_access) begin
      wait (!u_apb.in_access);
      if (cut_status != SLVERR) fail($sformatf("access cut by a core reset ended with status %0d", cut_status));
    end

    // Core registers answer with an error and no effect while the core is in reset
    pclk_cycles(5);
    u_apb.write(REG_DRAM_CMD, mode_command(0, 6, mode_value(6)), status);
    if (status != SLVERR) fail($sformatf("DRAM_CMD during core reset ended with status %0d", status));
    reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS does not show the core in reset");
    clk_cycles(60);
    wait (!u_ingest.busy);
    wait (stream_done);
    u_ingest.abort_request = 0;

    u_clocks.release_core_reset();
    u_dram.expect_recovery();
    fork
      begin
        u_apb.read(REG_ITERATIONS, value, status);
        if (status == OKAY && value != 0) fail($sformatf("ITERATIONS %0d right after a core reset", value));
        if (status == ABORTED) fail("APB read after the core reset aborted");
      end
      send_stream();
    join_none
    if (dfi_reset_n !== reset_n_before || dfi_cke !== cke_before) fail("DRAM reset or CKE changed by a core reset");
    pclk_cycles(20);
    reg_read(REG_STATUS, value);
    if (!value[2]) fail("restore_aborted not set after a core reset");
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if (value[2]) fail("restore_aborted not cleared by writing one");
  endtask

  // A core reset of exactly three clk cycles with the engine idle, at a given time after a pclk edge.
  // The synchronized reset may be too short for STATUS[0] to show it, but restore_aborted must.
  task automatic short_core_reset(input real offset_ns, input bit counters);
    logic [31:0] value;
    longint count;
    realtime released;
    @(posedge pclk);
    #(offset_ns);
    u_dram.core_reset_cut(CORE_RESET_LATENCY);
    u_dram.expect_recovery();
    u_clocks.pulse_core_reset(3 * u_clocks.clk_period_ns);
    released = $realtime;
    $display("core reset of three clk cycles %0.2f ns after a pclk edge at %0t", offset_ns, $realtime);

    pclk_cycles(20);
    reg_read(REG_STATUS, value);
    if (!value[2]) fail($sformatf("restore_aborted not set after a core reset of three clk cycles %0.2f ns after a pclk edge", offset_ns));
    if (value[0]) fail("STATUS shows the core in reset 20 pclk cycles after a core reset of three clk cycles");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[1]) fail($sformatf("IRQ_STATUS[1] not set after a core reset of three clk cycles %0.2f ns after a pclk edge", offset_ns));

    // The counters start again from 0, and CYCLES counts only since the release
    if (counters) begin
      read_counter(REG_FRAMES_IN, count);
      if (count != 0) fail($sformatf("FRAMES_IN %0d after a core reset of three clk cycles", count));
      read_counter(REG_FRAMES_WRITTEN, count);
      if (count != 0) fail($sformatf("FRAMES_WRITTEN %0d after a core reset of three clk cycles", count));
      read_counter(REG_FRAMES_FAILED, count);
      if (count != 0) fail($sformatf("FRAMES_FAILED %0d after a core reset of three clk cycles", count));
      read_counter(REG_ITERATIONS, count);
      if (count != 0) fail($sformatf("ITERATIONS %0d after a core reset of three clk cycles", count));
      read_counter(REG_DECODE_CYCLES, count);
      if (count != 0) fail($sformatf("DECODE_CYCLES %0d after a core reset of three clk cycles", count));
      reg_read(REG_SWAP_LAST, value);
      if (value[15:0] != 0) fail($sformatf("SWAP_LAST %0d after a core reset of three clk cycles", value[15:0]));
      read_counter(REG_CYCLES, count);
      if (count > ($realtime - released) / u_clocks.clk_period_ns) begin
        fail($sformatf("CYCLES %0d, more than the %0.0f clk cycles since a core reset of three clk cycles", count,
                       ($realtime - released) / u_clocks.clk_period_ns));
      end
    end

    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if (value[2]) fail("restore_aborted not cleared by writing one");
  endtask

  // A core reset that starts lead_cycles into an APB reset, at phase_ns after a pclk edge. The two
  // overlap for at most one pclk cycle, far short of a power-on, so the DRAM control state stays.
  task automatic reset_overlap(input int lead_cycles, input real phase_ns, input int core_cycles, input int tail_cycles);
    logic [31:0] value;
    @(posedge pclk);
    u_clocks.assert_apb_reset();
    pclk_cycles(lead_cycles);
    #(phase_ns);
    u_dram.core_reset_cut(CORE_RESET_LATENCY);
    u_dram.expect_recovery();
    stream_generation++;
    u_clocks.pulse_core_reset(core_cycles * u_clocks.clk_period_ns);
    pclk_cycles(tail_cycles);
    u_clocks.release_apb_reset();
    $display("core reset of %0d clk cycles inside an APB reset, %0.1f ns after a pclk edge, at %0t", core_cycles,
             phase_ns, $realtime);

    reg_read(REG_DRAM_CTRL, value);
    if (value[3:0] != 4'hF) fail($sformatf("DRAM_CTRL %08h after a core reset of %0d clk cycles inside an APB reset", value, core_cycles));
    reg_read(REG_STATUS, value);
    if (value[4:3] != 2'b11 || !value[6]) begin
      fail($sformatf("STATUS %08h after a core reset of %0d clk cycles inside an APB reset", value, core_cycles));
    end
  endtask

  task automatic run_core_reset();
    int sent;
    longint iterations;
    longint expected;
    load_case("resets");
    frame_check_enable = 0;
    common_start(1);

    start_stream();

    @(u_dram.write_issued);
    clk_cycles(2);
    core_reset_pulse("two cycles after a WR", 0);

    // The recovery refresh that follows is cut by the second reset
    @(u_dram.refresh_issued);
    core_reset_pulse("during a refresh", 1);

    // The third lands in the second iteration of the first frame, and every frame after it must decode as before
    sent = u_ingest.frames_sent;
    wait (u_ingest.frames_sent > sent);
    wait (ingest_ready === 1'b0);
    wait (ingest_ready === 1'b1);
    clk_cycles(700);
    frame_check_enable = 1;
    core_reset_pulse("in the second iteration of a frame", 0);

    wait_for_results(120);
    wait_decoder_settled(iterations);
    expected = 0;
    for (int f = 0; f < frame_count; f++) expected += expected_iterations(f);
    if (iterations != expected) fail($sformatf("ITERATIONS %0d after the last core reset, expected %0d", iterations, expected));
    check_dram_images();
    check_log(0, 0);

    // Core resets of three clk cycles at five points of one pclk period, the first with the counters
    read_counter(REG_FRAMES_IN, expected);
    if (expected != frame_count) fail($sformatf("FRAMES_IN %0d before the short core resets, expected %0d", expected, frame_count));
    for (int point = 0; point < 5; point++) begin
      short_core_reset(u_clocks.pclk_period_ns * (point + 0.2) / 5.0, point == 0);
    end

    // Core resets inside APB resets leave dfi_reset_n and CKE alone, which the pin monitor checks
    // every cycle, and the core recovers as after a core reset alone
    reset_overlap(1, 4.3, 3, 3);
    reset_overlap(2, 1.1, 12, 3);
    reset_overlap(2, 6.2, 6, 3);
    reset_overlap(1, 8.9, 9, 2);
    idle_write(REG_DEC_CFG, case_config[0]);
    start_engine();
    rewrite_frame(0, "core resets inside APB resets");
  endtask

  // Both resets together are a power-on once pclk has seen them at three successive edges. Within
  // five pclk and four clk cycles it lowers dfi_reset_n, CKE and dfi_init_start and clears DRAM_CTRL
  // and the rank flags.
  task automatic power_on_reset();
    logic [31:0] value;
    dram_control_check = 0;
    u_clocks.assert_both();
    pclk_cycles(POWER_ON_PCLK_CYCLES);
    clk_cycles(4);
    if (dfi_reset_n !== 1'b0 || dfi_cke !== 2'b00 || dfi_init_start !== 1'b0) begin
      fail($sformatf("dfi_reset_n %b dfi_cke %b dfi_init_start %b %0d pclk and 4 clk cycles into a power-on reset",
                     dfi_reset_n, dfi_cke, dfi_init_start, POWER_ON_PCLK_CYCLES));
    end
    clear_init_start();
    pclk_cycles(4);
    expected_reset_n = 0;
    expected_cke = 2'b00;
    dram_control_check = 1;
    u_clocks.release_apb_reset();
    u_clocks.release_core_reset();
    pclk_cycles(8);
    reg_read(REG_DRAM_CTRL, value);
    if (value[3:0] != 4'h0) fail($sformatf("DRAM_CTRL %08h after a power-on reset", value));
    reg_read(REG_STATUS, value);
    if (value[4:3] != 2'b00) fail($sformatf("STATUS %08h keeps a rank ready after a power-on reset", value));
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    int status;
    int cut_status;
    int refresh_before [2];
    int mrs_before;
    int other_rank_before;
    logic [31:0] command;

    // A configuration other than the default shows whether the frame in flight keeps its own
    load_case("workload");
    frame_count = 2;
    common_start(1, 0);
    stop_engine();
    idle_write(REG_TIMING3, {4'h0, 12'd420, 16'd2000});
    start_engine();
    start_stream();
    clk_cycles(3000);

    // APB reset in the access phase of a DRAM command write, which the master holds through the reset
    mrs_before = u_dram.mrs_count[0];
    other_rank_before = u_dram.mrs_count[1];
    command = mode_command(0, 6, mode_value(6));
    u_apb.hold_in_reset = 1;
    fork
      u_apb.write(REG_DRAM_CMD, command, cut_status);
    join_none
    wait (u_apb.in_access_phase);
    refresh_before[0] = u_dram.ref_count[0];
    refresh_before[1] = u_dram.ref_count[1];
    u_clocks.assert_apb_reset();

    // The APB reset keeps tREFI, so both ranks are refreshed within one short interval
    for (int waited = 0; waited < 10600; waited += 100) begin
      if (u_dram.ref_count[0] != refresh_before[0] && u_dram.ref_count[1] != refresh_before[1]) break;
      clk_cycles(100);
    end
    if (u_dram.ref_count[0] == refresh_before[0] || u_dram.ref_count[1] == refresh_before[1]) begin
      fail("refresh stopped during an APB reset");
    end

    // The held access ends after the reset with an error, and the first access that starts after it
    // completes normally
    u_clocks.release_apb_reset();
    wait (!u_apb.in_access);
    u_apb.hold_in_reset = 0;
    if (cut_status == OKAY) fail("access cut by the APB reset completed without an error");
    else if (cut_status != SLVERR) fail($sformatf("access held through the APB reset ended with status %0d", cut_status));
    u_apb.write(REG_IRQ_ENABLE, 32'h4, status);
    if (status != OKAY) fail($sformatf("first write after the APB reset ended with status %0d", status));
    reg_read(REG_IRQ_ENABLE, value);
    if (value[2:0] != 3'b100) fail($sformatf("IRQ_ENABLE reads %08h after the first write after the APB reset", value));
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h after the APB reset", value));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    if (u_dram.mrs_count[0] - mrs_before > 1) fail("DRAM command repeated across the APB reset");
    if (u_dram.mrs_count[0] != mrs_before && (u_dram.last_mrs_index != 6 || u_dram.last_mrs_value != command[16:0])) begin
      fail("DRAM command changed by the APB reset");
    end
    if (u_dram.mrs_count[1] != other_rank_before) fail("DRAM command of rank 0 reached rank 1 across the APB reset");

    reg_read(REG_DRAM_CTRL, value);
    if (value[2:0] != 3'b111) fail($sformatf("DRAM_CTRL %08h after an APB reset alone", value));
    reg_read(REG_STATUS, value);
    if (!value[3] || !value[4]) fail("rank ready flags lost in an APB reset alone");
    reg_read(REG_DEC_CFG, value);
    if (value[15:0] != DEC_CFG_DEFAULT[15:0]) fail($sformatf("DEC_CFG %08h after an APB reset", value));

    // The APB reset cleared run, so the engine stops after its frame and takes the configuration again
    wait_status(1, 1'b1, 2000, "engine idle after the APB reset");
    idle_write(REG_DEC_CFG, case_config[0]);
    start_engine();

    wait_for_results(120);
    check_counters();
    check_log(0, 0);
    check_dram_images();

    // Edge-table write held through an APB reset, with the word's own value at address 5. Word 4 is
    // written first, with retries, so that a refusal while the core has not yet seen run clear
    // cannot pass for the reset's error.
    stop_engine();
    reg_write(REG_ETAB_ADDR, 32'd4);
    idle_write(REG_ETAB_DATA, case_etab[4]);
    reg_write(REG_ETAB_ADDR, 32'd5);
    held_through_apb_reset(1, REG_ETAB_DATA, case_etab[5], value, status);
    if (status != SLVERR) fail($sformatf("edge-table write held through an APB reset ended with status %0d", status));
    reg_read(REG_ETAB_ADDR, value);
    if (value[7:0] != 8'd0) fail($sformatf("ETAB_ADDR reads %0d after an APB reset cut an edge-table write", value[7:0]));

    // Counter read held the same way
    held_through_apb_reset(0, REG_CYCLES, 32'h0, value, status);
    if (status != SLVERR) fail($sformatf("CYCLES read held through an APB reset ended with status %0d", status));

    // Word 5 written again with its own value or not at all leaves the table whole
    idle_write(REG_DEC_CFG, case_config[0]);
    start_engine();
    rewrite_frame(0, "an edge-table write cut by an APB reset");
    check_log(0, 0);

    // Power-on resets with both ranks up, in both release orders and at three phases of the falls.
    // Three frames precede the first and one each of the others. The count is kept odd, because
    // a frame-written toggle that the reset leaves behind cancels out after an even number.
    power_on_after_frame(7, 8.6, 0, 12.0);
    frame_after_power_on();
    power_on_after_frame(-19, 2.3, 1, 21.0);
    frame_after_power_on();
    power_on_after_frame(3, 5.4, 1, 4.0);
  endtask

  // The master keeps the access on the bus, and presetn falls in the second cycle of its access
  // phase, while a core-domain register has not answered yet
  task automatic held_through_apb_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                        output logic [31:0] rdata, output int status);
    int low_cycles;
    u_apb.hold_in_reset = 1;
    fork
      u_apb.transfer(write, address, wdata, rdata, status);
    join_none
    wait (u_apb.in_access_phase);
    @(posedge pclk);
    #(0.1);
    if (!u_apb.in_access) fail($sformatf("access to %03h answered in its first access cycle, before the reset", address));
    u_clocks.assert_apb_reset();
    low_cycles = 4 + $urandom % 2;
    pclk_cycles(low_cycles);
    u_clocks.release_apb_reset();
    wait (!u_apb.in_access);
    u_apb.hold_in_reset = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Power-on reset after a written frame
  // ---------------------------------------------------------------------------
  localparam real POWER_ON_RELEASE_NS = 0.7;
  localparam int  IRQ_QUIET_CYCLES    = 10;

  // Both ranks are ready and a frame has been written since the last power-on. The resets fall
  // core_lead clk cycles apart, rst_n first when it is positive, and the second one fall_phase_ns
  // after a pclk edge. Both rise just after the fourth pclk edge that follows, release_gap_ns apart.
  task automatic power_on_after_frame(input int core_lead, input real fall_phase_ns, input bit core_first,
                                      input real release_gap_ns);
    logic [31:0] status_value;
    logic [31:0] irq_value;
    logic [31:0] dram_value;
    logic [31:0] value;
    int status;
    real lead_ns;
    string fell_first;
    string rose_first;
    string where;
    fell_first = "rst_n";
    if (core_lead < 0) fell_first = "presetn";
    rose_first = "presetn";
    if (core_first) rose_first = "rst_n";
    where = $sformatf("a power-on reset (%s fell %0d clk cycles first, %s rose first)", fell_first,
                      core_lead < 0 ? -core_lead : core_lead, rose_first);

    // Frame-written flag cleared, ranks ready
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS %08h before %s", value, where));
    reg_read(REG_STATUS, value);
    if (value[4:3] != 2'b11) fail($sformatf("STATUS %08h before %s", value, where));

    // Both resets low
    dram_control_check = 0;
    lead_ns = core_lead * u_clocks.clk_period_ns;
    @(posedge pclk);
    #(2.0 * u_clocks.pclk_period_ns + fall_phase_ns - (lead_ns < 0.0 ? -lead_ns : lead_ns));
    u_clocks.assert_both_apart(lead_ns);
    $display("%s, both low at %0t", where, $realtime);
    // DRAM pins low within five pclk and four clk periods
    fork
      begin
        #(POWER_ON_PCLK_CYCLES * u_clocks.pclk_period_ns + 4.0 * u_clocks.clk_period_ns);
        if (dfi_reset_n !== 1'b0 || dfi_cke !== 2'b00 || dfi_init_start !== 1'b0) begin
          fail($sformatf("dfi_reset_n %b dfi_cke %b dfi_init_start %b %0d pclk and 4 clk periods into %s", dfi_reset_n,
                         dfi_cke, dfi_init_start, POWER_ON_PCLK_CYCLES, where));
        end
        clear_init_start();
        expected_reset_n = 0;
        expected_cke = 2'b00;
        dram_control_check = 1;
      end
    join_none
    pclk_cycles(4);
    #(POWER_ON_RELEASE_NS);
    u_clocks.release_both_apart(core_first, release_gap_ns);

    // Three reads from the first pclk cycle after the release, back to back
    u_apb.read(REG_STATUS, status_value, status);
    if (status != OKAY) fail($sformatf("STATUS read ended with status %0d after %s", status, where));
    u_apb.read(REG_IRQ_STATUS, irq_value, status);
    if (status != OKAY) fail($sformatf("IRQ_STATUS read ended with status %0d after %s", status, where));
    u_apb.read(REG_DRAM_CTRL, dram_value, status);
    if (status != OKAY) fail($sformatf("DRAM_CTRL read ended with status %0d after %s", status, where));
    // STATUS[0], [1], [5] and [6] follow the core and the PHY, which may still be in reset or
    // answering, so only restore_aborted and the rank flags are checked
    if (status_value[4:2] != 3'b000) fail($sformatf("STATUS %08h right after %s", status_value, where));
    if (irq_value != 0) fail($sformatf("IRQ_STATUS %08h right after %s", irq_value, where));
    if (dram_value != 0) fail($sformatf("DRAM_CTRL %08h right after %s", dram_value, where));

    pclk_cycles(20);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS %08h 20 pclk cycles after %s", value, where));
    reg_write(REG_IRQ_ENABLE, 32'h4);
    for (int cycle = 0; cycle < IRQ_QUIET_CYCLES; cycle++) begin
      @(negedge pclk);
      if (apb_irq !== 1'b0) begin
        fail($sformatf("apb_irq high %0d pclk cycles after IRQ_ENABLE was set to 4, after %s", cycle + 1, where));
        break;
      end
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // One frame decoded while both ranks are initialised again, and written once they are ready
  task automatic frame_after_power_on();
    idle_write(REG_DEC_CFG, case_config[0]);
    start_engine();
    fork
      rewrite_frame(0, "a power-on reset");
      begin
        dram_power_up();
        init_rank(0);
        init_rank(1);
        wait_status(3, 1'b1, 400, "rank 0 ready");
        wait_status(4, 1'b1, 400, "rank 1 ready");
      end
    join
  endtask

  // After power-on, short DRAM timings and a tREFI of 1,816 are written while the engine is idle.
  // Each rank's first REF must come within that tREFI and the stated refresh wait of the end of
  // its tZQinit, which is when its ready flag sets.
  localparam int SHORT_REFI         = 1816;
  localparam int SHORT_ZQINIT       = 64;
  localparam int REFRESH_WAIT_LIMIT = 1100;

  task automatic first_refresh_after_new_interval();
    int refreshes [2];
    longint ready [2];
    longint first [2];
    longint limit;
    idle_write(REG_TIMING2, 32'h0C0C041A);
    idle_write(REG_TIMING3, {4'h0, 12'd420, 16'(SHORT_REFI)});
    idle_write(REG_TIMING4, {4'h0, 12'(SHORT_ZQINIT), 4'h0, 12'd40});
    u_dram.t_mrd = 4;
    u_dram.t_mod = 12;
    u_dram.t_refi = SHORT_REFI;
    u_dram.t_zqinit = SHORT_ZQINIT;
    u_dram.t_xpr = 40;
    for (int r = 0; r < 2; r++) refreshes[r] = u_dram.ref_count[r];

    dram_power_up();
    init_rank(0);
    init_rank(1);
    wait_status(3, 1'b1, 400, "rank 0 ready");
    wait_status(4, 1'b1, 400, "rank 1 ready");
    for (int r = 0; r < 2; r++) begin
      ready[r] = u_dram.last_zq_time[r] + SHORT_ZQINIT;
      first[r] = -1;
    end
    $display("ranks ready at clk cycles %0d and %0d", ready[0], ready[1]);

    limit = (ready[0] > ready[1] ? ready[0] : ready[1]) + SHORT_REFI + REFRESH_WAIT_LIMIT;
    while (u_dram.cycle <= limit && (first[0] < 0 || first[1] < 0)) begin
      @(posedge clk);
      for (int r = 0; r < 2; r++) begin
        if (first[r] < 0 && u_dram.ref_count[r] != refreshes[r]) first[r] = u_dram.last_ref_time[r];
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (first[r] < 0) begin
        fail($sformatf("rank %0d not refreshed by clk cycle %0d, %0d cycles after it became ready with tREFI %0d", r,
                       u_dram.cycle, u_dram.cycle - ready[r], SHORT_REFI));
      end else if (first[r] > ready[r] + SHORT_REFI + REFRESH_WAIT_LIMIT) begin
        fail($sformatf("rank %0d first refreshed %0d cycles after it became ready with tREFI %0d", r, first[r] - ready[r],
                       SHORT_REFI));
      end else begin
        $display("rank %0d first refreshed %0d cycles after it became ready", r, first[r] - ready[r]);
      end
    end
  endtask

  // A long tMOD holds each ZQCL behind MR0, and tZQinit holds the MR0 written after it. Then a
  // power-on reset with the DRAM up must lower dfi_reset_n and CKE, which each reset alone never does.
  // At the nominal APB clock the log crossing is slow against the core, which the two length errors rely on.
  task automatic run_dram_power();
    logic [31:0] value;
    bit completed;
    power_on();
    reg_write(REG_TIMING2, TIMING2_LONG_MOD);
    u_dram.t_mod = LONG_MOD_CYCLES;
    dram_power_up();
    init_rank(0, 1);
    init_rank(1, 1);
    wait_status(3, 1'b1, 400, "rank 0 ready");
    wait_status(4, 1'b1, 400, "rank 1 ready");
    wait_status(5, 1'b0, 400, "DRAM command path idle");
    if (u_dram.zq_count[0] != 1 || u_dram.zq_count[1] != 1 || u_dram.mrs_count[0] != 8 || u_dram.mrs_count[1] != 8) begin
      fail($sformatf("ranks took %0d and %0d MRS, %0d and %0d ZQCL", u_dram.mrs_count[0], u_dram.mrs_count[1],
                     u_dram.zq_count[0], u_dram.zq_count[1]));
    end

    // Two one-beat frames log two length errors a cycle or two apart, which cross to the log in order
    load_case("wrong_length");
    for (int f = frame_count - 2; f < frame_count; f++) u_ingest.send_frame(f, completed);
    pclk_cycles(20);
    reg_read(REG_LOG_STATUS, value);
    if (value[3:0] != 2 || value[8]) fail($sformatf("LOG_STATUS %08h after two length errors", value));
    for (int number = 0; number < 2; number++) begin
      reg_read(REG_LOG_DATA, value);
      if (value[31] !== 1'b1 || value[15:0] != number || value[18:16] != OUTCOME_LENGTH) begin
        fail($sformatf("log entry %0d reads %08h, expected sequence %0d code %0d", number, value, number,
                       OUTCOME_LENGTH));
      end
    end
    power_on_reset();
    first_refresh_after_new_interval();
  endtask

  task automatic run_busy();
    logic [31:0] value;
    logic [31:0] address;
    longint iterations;
    int status;

    // Two of the case's frames are enough: the second starts after the refused writes
    load_case("busy");
    frame_count = 2;
    common_start(1);
    start_stream();
    iterations = 0;
    while (iterations == 0) read_counter(REG_ITERATIONS, iterations);
    reg_read(REG_STATUS, value);
    if (value[1]) fail("engine idle while decoding");

    // Idle-only registers refuse writes while decoding
    reg_read(REG_ETAB_ADDR, address);
    u_apb.write(REG_ETAB_DATA, 32'hFFFF_FFFF, status);
    if (status != SLVERR) fail("edge-table write while decoding was accepted");
    reg_read(REG_ETAB_ADDR, value);
    if (value[7:0] != address[7:0]) fail("refused edge-table write moved ETAB_ADDR");
    u_apb.write(REG_DEC_CFG, 32'h0000_2803, status);
    if (status != SLVERR) fail("DEC_CFG write while decoding was accepted");
    reg_read(REG_DEC_CFG, value);
    if (value[15:0] != case_config[0][15:0]) fail($sformatf("DEC_CFG changed to %08h while decoding", value));
    u_apb.write(REG_WRLAT, 32'h5, status);
    if (status != SLVERR) fail("WRLAT write while decoding was accepted");
    reg_read(REG_WRLAT, value);
    if (value[4:0] != 5'd9) fail($sformatf("WRLAT changed to %0d while decoding", value[4:0]));
    u_apb.write(REG_TIMING0, 32'h0101_0101, status);
    if (status != SLVERR) fail("TIMING0 write while decoding was accepted");
    reg_read(REG_TIMING0, value);
    if (value != TIMING0_DEFAULT) fail($sformatf("TIMING0 changed to %08h while decoding", value));

    wait_for_results(100);
    check_counters();
    check_log(0, 0);
    check_dram_images();
  endtask

  task automatic run_hazard();
    load_case("hazard");
    common_start(1);
    stream_and_check(60);
  endtask

  task automatic run_dram_init();
    longint iterations;
    load_case("resets");
    common_start(0);
    start_stream();

    // Decoded frames wait in the write buffer while the ranks are not initialised
    iterations = 0;
    while (iterations < expected_iterations(0) + expected_iterations(1)) begin
      pclk_cycles(20);
      read_counter(REG_ITERATIONS, iterations);
    end
    clk_cycles(500);
    if (u_dram.act_count != 0 || u_dram.wr_count != 0) fail("DRAM written before initialisation");
    dram_power_up();
    init_rank(0);
    wait_status(3, 1'b1, 400, "rank 0 ready");
    clk_cycles(1000);
    if (u_dram.wr_count != 0) fail("DRAM written with one rank initialised");
    init_rank(1);
    wait_status(4, 1'b1, 400, "rank 1 ready");

    wait_for_results(100);
    check_counters();
    check_log(0, 0);
    check_dram_images();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection, watchdog and verdict
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    int total;
    string latency_failures [$];
    if (u_column_latency.started) begin
      u_column_latency.report(latency_failures);
      foreach (latency_failures[i]) fail(latency_failures[i]);
    end
    total = bench_errors + dram_errors;
    $display("%s: %0d bench errors, %0d DRAM errors, %0d DRAM commands", test_name, bench_errors, dram_errors,
             u_dram.command_count);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  initial begin
    real watchdog_us;
    bench_errors = 0;
    reported_select = 0;
    reported_ready = 0;
    reported_release = 0;
    reported_pready = 0;
    reported_init_start = 0;
    init_start_set = 0;
    init_start_settle = 0;
    monitor_enable = 0;
    model_enable = 0;
    dram_control_check = 0;
    expected_reset_n = 0;
    expected_cke = 2'b00;
    core_reset_age = 0;
    core_release_age = 0;
    apb_reset_age = 0;
    stream_done = 1;
    stream_started = 0;
    frame_check_enable = 0;
    stream_generation = 0;
    phy_init_delay = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_choice)) case_choice = "";
    watchdog_us = 200.0;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "converge":     run_converge();
      "fail_limit":   run_fail_limit();
      "bad_target":   run_bad_target();
      "log_full":     run_log_full();
      "wrong_length": run_wrong_length();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "busy":         run_busy();
      "hazard":       run_hazard();
      "dram_init":    run_dram_init();
      "dram_power":   run_dram_power();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
