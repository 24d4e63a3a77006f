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
  // Header target
  // ---------------------------------------------------------------------------

  // The target is bits 0 to 63 of the header, the first 64 bits of column 0
  logic [63:0] address;
  logic        target_good;
  logic        target_ok_q;

  assign address     = unl_bits[63:0];
  assign target_good = (address[10:0] == '0)
                    && (address[37:34] < 4'd2)
                    && ({1'b0, address[33:17]} < cfg_row_count)
                    && (address[63:38] == '0);

  always_ff @(posedge clk) begin
    if (unl_start) begin
      wb_seq <= unl_seq;
    end
    if (unl_valid && unl_col == 7'd0) begin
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
  logic [31:0] incoming [5];
  logic [2:0]  incoming_count;
  logic        emit;
  logic [3:0]  kept_count;
  logic [4:0]  unit_count_next;
  logic [6:0]  word_index_q;
  logic        word_last;

  always_comb begin
    for (int u = 0; u < 5; u++) begin
      incoming[u] = unl_bits[32*u +: 32];
    end
    incoming_count = 3'd0;

    if (unl_valid && unl_col == 7'd9) begin
      incoming[0]    = unl_bits[127:96];
      incoming[1]    = unl_bits[159:128];
      incoming_count = 3'd2;
    end else if (unl_valid && unl_col >= 7'd10) begin
      incoming_count = 3'd5;
    end
  end

  assign emit            = (unit_count_q >= 4'd4);
  assign kept_count      = emit ? unit_count_q - 4'd4 : unit_count_q;
  assign unit_count_next = {1'b0, kept_count} + {2'b00, incoming_count};
  assign word_last       = (word_index_q == 7'd127);

  // Units below the kept count shift down after a word leaves, and new units
  // append directly above them.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (u >= int'(kept_count) && u < int'(kept_count) + int'(incoming_count)) begin
        unit_q[u] <= incoming[u - int'(kept_count)];
      end else if (emit && u + 4 < UNITS) begin
        unit_q[u] <= unit_q[u + 4];
      end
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

  gearbox_room : assert property (@(posedge clk) disable iff (!rst_n)
    unit_count_next <= 5'(UNITS));

  column_range : assert property (@(posedge clk) disable iff (!rst_n)
    unl_valid |-> unl_col < 7'd112);

endmodule
