// ---------------------------------------------------------------------------
// spine_pipeline.sv : balanced control registers from issue to lanes
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module spine_pipeline (
  input  logic                         clk,
  input  logic                         rst_n,

  // Sequencer issue register, cycle 0
  input  logic [7:0]                   shift_d,
  input  logic [6:0]                   read_col,
  input  logic                         unload_valid,
  input  logic                         load_valid,
  input  logic [6:0]                   load_col,
  input  logic                         p1_valid,
  input  logic [4:0]                   p1_edge,
  input  logic                         p1_last,
  input  logic [`CHERT_LAYER_BITS-1:0] p1_next_layer,
  input  logic                         p1_next_zero,

  // Staging read, cycle 3
  output logic                         stg_rd_valid,
  output logic [6:0]                   stg_rd_col,

  // Shifter selects, cycle 3
  output logic [3:0][5:0]              source_shift,
  output logic [3:0][1:0]              destination_quotient,
  output logic [3:0][5:0]              destination_shift,
  output logic [1:0]                   unload_quotient,
  output logic [5:0]                   unload_shift,

  // Load and unload enables, cycle 4
  output logic [3:0]                   destination_load,
  output logic                         unload_enable,

  // Partition controls and unload, cycle 5
  output logic                         ctl_p1_valid,
  output logic [4:0]                   ctl_p1_edge,
  output logic                         ctl_p1_last,
  output logic [`CHERT_LAYER_BITS-1:0] ctl_p1_next_layer,
  output logic                         ctl_p1_next_zero,
  output logic                         ctl_ld_valid,
  output logic [6:0]                   ctl_ld_col,
  output logic                         unl_valid,
  output logic [6:0]                   unl_col
);

  // ---------------------------------------------------------------------------
  // Valid delay lines
  // ---------------------------------------------------------------------------

  // Index k holds the value of cycle k
  logic [5:1] p1_valid_q;
  logic [5:1] load_valid_q;
  logic [5:1] unload_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q     <= '0;
      load_valid_q   <= '0;
      unload_valid_q <= '0;
    end else begin
      p1_valid_q     <= {p1_valid_q[4:1], p1_valid};
      load_valid_q   <= {load_valid_q[4:1], load_valid};
      unload_valid_q <= {unload_valid_q[4:1], unload_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Field delay lines
  // ---------------------------------------------------------------------------

  localparam int P1_WIDTH = 7 + `CHERT_LAYER_BITS;

  logic [P1_WIDTH-1:0] p1_field_q [1:5];
  logic [6:0]          load_col_q [1:5];
  logic [6:0]          read_col_q [1:5];

  always_ff @(posedge clk) begin
    p1_field_q[1] <= {p1_edge, p1_last, p1_next_layer, p1_next_zero};
    load_col_q[1] <= load_col;
    read_col_q[1] <= read_col;

    for (int k = 2; k <= 5; k++) begin
      p1_field_q[k] <= p1_field_q[k-1];
      load_col_q[k] <= load_col_q[k-1];
      read_col_q[k] <= read_col_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift split
  // ---------------------------------------------------------------------------

  logic [7:0] shift_q;
  logic [1:0] quotient_next;
  logic [7:0] base_next;
  logic [5:0] remainder_next;
  logic [1:0] quotient_q;
  logic [5:0] remainder_q;
  logic [1:0] quotient_late_q;
  logic [5:0] remainder_late_q;

  always_ff @(posedge clk) begin
    shift_q <= shift_d;
  end

  // d runs 0 to 159, so d div 40 is a three-way compare
  always_comb begin
    if (shift_q >= 8'd120) begin
      quotient_next = 2'd3;
      base_next     = 8'd120;
    end else if (shift_q >= 8'd80) begin
      quotient_next = 2'd2;
      base_next     = 8'd80;
    end else if (shift_q >= 8'd40) begin
      quotient_next = 2'd1;
      base_next     = 8'd40;
    end else begin
      quotient_next = 2'd0;
      base_next     = 8'd0;
    end
    remainder_next = 6'(shift_q - base_next);
  end

  always_ff @(posedge clk) begin
    quotient_q       <= quotient_next;
    remainder_q      <= remainder_next;
    quotient_late_q  <= quotient_q;
    remainder_late_q <= remainder_q;
  end

  // ---------------------------------------------------------------------------
  // Per-slice copies
  // ---------------------------------------------------------------------------

  // Each partition's slices get their own copy of the shift and load
  // registers, so the fanout into their 320 multiplexers stays local and no
  // wide select crosses the spine. The destination slices register their
  // decoded selects from the cycle-3 values themselves.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      source_shift[p]     <= remainder_q;
      destination_load[p] <= load_valid_q[3];
    end
  end

  assign destination_shift    = source_shift;
  assign destination_quotient = {4{quotient_late_q}};
  assign unload_shift         = remainder_late_q;
  assign unload_quotient      = quotient_late_q;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign stg_rd_valid  = load_valid_q[3];
  assign stg_rd_col    = load_col_q[3];
  assign unload_enable = unload_valid_q[4];

  assign ctl_p1_valid = p1_valid_q[5];
  assign {ctl_p1_edge, ctl_p1_last, ctl_p1_next_layer, ctl_p1_next_zero} = p1_field_q[5];
  assign ctl_ld_valid = load_valid_q[5];
  assign ctl_ld_col   = load_col_q[5];
  assign unl_valid    = unload_valid_q[5];
  assign unl_col      = read_col_q[5];

endmodule
