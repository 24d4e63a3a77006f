// ---------------------------------------------------------------------------
// apb_master.sv : APB3 master with reset abort or hold, timeout
// ---------------------------------------------------------------------------

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int STATUS_OKAY    = 0;
  localparam int STATUS_ERROR   = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_TIMEOUT = 3;

  int timeout_cycles;
  bit hold_in_reset;
  int access_count;
  int wait_cycles;
  bit in_access;
  bit in_access_phase;
  bit release_pending;
  bit setup_claimed;
  int next_ticket;
  int serving_ticket;

  initial begin
    timeout_cycles = 2000;
    hold_in_reset = 0;
    access_count = 0;
    wait_cycles = 0;
    in_access = 0;
    in_access_phase = 0;
    release_pending = 0;
    setup_claimed = 0;
    next_ticket = 0;
    serving_ticket = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Drop the bus at once when the reset asserts, as the master's own reset would. With
  // hold_in_reset set the master is not reset and keeps its access on the bus through presetn.
  always @(negedge presetn) begin
    if (!hold_in_reset) begin
      apb_psel = 0;
      apb_penable = 0;
    end
  end

  // Idle the bus one half cycle after a transfer unless the next one starts there
  always @(negedge pclk) begin
    if (release_pending) begin
      release_pending = 0;
      if (!setup_claimed) begin
        apb_psel = 0;
        apb_penable = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int status);
    int waited;
    int ticket;
    bit held;
    rdata = '0;

    // Processes of the bench take turns on the bus in the order they asked
    ticket = next_ticket;
    next_ticket++;
    while (serving_ticket != ticket) @(posedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      status = STATUS_ABORTED;
      serving_ticket++;
      return;
    end

    // Setup phase
    setup_claimed = 1;
    in_access = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    setup_claimed = 0;

    // Access phase
    @(negedge pclk);
    held = hold_in_reset;
    in_access_phase = presetn || held;
    apb_penable = presetn || held;
    status = STATUS_ABORTED;
    waited = 0;
    while (presetn || held) begin
      @(posedge pclk);
      if (!presetn && !held) break;
      if (apb_pready) begin
        rdata = apb_prdata;
        status = apb_pslverr ? STATUS_ERROR : STATUS_OKAY;
        break;
      end
      waited++;
      if (waited >= timeout_cycles) begin
        status = STATUS_TIMEOUT;
        break;
      end
    end

    release_pending = 1;
    in_access = 0;
    in_access_phase = 0;
    access_count++;
    wait_cycles = waited;
    serving_ticket++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output int status);
    logic [31:0] unused;
    transfer(1, address, wdata, unused, status);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output int status);
    transfer(0, address, 32'h0, rdata, status);
  endtask

endmodule
