// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer for both reset edges
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic synced_rst_n;

  // Assertion is synchronized as well as release, so every flop behind
  // this cell keeps a plain synchronous reset and maps to a scan flop.
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (async_rst_n),
    .q     (synced_rst_n)
  );

  // Scan mode holds the reset inactive. A bypass that passed the raw pin
  // through a mux left it on every flop's reset path in functional mode,
  // because the mapped gate keeps a term of the pin that the mode's case
  // value does not cut.
  assign sync_rst_n = synced_rst_n | scan_mode;

endmodule
