// ---------------------------------------------------------------------------
// unload.sv : header check and image packing into the write buffer
// ---------------------------------------------------------------------------

module unload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [17:0]  cfg_row_count,

  // Frame start from the sequencer
  input  logic         unl_start,
  input  logic [15:0]  unl_seq,

  // Hard decisions, one column at a time in column order
  input  logic         unl_valid,
  input  logic [6:0]   unl_col,
  input  logic [159:0] unl_bits,

  // Write buffer
  output logic         wb_wvalid,
  output logic [6:0]   wb_windex,
  output logic [127:0] wb_wdata,
  output logic         wb_commit,
  output logic [23:0]  wb_target,
  output logic [15:0]  wb_seq,
  output logic         wb_discard,

  // Events
  output logic         evt_bad_target,
  output logic [15:0]  evt_bad_seq
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // The column is classified and registered first, because the class fans
  // out to every gearbox unit.
  logic         header_q;
  logic         take_two_q;
  logic         take_five_q;
  logic [159:0] bits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_q    <= 1'b0;
      take_two_q  <= 1'b0;
      take_five_q <= 1'b0;
    end else begin
      header_q    <= unl_valid && (unl_col == 7'd0);
      take_two_q  <= unl_valid && (unl_col >= 7'd9);
      take_five_q <= unl_valid && (unl_col >= 7'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (unl_valid) begin
      bits_q <= unl_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Header target
  // ---------------------------------------------------------------------------

  // The target is bits 0 to 63 of the header, the first 64 bits of column 0
  logic [63:0] address;
  logic        target_good;
  logic        target_ok_q;

  assign address     = bits_q[63:0];
  assign target_good = (address[10:0] == '0)
                    && (address[37:34] < 4'd2)
                    && ({1'b0, address[33:17]} < cfg_row_count)
                    && (address[63:38] == '0);

  always_ff @(posedge clk) begin
    if (unl_start) begin
      wb_seq <= unl_seq;
    end
    if (header_q) begin
      target_ok_q <= target_good;
      wb_target   <= {address[34], address[16:15], address[14:13], address[33:17], address[12:11]};
    end
  end

  assign evt_bad_seq = wb_seq;

  // ---------------------------------------------------------------------------
  // Gearbox
  // ---------------------------------------------------------------------------

  // The image starts at bit 96 of column 9 and fills 128 words of 128 bits.
  // The buffer works in 32-bit units, the largest step that divides the
  // header, a column and a word. Eleven units hold the largest backlog when
  // columns come at most four in every five cycles. Faster unload reads
  // overflow it, which the check below reports.
  localparam int UNITS = 11;

  logic [31:0] unit_q [UNITS];
  logic [3:0]  unit_count_q;
  logic        emit;
  logic [2:0]  kept_count;
  logic [7:0]  kept_at;
  logic [31:0] incoming [5];
  logic [4:0]  unit_count_next;
  logic [6:0]  word_index_q;
  logic        word_last;

  // At most seven units stay after a word leaves, so the append position is
  // decoded from the count register alone.
  assign emit       = (unit_count_q >= 4'd4);
  assign kept_count = emit ? 3'(unit_count_q - 4'd4) : unit_count_q[2:0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      kept_at[k] = (kept_count == 3'(k));
    end
  end

  // Column 9 adds its top two units, later columns all five
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      incoming[k] = bits_q[32*k +: 32];
    end
    if (!take_five_q) begin
      incoming[0] = bits_q[127:96];
      incoming[1] = bits_q[159:128];
    end
  end

  assign unit_count_next = {2'b00, kept_count} + (take_five_q ? 5'd5 : take_two_q ? 5'd2 : 5'd0);
  assign word_last       = (word_index_q == 7'd127);

  // Units below the kept count shift down after a word leaves, and new units
  // append directly above them.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      logic [31:0] unit_next;

      unit_next = unit_q[u];
      if (emit && u + 4 < UNITS) begin
        unit_next = unit_q[u + 4];
      end
      for (int k = 0; k < 5; k++) begin
        if (u - k >= 0 && u - k < 8) begin
          if (kept_at[u - k] && (k < 2 ? take_two_q : take_five_q)) begin
            unit_next = incoming[k];
          end
        end
      end
      unit_q[u] <= unit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unl_start) begin
      unit_count_q <= '0;
      word_index_q <= '0;
    end else begin
      unit_count_q <= unit_count_next[3:0];
      if (emit) begin
        word_index_q <= word_index_q + 7'd1;
      end
    end
  end

  assign wb_wvalid = emit;
  assign wb_windex = word_index_q;
  assign wb_wdata  = {unit_q[3], unit_q[2], unit_q[1], unit_q[0]};

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_commit  <= 1'b0;
      wb_discard <= 1'b0;
    end else begin
      wb_commit  <= emit && word_last && target_ok_q;
      wb_discard <= emit && word_last && !target_ok_q;
    end
  end

  assign evt_bad_target = wb_discard;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  gearbox_room : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    unit_count_next <= 5'(UNITS));

  column_range : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    unl_valid |-> unl_col < 7'd112);

endmodule
