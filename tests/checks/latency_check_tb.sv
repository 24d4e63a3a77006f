// ---------------------------------------------------------------------------
// latency_check_tb.sv : column address to lane input latency
// ---------------------------------------------------------------------------

module latency_check_tb;

  localparam string CASE_DIR   = "tests/cases/converge";
  localparam int    BEATS      = 1280;
  localparam int    EDGES      = 32;
  localparam int    MAX_DELAY  = 15;
  localparam real   CLK_HALF_NS  = 0.4165;
  localparam real   PCLK_HALF_NS = 5.0;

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

  chert_ldec u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------
  logic                    issue_valid;
  logic                    issue_phase1;
  logic [6:0]              issue_col;
  logic [7:0]              issue_shift;
  logic [3:0][39:0][7:0]   port_word;
  logic [3:0][39:0][7:0]   lane_input;

  assign issue_valid  = u_dut.u_layer_sequencer.ctl_rd_valid;
  assign issue_phase1 = u_dut.u_layer_sequencer.p1_valid;
  assign issue_col    = u_dut.u_layer_sequencer.ctl_rd_col;
  assign issue_shift  = u_dut.u_layer_sequencer.shift_d;

  assign port_word[0] = u_dut.u_partition_0.lane_word;
  assign port_word[1] = u_dut.u_partition_1.lane_word;
  assign port_word[2] = u_dut.u_partition_2.lane_word;
  assign port_word[3] = u_dut.u_partition_3.lane_word;

  for (genvar j = 0; j < 40; j++) begin : g_probe
    assign lane_input[0][j] = u_dut.u_partition_0.g_lane[j].u_lane.posterior_in;
    assign lane_input[1][j] = u_dut.u_partition_1.g_lane[j].u_lane.posterior_in;
    assign lane_input[2][j] = u_dut.u_partition_2.g_lane[j].u_lane.posterior_in;
    assign lane_input[3][j] = u_dut.u_partition_3.g_lane[j].u_lane.posterior_in;
  end

  // ---------------------------------------------------------------------------
  // Expected words
  // ---------------------------------------------------------------------------
  // The first layer of a new frame reads columns that hold the channel LLRs
  // unrotated, so lane j of partition p sees variable (40p + j + d) mod 160.
  logic [63:0] frame [BEATS];
  logic [31:0] edge_table [256];
  logic [31:0] decoder_config [1];

  function automatic logic [7:0] channel_value(input int column, input int variable);
    int         n;
    logic [3:0] llr;
    n   = 160 * column + variable;
    llr = frame[n / 16][4 * (n % 16) +: 4];
    return (llr == 4'b1000) ? 8'hF9 : {{4{llr[3]}}, llr};
  endfunction

  function automatic logic [39:0][7:0] expected_word(input int partition, input int column,
                                                     input int shift);
    logic [39:0][7:0] word;
    for (int j = 0; j < 40; j++) begin
      word[j] = channel_value(column, (40 * partition + j + shift) % 160);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------
  // Every delay at which an issue's word is seen is marked, and a stage's
  // latency is the one delay seen for all first-layer issues.
  longint cycle;
  int     issues;
  longint issue_cycle [EDGES];
  int     issue_column [EDGES];
  int     issue_relative [EDGES];
  bit     port_seen [4][EDGES][MAX_DELAY + 1];
  bit     lane_seen [4][EDGES][MAX_DELAY + 1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < issues; i++) begin
        longint delay;
        delay = cycle - issue_cycle[i];
        if (delay >= 1 && delay <= MAX_DELAY) begin
          for (int p = 0; p < 4; p++) begin
            logic [39:0][7:0] word;
            word = expected_word(p, issue_column[i], issue_relative[i]);
            if (port_word[p] === word) port_seen[p][i][delay] = 1'b1;
            if (lane_input[p] === word) lane_seen[p][i][delay] = 1'b1;
          end
        end
      end
      if (issue_valid === 1'b1 && issue_phase1 === 1'b1 && issues < EDGES) begin
        issue_cycle[issues]    = cycle;
        issue_column[issues]   = issue_col;
        issue_relative[issues] = issue_shift;
        issues++;
      end
    end
  end

  function automatic int common_delay(input int partition, input bit lane_stage);
    int found;
    found = -1;
    for (int delay = 1; delay <= MAX_DELAY; delay++) begin
      bit all_seen;
      all_seen = 1'b1;
      for (int i = 0; i < EDGES; i++) begin
        all_seen &= lane_stage ? lane_seen[partition][i][delay] : port_seen[partition][i][delay];
      end
      if (all_seen) begin
        found = (found == -1) ? delay : -2;
      end
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  bit apb_failed;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      apb_failed = 1'b1;
      $display("LATENCY APB write to %h failed", address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_frame();
    for (int w = 0; w < BEATS; w++) begin
      ingest_valid = 1'b1;
      ingest_data = frame[w];
      ingest_last = (w == BEATS - 1);
      do begin
        @(posedge clk);
      end while (ingest_ready !== 1'b1);
      #0.1;
    end
    ingest_valid = 1'b0;
    ingest_last = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    $readmemh({CASE_DIR, "/frames.hex"}, frame, 0, BEATS - 1);
    $readmemh({CASE_DIR, "/edge_table.hex"}, edge_table);
    $readmemh({CASE_DIR, "/config.hex"}, decoder_config);
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ingest_valid = 1'b0;
    ingest_data = '0;
    ingest_last = 1'b0;
    dfi_init_complete = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_failed = 1'b0;
    cycle = 0;
    issues = 0;

    repeat (6) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    // Edge table and decoder configuration
    apb_write(12'h018, 32'h0);
    for (int w = 0; w < 256; w++) begin
      apb_write(12'h01C, edge_table[w]);
    end
    apb_write(12'h010, decoder_config[0]);
    apb_write(12'h004, 32'h1);

    // One frame, then the first layer
    send_frame();
    fork
      wait (issues == EDGES);
      repeat (20000) @(posedge clk);
    join_any
    disable fork;
    repeat (MAX_DELAY + 2) @(posedge clk);

    // Results
    $display("LATENCY ISSUES %0d first %0d", issues, issues > 0 ? issue_cycle[0] : -1);
    for (int p = 0; p < 4; p++) begin
      $display("LATENCY PARTITION %0d port %0d lane %0d", p, common_delay(p, 1'b0),
               common_delay(p, 1'b1));
    end
    if (apb_failed || issues != EDGES) begin
      $error("latency measurement incomplete");
    end
    $finish;
  end

endmodule
