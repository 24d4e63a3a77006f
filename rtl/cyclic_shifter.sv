// ---------------------------------------------------------------------------
// cyclic_shifter.sv : bank-to-lane rotation by 0 to 159 elements
// ---------------------------------------------------------------------------
`include "chert_config.svh"

module cyclic_shifter (
  input  logic                                     clk,

  // Bank words and selects, cycle 3
  input  logic [3:0][319:0]                        bank_rdata,
  input  logic [3:0][5:0]                          source_shift,
  input  logic [3:0][1:0]                          destination_quotient,
  input  logic [3:0][5:0]                          destination_shift,
  input  logic [1:0]                               unload_quotient,
  input  logic [5:0]                               unload_shift,

  // Load word and enables, cycle 4
  input  logic [3:0]                               destination_load,
  input  logic [639:0]                             stg_rd_data,
  input  logic                                     unload_enable,

  // Cycle 5
  output logic [3:0][8*`CHERT_PARTITION_LANES-1:0] lane_wdata,
  output logic [159:0]                             unl_bits
);

  // ---------------------------------------------------------------------------
  // Source slices
  // ---------------------------------------------------------------------------

  logic [3:0][319:0] rotated;

  source_rotator u_source_0 (
    .clk        (clk),
    .bank_rdata (bank_rdata[0]),
    .shift      (source_shift[0]),
    .rotated    (rotated[0])
  );

  source_rotator u_source_1 (
    .clk        (clk),
    .bank_rdata (bank_rdata[1]),
    .shift      (source_shift[1]),
    .rotated    (rotated[1])
  );

  source_rotator u_source_2 (
    .clk        (clk),
    .bank_rdata (bank_rdata[2]),
    .shift      (source_shift[2]),
    .rotated    (rotated[2])
  );

  source_rotator u_source_3 (
    .clk        (clk),
    .bank_rdata (bank_rdata[3]),
    .shift      (source_shift[3]),
    .rotated    (rotated[3])
  );

  // ---------------------------------------------------------------------------
  // Destination slices
  // ---------------------------------------------------------------------------

  // The staging word carries 4-bit LLRs, so each slice takes its 40 LLRs
  // (160 bits) and widens them itself to keep the load bus across the spine
  // at half width.
  destination_select #(.PARTITION(0)) u_destination_0 (
    .clk        (clk),
    .rotated    (rotated),
    .load_llr   (stg_rd_data[159:0]),
    .load       (destination_load[0]),
    .quotient   (destination_quotient[0]),
    .shift      (destination_shift[0]),
    .lane_wdata (lane_wdata[0])
  );

  destination_select #(.PARTITION(1)) u_destination_1 (
    .clk        (clk),
    .rotated    (rotated),
    .load_llr   (stg_rd_data[319:160]),
    .load       (destination_load[1]),
    .quotient   (destination_quotient[1]),
    .shift      (destination_shift[1]),
    .lane_wdata (lane_wdata[1])
  );

  destination_select #(.PARTITION(2)) u_destination_2 (
    .clk        (clk),
    .rotated    (rotated),
    .load_llr   (stg_rd_data[479:320]),
    .load       (destination_load[2]),
    .quotient   (destination_quotient[2]),
    .shift      (destination_shift[2]),
    .lane_wdata (lane_wdata[2])
  );

  destination_select #(.PARTITION(3)) u_destination_3 (
    .clk        (clk),
    .rotated    (rotated),
    .load_llr   (stg_rd_data[639:480]),
    .load       (destination_load[3]),
    .quotient   (destination_quotient[3]),
    .shift      (destination_shift[3]),
    .lane_wdata (lane_wdata[3])
  );

  // ---------------------------------------------------------------------------
  // Unload path
  // ---------------------------------------------------------------------------

  logic [3:0][39:0] sign;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 40; j++) begin
        sign[p][j] = rotated[p][8*j + 7];
      end
    end
  end

  unload_select u_unload_select (
    .clk      (clk),
    .sign     (sign),
    .enable   (unload_enable),
    .quotient (unload_quotient),
    .shift    (unload_shift),
    .unl_bits (unl_bits)
  );

endmodule
