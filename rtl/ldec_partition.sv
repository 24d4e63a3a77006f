// ---------------------------------------------------------------------------
// ldec_partition.sv : hardened partition of the decoder lanes
// ---------------------------------------------------------------------------
`include "chert_config.svh"

// Module name of the configured product
`ifdef CHERT_L80
module ldec_partition_l80 (
`else
module ldec_partition (
`endif
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out,

  input  logic                                ctl_rd_valid,
  input  logic [6:0]                          ctl_rd_col,
  output logic [319:0]                        bank_rdata,

  input  logic [8*`CHERT_PARTITION_LANES-1:0] lane_wdata,
  input  logic                                ctl_p1_valid,
  input  logic [4:0]                          ctl_p1_edge,
  input  logic                                ctl_p1_last,
  input  logic [`CHERT_LAYER_BITS-1:0]        ctl_p1_next_layer,
  input  logic                                ctl_p1_next_zero,
  input  logic                                ctl_ld_valid,
  input  logic [6:0]                          ctl_ld_col,

  input  logic                                ctl_p2_valid,
  input  logic [6:0]                          ctl_p2_col,
  input  logic [4:0]                          ctl_p2_edge,
  input  logic                                ctl_p2_last,
  input  logic [`CHERT_LAYER_BITS-1:0]        ctl_p2_layer,

  input  logic                                ctl_flush,
  input  logic [3:0]                          ctl_offset,
  output logic [`CHERT_PARTITION_LANES-1:0]   lane_check
);

  // Lanes of this partition. With 80 lanes in all, lane j works on check
  // node 40p + 20h + j in pass h of each layer.
  localparam int LANES = `CHERT_PARTITION_LANES;

  // Chains are stitched after placement; the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // -------------------------------------------------------------------------
  // Input port registers
  // -------------------------------------------------------------------------
  logic                         rd_valid;
  logic [6:0]                   rd_col;
  logic [8*LANES-1:0]           lane_word;
  logic                         p1_valid;
  logic [4:0]                   p1_edge;
  logic                         p1_last;
  logic [`CHERT_LAYER_BITS-1:0] p1_next_layer;
  logic                         p1_next_zero;
  logic                         ld_valid;
  logic [6:0]                   ld_col;
  logic                         p2_valid;
  logic [6:0]                   p2_col;
  logic [4:0]                   p2_edge;
  logic                         p2_last;
  logic [`CHERT_LAYER_BITS-1:0] p2_layer;
  logic                         flush;
  logic                         lane_clear;
  logic [3:0]                   offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      p1_valid <= 1'b0;
      ld_valid <= 1'b0;
      p2_valid <= 1'b0;
      flush    <= 1'b0;
    end else begin
      rd_valid <= ctl_rd_valid;
      p1_valid <= ctl_p1_valid;
      ld_valid <= ctl_ld_valid;
      p2_valid <= ctl_p2_valid;
      flush    <= ctl_flush;
    end
  end

  // The reset is registered at the edge like every other input, and the
  // units and lanes clear from registers, so the pin drives only the port
  // valids and these two flops rather than a tree into the whole block.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q  <= rst_n;
    lane_clear <= !rst_n || ctl_flush;
  end

  always_ff @(posedge clk) begin
    rd_col        <= ctl_rd_col;
    lane_word     <= lane_wdata;
    p1_edge       <= ctl_p1_edge;
    p1_last       <= ctl_p1_last;
    p1_next_layer <= ctl_p1_next_layer;
    p1_next_zero  <= ctl_p1_next_zero;
    ld_col        <= ctl_ld_col;
    p2_col        <= ctl_p2_col;
    p2_edge       <= ctl_p2_edge;
    p2_last       <= ctl_p2_last;
    p2_layer      <= ctl_p2_layer;
    offset        <= ctl_offset;
  end

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  logic                         bank_rdata_load;
  logic                         writeback_en;
  logic [6:0]                   writeback_addr;
  logic                         writeback_half;
  logic                         layer_advance;
  logic                         acc_valid;
  logic                         acc_first;
  logic [4:0]                   acc_edge;
  logic [31:0]                  acc_select;
  logic                         message_load;
  logic                         fifo_push;
  logic                         fifo_pop;
  logic [4:0]                   p2_edge_late;
  logic                         status_valid;
  logic                         status_first;
  logic                         check_load;
  logic                         fetch_start;
  logic                         store_start;
  logic [`CHERT_LAYER_BITS-1:0] store_layer;

  partition_control u_control (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .rd_valid        (rd_valid),
    .p1_valid        (p1_valid),
    .p1_edge         (p1_edge),
    .p1_last         (p1_last),
    .p2_valid        (p2_valid),
    .p2_col          (p2_col),
    .p2_edge         (p2_edge),
    .p2_last         (p2_last),
    .p2_layer        (p2_layer),
    .flush           (flush),
    .bank_rdata_load (bank_rdata_load),
    .writeback_en    (writeback_en),
    .writeback_addr  (writeback_addr),
    .writeback_half  (writeback_half),
    .layer_advance   (layer_advance),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .acc_edge        (acc_edge),
    .acc_select      (acc_select),
    .message_load    (message_load),
    .fifo_push       (fifo_push),
    .fifo_pop        (fifo_pop),
    .p2_edge_late    (p2_edge_late),
    .status_valid    (status_valid),
    .status_first    (status_first),
    .check_load      (check_load),
    .fetch_start     (fetch_start),
    .store_start     (store_start),
    .store_layer     (store_layer)
  );

  // -------------------------------------------------------------------------
  // Posterior bank
  // -------------------------------------------------------------------------
  logic [319:0]       bank_word;
  logic [8*LANES-1:0] posterior_new;
  logic               gclk_rdata;

  posterior_bank u_posterior_bank (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .rd_en          (rd_valid),
    .rd_addr        (rd_col),
    .rd_data        (bank_word),
    .writeback_en   (writeback_en),
    .writeback_addr (writeback_addr),
    .writeback_data (posterior_new),
    .writeback_half (writeback_half),
    .load_en        (ld_valid),
    .load_addr      (ld_col),
    .load_data      (lane_word)
  );

  clock_gate u_gate_rdata (
    .clk     (clk),
    .enable  (bank_rdata_load),
    .scan_en (scan_en),
    .gclk    (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    bank_rdata <= bank_word;
  end

  // -------------------------------------------------------------------------
  // Variable-to-check FIFO
  // -------------------------------------------------------------------------
  logic [319:0] v2c_word;
  logic [319:0] fifo_mask;
  logic [319:0] fifo_word;
  logic [319:0] popped_word;

  // With 20 lanes, pass h keeps its words in elements 20h to 20h+19 through
  // the write mask, as the bank does, and a pop reads the half of its pass.
  // The pushed word is the sub-layer before p1_next_layer, two cycles late.
  if (LANES < 40) begin : g_fifo_pass
    logic push_pass_early;
    logic push_pass;
    logic pop_pass;

    always_ff @(posedge clk) begin
      push_pass_early <= !p1_next_layer[0];
      push_pass       <= push_pass_early;
    end

    always_ff @(posedge clk) begin
      if (fifo_pop) begin
        pop_pass <= p2_layer[0];
      end
    end

    assign v2c_word[319:8*LANES]    = v2c_word[8*LANES-1:0];
    assign fifo_mask                = push_pass ? {{8*LANES{1'b1}}, {8*LANES{1'b0}}}
                                                : {{8*LANES{1'b0}}, {8*LANES{1'b1}}};
    assign popped_word[8*LANES-1:0] = pop_pass ? fifo_word[319:8*LANES] : fifo_word[8*LANES-1:0];
    assign popped_word[319:8*LANES] = '0;
  end else begin : g_fifo_whole
    assign fifo_mask   = '1;
    assign popped_word = fifo_word;
  end

  v2c_fifo u_v2c_fifo (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .clear     (flush),
    .push      (fifo_push),
    .push_data (v2c_word),
    .push_mask (fifo_mask),
    .pop       (fifo_pop),
    .pop_data  (fifo_word)
  );

  // -------------------------------------------------------------------------
  // Message store
  // -------------------------------------------------------------------------
  logic [47*LANES-1:0] lane_message;
  logic [LANES/5-1:0]  next_load;
  logic [234:0]        next_message;
  logic [4:0]          next_parity;

  message_store u_message_store (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .clear        (flush),
    .fetch_start  (fetch_start),
    .fetch_layer  (p1_next_layer),
    .fetch_zero   (p1_next_zero),
    .store_start  (store_start),
    .store_layer  (store_layer),
    .lane_message (lane_message),
    .next_load    (next_load),
    .next_message (next_message),
    .next_parity  (next_parity)
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  // Lane i takes message slot i mod 5 of store beat i / 5
  logic [LANES-1:0] check_ok;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    check_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .clear         (lane_clear),
      .posterior     (lane_word[8*i +: 8]),
      .p1_edge       (p1_edge),
      .layer_advance (layer_advance),
      .acc_valid     (acc_valid),
      .acc_first     (acc_first),
      .acc_edge      (acc_edge),
      .acc_select    (acc_select),
      .message_load  (message_load),
      .offset        (offset),
      .v2c           (v2c_word[8*i +: 8]),
      .next_load     (next_load[i / 5]),
      .next_message  (next_message[47*(i % 5) +: 47]),
      .next_parity   (next_parity[i % 5]),
      .p2_edge_early (p2_edge),
      .popped        (popped_word[8*i +: 8]),
      .p2_edge_late  (p2_edge_late),
      .status_valid  (status_valid),
      .status_first  (status_first),
      .posterior_new (posterior_new[8*i +: 8]),
      .check_ok      (check_ok[i]),
      .message       (lane_message[47*i +: 47])
    );
  end

  // -------------------------------------------------------------------------
  // Output port registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lane_check <= '0;
    end else if (check_load) begin
      lane_check <= check_ok;
    end
  end

endmodule
