// ---------------------------------------------------------------------------
// write_scoreboard.sv : write-pending flag of each block column
// ---------------------------------------------------------------------------
module write_scoreboard (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         set_all,
  input  logic         set_valid,
  input  logic [6:0]   set_col,
  input  logic         clear_valid,
  input  logic [6:0]   clear_col,

  input  logic [127:0] lookup_select,
  output logic         lookup_pending,
  output logic [127:0] pending
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (set_all || (set_valid && set_col == 7'(c))) begin
          pending[c] <= 1'b1;
        end else if (clear_valid && clear_col == 7'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  assign lookup_pending = |(pending & lookup_select);

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  set_and_clear : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(set_valid && clear_valid && set_col == clear_col));

endmodule
