// ---------------------------------------------------------------------------
// frame_staging.sv : one-frame LLR buffer between ingest and load
// ---------------------------------------------------------------------------

module frame_staging (
  input  logic         clk,
  input  logic         rst_n,

  // Ingest writes
  input  logic         stg_wr_valid,
  input  logic [10:0]  stg_wr_beat,
  input  logic [63:0]  stg_wr_data,
  input  logic         stg_frame_done,

  // Column reads for the load
  input  logic         stg_rd_valid,
  input  logic [6:0]   stg_rd_col,
  output logic [639:0] stg_rd_data,

  // Frame handover
  input  logic         seq_stg_release,
  output logic         stg_full
);

  // ---------------------------------------------------------------------------
  // Write placement
  // ---------------------------------------------------------------------------

  // Beat w goes to RAM w mod 10 at address w / 10. Beats arrive in order from
  // 0, so both are counted instead of divided.
  logic [3:0]  next_ram_q;
  logic [6:0]  next_addr_q;
  logic [3:0]  target_ram;
  logic [6:0]  target_addr;
  logic        write_valid_q;
  logic [3:0]  write_ram_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;

  always_comb begin
    if (stg_wr_beat == '0) begin
      target_ram  = '0;
      target_addr = '0;
    end else begin
      target_ram  = next_ram_q;
      target_addr = next_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ram_q    <= '0;
      next_addr_q   <= '0;
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= stg_wr_valid;
      if (stg_wr_valid) begin
        if (target_ram == 4'd9) begin
          next_ram_q  <= '0;
          next_addr_q <= target_addr + 7'd1;
        end else begin
          next_ram_q  <= target_ram + 4'd1;
          next_addr_q <= target_addr;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stg_wr_valid) begin
      write_ram_q  <= target_ram;
      write_addr_q <= target_addr;
      write_data_q <= stg_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // The load reads a column three cycles after its issue, so full is held
  // for three cycles after the release. The last column read then still
  // finds the frame held and no write of the next frame can meet it.
  logic [3:1] release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_full  <= 1'b0;
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:1], seq_stg_release};
      if (stg_frame_done) begin
        stg_full <= 1'b1;
      end else if (release_q[3]) begin
        stg_full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 10; m++) begin : g_ram
    logic write_here;

    assign write_here = write_valid_q && (write_ram_q == 4'(m));

    sram_1p_128x64 u_sram (
      .clk   (clk),
      .en    (write_here || stg_rd_valid),
      .wr    (write_here),
      .addr  (write_here ? write_addr_q : stg_rd_col),
      .wdata (write_data_q),
      .rdata (stg_rd_data[64*m +: 64])
    );
  end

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

  beat_in_order : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    stg_wr_valid |-> stg_wr_beat == 11'(target_addr) * 11'd10 + 11'(target_ram));

  read_or_write : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(stg_rd_valid && write_valid_q));

  write_while_open : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    stg_wr_valid |-> !stg_full);

  read_while_held : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    stg_rd_valid |-> stg_full);

endmodule
