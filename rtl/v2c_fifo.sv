// ---------------------------------------------------------------------------
// v2c_fifo.sv : variable-to-check FIFO between the two phases
// ---------------------------------------------------------------------------
module v2c_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         push,
  input  logic [319:0] push_data,
  input  logic [319:0] push_mask,
  input  logic         pop,
  output logic [319:0] pop_data
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // Macro k holds lanes 8k to 8k+7
  for (genvar k = 0; k < 5; k++) begin : g_macro
    sram_2p_128x64 u_ram (
      .clk     (clk),
      .rd_en   (pop),
      .rd_addr (read_pointer),
      .rd_data (pop_data[64*k +: 64]),
      .wr_en   (push),
      .wr_addr (write_pointer),
      .wr_data (push_data[64*k +: 64]),
      .wr_mask (push_mask[64*k +: 64])
    );
  end

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // A pop of the entry being pushed would read unknown data
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || clear) !(push && pop && write_pointer == read_pointer));

endmodule
