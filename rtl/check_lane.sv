// ---------------------------------------------------------------------------
// check_lane.sv : one check-node lane of the layered min-sum decoder
// ---------------------------------------------------------------------------
module check_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,

  input  logic [7:0]  posterior,
  input  logic [4:0]  p1_edge,
  input  logic        layer_advance,
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic [4:0]  acc_edge,
  input  logic [31:0] acc_select,
  input  logic        message_load,
  input  logic [3:0]  offset,
  output logic [7:0]  v2c,

  input  logic        next_load,
  input  logic [46:0] next_message,
  input  logic        next_parity,

  input  logic [4:0]  p2_edge_early,
  input  logic [7:0]  popped,
  input  logic [4:0]  p2_edge_late,
  input  logic        status_valid,
  input  logic        status_first,
  output logic [7:0]  posterior_new,
  output logic        check_ok,
  output logic [46:0] message
);

  // -------------------------------------------------------------------------
  // Message arithmetic
  // -------------------------------------------------------------------------
  // Lane message layout: [4:0] min1, [9:5] min2, [14:10] idx, [46:15] signs.
  // Magnitudes are clamped to 24 before they are stored, so five bits hold
  // them here; the message store keeps the full 7-bit fields.
  // The parity of the 32 signs travels beside each message register, so the
  // sign of an edge message is that parity with the edge's own sign removed.
  function automatic logic [4:0] edge_magnitude(input logic [14:0] minima,
                                                input logic [4:0]  edge_index);
    return (edge_index == minima[14:10]) ? minima[9:5] : minima[4:0];
  endfunction

  function automatic logic edge_negative(input logic [46:0] packed_message,
                                         input logic        sign_parity,
                                         input logic [4:0]  edge_index);
    return sign_parity ^ packed_message[15 + edge_index];
  endfunction

  function automatic logic signed [7:0] signed_magnitude(input logic       negative,
                                                        input logic [4:0] magnitude);
    return negative ? -signed'({3'b0, magnitude}) : signed'({3'b0, magnitude});
  endfunction

  function automatic logic [7:0] saturate_sum(input logic signed [7:0] a,
                                              input logic signed [7:0] b);
    logic signed [8:0] sum;
    sum = {a[7], a} + {b[7], b};
    if (sum > 9'sd127) begin
      return 8'sd127;
    end else if (sum < -9'sd127) begin
      return -8'sd127;
    end
    return sum[7:0];
  endfunction

  function automatic logic [4:0] offset_clamp(input logic [6:0] raw,
                                              input logic [3:0] offset_value);
    logic signed [7:0] reduced;
    reduced = signed'({1'b0, raw}) - signed'({4'b0, offset_value});
    if (reduced < 0) begin
      return 5'd0;
    end else if (reduced > 8'sd24) begin
      return 5'd24;
    end
    return reduced[4:0];
  endfunction

  // -------------------------------------------------------------------------
  // Message registers
  // -------------------------------------------------------------------------
  // The old message and its phase-2 copy (prior) shift together when a layer's
  // last phase-1 edge enters. The next old message fills from the store, and
  // the new message from the accumulator four cycles after the last edge.
  logic        gclk_advance;
  logic        gclk_next;
  logic        gclk_new;
  logic        gclk_acc;

  logic [46:0] old_message;
  logic        old_parity;
  logic [46:0] next_old_message;
  logic        next_old_parity;
  logic [46:0] prior_message;
  logic        prior_parity;
  logic [46:0] new_message;
  logic        new_parity;

  clock_gate u_gate_advance (
    .clk     (clk),
    .enable  (layer_advance | clear),
    .scan_en (scan_en),
    .gclk    (gclk_advance)
  );

  clock_gate u_gate_next (
    .clk     (clk),
    .enable  (next_load | clear),
    .scan_en (scan_en),
    .gclk    (gclk_next)
  );

  clock_gate u_gate_new (
    .clk     (clk),
    .enable  (message_load | clear),
    .scan_en (scan_en),
    .gclk    (gclk_new)
  );

  clock_gate u_gate_acc (
    .clk     (clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  always_ff @(posedge gclk_advance) begin
    if (clear) begin
      old_message   <= '0;
      old_parity    <= 1'b0;
      prior_message <= '0;
      prior_parity  <= 1'b0;
    end else begin
      old_message   <= next_old_message;
      old_parity    <= next_old_parity;
      prior_message <= old_message;
      prior_parity  <= old_parity;
    end
  end

  always_ff @(posedge gclk_next) begin
    if (clear) begin
      next_old_message <= '0;
      next_old_parity  <= 1'b0;
    end else begin
      next_old_message <= next_message;
      next_old_parity  <= next_parity;
    end
  end

  // -------------------------------------------------------------------------
  // Phase 1: T - E_old
  // -------------------------------------------------------------------------
  logic [7:0]        posterior_in;
  logic signed [7:0] minus_old;

  always_ff @(posedge clk) begin
    posterior_in <= posterior;
    minus_old    <= signed_magnitude(!edge_negative(old_message, old_parity, p1_edge), edge_magnitude(old_message[14:0], p1_edge));
  end

  always_ff @(posedge clk) begin
    v2c <= saturate_sum(posterior_in, minus_old);
  end

  // -------------------------------------------------------------------------
  // Phase 1: running minimum
  // -------------------------------------------------------------------------
  logic [6:0]  acc_min1;
  logic [6:0]  acc_min2;
  logic [4:0]  acc_index;
  logic [31:0] acc_signs;
  logic        acc_parity;
  logic [6:0]  magnitude;
  logic        below_min1;
  logic        below_min2;

  assign magnitude  = v2c[7] ? 7'(-v2c) : v2c[6:0];
  assign below_min1 = magnitude < acc_min1;
  assign below_min2 = magnitude < acc_min2;

  // Ties keep the earlier edge, so both compares are strict
  always_ff @(posedge gclk_acc) begin
    if (acc_first) begin
      acc_min1   <= magnitude;
      acc_min2   <= 7'd127;
      acc_index  <= 5'd0;
      acc_parity <= v2c[7];
    end else begin
      acc_parity <= acc_parity ^ v2c[7];
      if (below_min1) begin
        acc_min1  <= magnitude;
        acc_min2  <= acc_min1;
        acc_index <= acc_edge;
      end else if (below_min2) begin
        acc_min2 <= magnitude;
      end
    end
  end

  always_ff @(posedge gclk_acc) begin
    for (int k = 0; k < 32; k++) begin
      if (acc_select[k]) begin
        acc_signs[k] <= v2c[7];
      end
    end
  end

  always_ff @(posedge gclk_new) begin
    if (clear) begin
      new_message <= '0;
      new_parity  <= 1'b0;
    end else begin
      new_message <= {acc_signs, acc_index, offset_clamp(acc_min2, offset), offset_clamp(acc_min1, offset)};
      new_parity  <= acc_parity;
    end
  end

  assign message = new_message;

  // -------------------------------------------------------------------------
  // Phase 2: hard decision before the layer
  // -------------------------------------------------------------------------
  logic              old_early_negative;
  logic [4:0]        old_early_magnitude;
  logic signed [7:0] old_late;
  logic [7:0]        popped_q;
  logic [7:0]        popped_qq;
  // Only the sign of the decision sum is used; synthesis trims the rest
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        prior_decision;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              old_sign;
  logic              old_sign_q;

  assign prior_decision = saturate_sum(popped_q, old_late);

  always_ff @(posedge clk) begin
    old_early_negative  <= edge_negative(prior_message, prior_parity, p2_edge_early);
    old_early_magnitude <= edge_magnitude(prior_message[14:0], p2_edge_early);
    old_late            <= signed_magnitude(old_early_negative, old_early_magnitude);
    popped_q            <= popped;
    popped_qq           <= popped_q;
    old_sign            <= prior_decision[7];
    old_sign_q          <= old_sign;
  end

  // -------------------------------------------------------------------------
  // Phase 2: T_ij + E_new
  // -------------------------------------------------------------------------
  // The lane keeps its own copy of the edge index for this stage, because the
  // shared one would spend a quarter of the cycle in its fanout tree. Both
  // sums are formed while the sign bit is selected, so the 32-way sign
  // multiplexer stays off the adder path.
  logic [4:0]        new_edge;
  logic [4:0]        new_magnitude;
  logic              new_negative;
  logic [7:0]        sum_up;
  logic [7:0]        sum_down;

  assign new_magnitude = edge_magnitude(new_message[14:0], new_edge);
  assign new_negative  = edge_negative(new_message, new_parity, new_edge);
  assign sum_up        = saturate_sum(popped_qq, signed_magnitude(1'b0, new_magnitude));
  assign sum_down      = saturate_sum(popped_qq, signed_magnitude(1'b1, new_magnitude));

  always_ff @(posedge clk) begin
    new_edge      <= p2_edge_late;
    posterior_new <= new_negative ? sum_down : sum_up;
  end

  // -------------------------------------------------------------------------
  // Check status
  // -------------------------------------------------------------------------
  logic check_parity;
  logic sign_changed;

  always_ff @(posedge clk) begin
    if (status_valid) begin
      if (status_first) begin
        check_parity <= posterior_new[7];
        sign_changed <= posterior_new[7] ^ old_sign_q;
      end else begin
        check_parity <= check_parity ^ posterior_new[7];
        sign_changed <= sign_changed | (posterior_new[7] ^ old_sign_q);
      end
    end
  end

  assign check_ok = !check_parity && !sign_changed;

endmodule
