// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : unknown control outputs after either reset
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module reset_xcheck_tb;

  localparam real CLK_HALF_NS  = 0.4165;
  localparam real PCLK_HALF_NS = 5.0;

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

  `CHERT_TOP u_dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  // A domain's outputs are checked from the edge at which its reset has
  // passed the synchronizer and the output registers, and never again skipped.
  // The DRAM control pins wait for power-on, which is decided from three
  // pclk samples of the overlap and then crosses to clk.
  bit core_checked;
  bit power_on_checked;
  bit apb_checked;
  int core_samples;
  int apb_samples;
  int failures;

  task automatic report(input string name, input logic [63:0] value);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL %0.3f ns %s = %b", $realtime, name, value[16:0]);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(ingest_ready))      report("ingest_ready", 64'(ingest_ready));
      if ($isunknown(dfi_address))       report("dfi_address", 64'(dfi_address));
      if ($isunknown(dfi_bank))          report("dfi_bank", 64'(dfi_bank));
      if ($isunknown(dfi_bg))            report("dfi_bg", 64'(dfi_bg));
      if ($isunknown(dfi_act_n))         report("dfi_act_n", 64'(dfi_act_n));
      if ($isunknown(dfi_cs_n))          report("dfi_cs_n", 64'(dfi_cs_n));
      if ($isunknown(dfi_odt))           report("dfi_odt", 64'(dfi_odt));
      if ($isunknown(dfi_wrdata_en))     report("dfi_wrdata_en", 64'(dfi_wrdata_en));
    end
    if (power_on_checked) begin
      if ($isunknown(dfi_cke))           report("dfi_cke", 64'(dfi_cke));
      if ($isunknown(dfi_reset_n))       report("dfi_reset_n", 64'(dfi_reset_n));
      if ($isunknown(dfi_init_start))    report("dfi_init_start", 64'(dfi_init_start));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready))        report("apb_pready", 64'(apb_pready));
      if ($isunknown(apb_pslverr))       report("apb_pslverr", 64'(apb_pslverr));
      if ($isunknown(apb_irq))           report("apb_irq", 64'(apb_irq));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // A bounded wait, so an unknown or stuck ready ends as a failure
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) begin
      report("apb_pready_timeout", 64'(apb_pready));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_traffic();
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b1, 12'h094, 32'h7);
    apb_access(1'b0, 12'h040, 32'h0);
    apb_access(1'b1, 12'h004, 32'h1);
  endtask

  // Ingest beats run free with a counting payload and no last beat
  always @(posedge clk) begin
    if (ingest_valid && ingest_ready === 1'b1) begin
      ingest_data <= #0.05 ingest_data + 64'h0001_0001_0001_0001;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ingest_valid = 1'b0;
    ingest_data = 64'h0123_4567_89AB_CDEF;
    ingest_last = 1'b0;
    dfi_init_complete = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_checked = 1'b0;
    power_on_checked = 1'b0;
    apb_checked = 1'b0;
    failures = 0;
    core_samples = 0;
    apb_samples = 0;

    // Both resets from power-up
    repeat (4) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (8) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge pclk);
    repeat (4) @(posedge clk);
    power_on_checked = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XCHECK PHASE both resets released at %0.3f ns", $realtime);

    // Traffic after release
    @(posedge clk);
    #0.1;
    ingest_valid = 1'b1;
    apb_traffic();
    repeat (200) @(posedge clk);

    // Core reset alone in traffic
    #0.1;
    rst_n = 1'b0;
    repeat (24) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("XCHECK PHASE core reset released at %0.3f ns", $realtime);
    apb_traffic();
    repeat (200) @(posedge clk);

    // APB reset alone in an access
    fork
      apb_access(1'b0, 12'h008, 32'h0);
      begin
        @(posedge pclk);
        #2;
        presetn = 1'b0;
      end
    join
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    $display("XCHECK PHASE APB reset released at %0.3f ns", $realtime);
    apb_traffic();

    // Both again, then the first cycles after
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XCHECK PHASE both resets released again at %0.3f ns", $realtime);
    apb_traffic();
    repeat (200) @(posedge clk);

    $display("XCHECK SUMMARY core_samples=%0d apb_samples=%0d failures=%0d",
             core_samples, apb_samples, failures);
    if (failures != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
