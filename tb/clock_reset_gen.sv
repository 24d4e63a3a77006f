// ---------------------------------------------------------------------------
// clock_reset_gen.sv : core and APB clocks, independent resets
// ---------------------------------------------------------------------------

module clock_reset_gen (
  output logic clk,
  output logic pclk,
  output logic rst_n,
  output logic presetn
);

  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_period_ns;

  initial begin
    clk_period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clock period %0.3f ns", clk_period_ns);
    end
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    pclk_period_ns = 10.0;
    if ($value$plusargs("pclk_ns=%f", pclk_period_ns)) begin
      $display("APB clock period %0.3f ns", pclk_period_ns);
    end
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    #(0.1);
    forever begin
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(clk_low_ns);
    end
  end

  // The APB clock starts with a fractional offset so that its edges walk across the core clock
  initial begin
    #(0.337);
    forever begin
      pclk = 1;
      #(pclk_period_ns / 2.0);
      pclk = 0;
      #(pclk_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets, asserted at any point of either clock
  // ---------------------------------------------------------------------------
  task automatic random_skew();
    #(($urandom % 1000) / 100.0);
  endtask

  task automatic assert_core_reset();
    #(($urandom % 800) / 1000.0);
    rst_n = 0;
  endtask

  task automatic release_core_reset();
    #(($urandom % 800) / 1000.0);
    rst_n = 1;
  endtask

  // Lands before the next rising edge when called on a falling one
  task automatic assert_apb_reset();
    #(($urandom % 400) * pclk_period_ns / 1000.0);
    presetn = 0;
  endtask

  task automatic release_apb_reset();
    random_skew();
    presetn = 1;
  endtask

  // Starts where the caller stands, so the caller picks the phase
  task automatic pulse_core_reset(input real width_ns);
    rst_n = 0;
    #(width_ns);
    rst_n = 1;
  endtask

  task automatic assert_both();
    rst_n = 0;
    presetn = 0;
  endtask

  // rst_n falls first for a positive lead, presetn for a negative one
  task automatic assert_both_apart(input real lead_ns);
    if (lead_ns >= 0.0) begin
      rst_n = 0;
      #(lead_ns);
      presetn = 0;
    end else begin
      presetn = 0;
      #(-lead_ns);
      rst_n = 0;
    end
  endtask

  task automatic release_both_apart(input bit core_first, input real gap_ns);
    if (core_first) begin
      rst_n = 1;
      #(gap_ns);
      presetn = 1;
    end else begin
      presetn = 1;
      #(gap_ns);
      rst_n = 1;
    end
  endtask

endmodule
