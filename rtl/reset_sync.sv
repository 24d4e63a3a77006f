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

  // Test access
  assign sync_rst_n = scan_mode ? async_rst_n : synced_rst_n;

endmodule
