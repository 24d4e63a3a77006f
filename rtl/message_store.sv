// ---------------------------------------------------------------------------
// message_store.sv : compressed check messages of every layer
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module message_store (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clear,

  input  logic                                 fetch_start,
  input  logic [`CHERT_LAYER_BITS-1:0]         fetch_layer,
  input  logic                                 fetch_zero,
  input  logic                                 store_start,
  input  logic [`CHERT_LAYER_BITS-1:0]         store_layer,
  input  logic [47*`CHERT_PARTITION_LANES-1:0] lane_message,

  output logic [`CHERT_PARTITION_LANES/5-1:0]  next_load,
  output logic [234:0]                         next_message,
  output logic [4:0]                           next_parity
);

  // A beat carries five lanes. With two passes a layer's eight beats are two
  // passes of four, and the layer field's low bit, the pass, becomes the
  // beat's high bit, so the address is still layer x 8 + beat.
  localparam int BEATS     = `CHERT_PARTITION_LANES / 5;
  localparam int BEAT_BITS = $clog2(BEATS);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // -------------------------------------------------------------------------
  // Port sharing
  // -------------------------------------------------------------------------
  // Reads are decided on even cycles and writes on odd ones, so the single
  // port never sees both. Each layer needs eight beats in each direction,
  // each pass four.
  logic odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  // -------------------------------------------------------------------------
  // Fetch and store sequencing
  // -------------------------------------------------------------------------
  logic                         fetch_pending;
  logic [BEAT_BITS-1:0]         fetch_beat;
  logic [`CHERT_LAYER_BITS-1:0] fetch_layer_q;
  logic                         fetch_issue;
  logic                         store_pending;
  logic [BEAT_BITS-1:0]         store_beat;
  logic [`CHERT_LAYER_BITS-1:0] store_layer_q;
  logic                         store_issue;

  assign fetch_issue = fetch_pending && !odd_cycle;
  assign store_issue = store_pending && odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_pending <= 1'b0;
    end else if (fetch_start && !fetch_zero) begin
      fetch_pending <= 1'b1;
    end else if (fetch_issue && fetch_beat == LAST_BEAT) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_beat    <= '0;
      fetch_layer_q <= fetch_layer;
    end else if (fetch_issue) begin
      fetch_beat <= fetch_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      store_pending <= 1'b0;
    end else if (store_start) begin
      store_pending <= 1'b1;
    end else if (store_issue && store_beat == LAST_BEAT) begin
      store_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      store_beat    <= '0;
      store_layer_q <= store_layer;
    end else if (store_issue) begin
      store_beat <= store_beat + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Access registers
  // -------------------------------------------------------------------------
  logic         access_en;
  logic         access_write;
  logic [6:0]   access_addr;
  logic [234:0] access_wdata;
  logic [234:0] beat_messages;
  logic         gclk_wdata;

  always_comb begin
    beat_messages = '0;
    for (int b = 0; b < BEATS; b++) begin
      if (store_beat == BEAT_BITS'(b)) begin
        beat_messages = lane_message[235*b +: 235];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      access_en <= 1'b0;
    end else begin
      access_en <= fetch_issue || store_issue;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= store_issue;
    access_addr  <= store_issue ? {store_layer_q, store_beat} : {fetch_layer_q, fetch_beat};
  end

  clock_gate u_gate_wdata (
    .clk     (clk),
    .enable  (store_issue),
    .scan_en (scan_en),
    .gclk    (gclk_wdata)
  );

  always_ff @(posedge gclk_wdata) begin
    access_wdata <= beat_messages;
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------
  // A flush cancels the access already in its register and the one being
  // decided, so no message write from before the flush reaches the macro.
  // Lane messages hold 5-bit magnitudes; the stored word keeps the 7-bit
  // fields of the message format, with the two upper bits and bit 255 zero.
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic [234:0] read_messages;

  always_comb begin
    ram_wdata = '0;
    for (int m = 0; m < 5; m++) begin
      ram_wdata[51*m +: 5]      = access_wdata[47*m +: 5];
      ram_wdata[51*m + 7 +: 5]  = access_wdata[47*m + 5 +: 5];
      ram_wdata[51*m + 14 +: 37] = access_wdata[47*m + 10 +: 37];
    end
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      read_messages[47*m +: 5]      = ram_rdata[51*m +: 5];
      read_messages[47*m + 5 +: 5]  = ram_rdata[51*m + 7 +: 5];
      read_messages[47*m + 10 +: 37] = ram_rdata[51*m + 14 +: 37];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    sram_1p_128x64 u_ram (
      .clk   (clk),
      .en    (access_en && !clear),
      .wr    (access_write),
      .addr  (access_addr),
      .wdata (ram_wdata[64*k +: 64]),
      .rdata (ram_rdata[64*k +: 64])
    );
  end

  // -------------------------------------------------------------------------
  // Read return and broadcast
  // -------------------------------------------------------------------------
  logic                 return_pending;
  logic                 return_valid;
  logic [BEAT_BITS-1:0] return_beat;
  logic [BEAT_BITS-1:0] return_beat_q;
  logic                 capture;
  logic                 gclk_next;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      return_pending <= 1'b0;
      return_valid   <= 1'b0;
    end else begin
      return_pending <= fetch_issue;
      return_valid   <= return_pending;
    end
  end

  always_ff @(posedge clk) begin
    return_beat   <= fetch_beat;
    return_beat_q <= return_beat;
  end

  assign capture = return_valid || (fetch_start && fetch_zero) || clear || !rst_n;

  clock_gate u_gate_next (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (gclk_next)
  );

  // A zero fetch broadcasts the all-zero message to every lane at once
  always_ff @(posedge gclk_next) begin
    if (return_valid && !clear && rst_n) begin
      next_message <= read_messages;
    end else begin
      next_message <= '0;
    end
  end

  // Sign parity and the lane strobe follow the broadcast word by one cycle.
  // Reads come at most every other cycle, so the word still holds when the
  // lanes load it, and the parity tree is kept out of the macro's stage.
  logic [BEATS-1:0] load_pending;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 5; m++) begin
      next_parity[m] <= ^next_message[47*m + 15 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_pending <= '0;
      next_load    <= '0;
    end else begin
      next_load <= load_pending;
      if (fetch_start && fetch_zero) begin
        load_pending <= '1;
      end else if (return_valid) begin
        load_pending <= BEATS'(1) << return_beat_q;
      end else begin
        load_pending <= '0;
      end
    end
  end

endmodule
