// ---------------------------------------------------------------------------
// edge_table.sv : schedule memory feeding the phase-1 and phase-2 streams
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module edge_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        fetch_enable,

  // Table writes, accepted only while fetch is off
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // Phase-1 stream
  output logic        p1_valid,
  output logic [14:0] p1_edge,
  input  logic        p1_pop,

  // Phase-2 stream
  output logic        p2_valid,
  output logic [14:0] p2_edge,
  input  logic        p2_pop
);

  // ---------------------------------------------------------------------------
  // Read slots
  // ---------------------------------------------------------------------------

  // Even cycles read for phase 1 and odd cycles for phase 2. A word holds two
  // edges, so each stream gets one edge a cycle from its own slot.
  localparam int LANES      = `CHERT_LANES;
  localparam int COUNT_BITS = (LANES == 80) ? 9 : 8;

  logic                  slot_q;
  logic [COUNT_BITS-1:0] p1_addr_q;
  logic [COUNT_BITS-1:0] p2_addr_q;
  logic [7:0]            p1_word;
  logic [7:0]            p2_word;
  logic       p1_want;
  logic       p2_want;
  logic       p1_read;
  logic       p2_read;
  logic       table_write;
  logic [29:0] edge_pair;

  // Bit 15 of each edge is zero by format and is not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign p1_read     = fetch_enable && !restart && !slot_q && p1_want;
  assign p2_read     = fetch_enable && !restart && slot_q && p2_want;
  assign table_write = wr_valid && !fetch_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q    <= 1'b0;
      p1_addr_q <= '0;
      p2_addr_q <= '0;
    end else begin
      slot_q <= !slot_q;
      if (restart) begin
        p1_addr_q <= '0;
        p2_addr_q <= '0;
      end else begin
        if (p1_read) begin
          p1_addr_q <= p1_addr_q + 1'b1;
        end
        if (p2_read) begin
          p2_addr_q <= p2_addr_q + 1'b1;
        end
      end
    end
  end

  // Each layer is 16 words. With two passes the streams read a layer's words
  // twice, so the counter's bit 4 is the pass and stays out of the address.
  if (LANES == 80) begin : g_two_pass
    assign p1_word = {p1_addr_q[8:5], p1_addr_q[3:0]};
    assign p2_word = {p2_addr_q[8:5], p2_addr_q[3:0]};
  end else begin : g_one_pass
    assign p1_word = p1_addr_q;
    assign p2_word = p2_addr_q;
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  sram_1p_256x32 u_sram (
    .clk   (clk),
    .en    (table_write || p1_read || p2_read),
    .wr    (table_write),
    .addr  (table_write ? wr_addr : (slot_q ? p2_word : p1_word)),
    .wdata (wr_data),
    .rdata (read_data)
  );

  assign edge_pair = {read_data[30:16], read_data[14:0]};

  // ---------------------------------------------------------------------------
  // Stream queues
  // ---------------------------------------------------------------------------

  edge_queue u_p1_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .want_read   (p1_want),
    .read_issued (p1_read),
    .read_data   (edge_pair),
    .head_valid  (p1_valid),
    .head_edge   (p1_edge),
    .pop         (p1_pop)
  );

  edge_queue u_p2_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .want_read   (p2_want),
    .read_issued (p2_read),
    .read_data   (edge_pair),
    .head_valid  (p2_valid),
    .head_edge   (p2_edge),
    .pop         (p2_pop)
  );

endmodule
