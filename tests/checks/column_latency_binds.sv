// ---------------------------------------------------------------------------
// column_latency_binds.sv : latency probes bound into the RTL
// ---------------------------------------------------------------------------
// The sign-off bench may not observe the design's inside, so these probes
// are added only by the own latency check, which compiles them after the
// bench.
`include "chert_config.svh"

module column_issue_probe (
  input logic       clk,
  input logic       rd_valid,
  input logic       p1_valid,
  input logic [6:0] rd_col,
  input logic [7:0] shift_d
);

  initial column_probes::sequencer_bound = 1;

  always @(negedge clk) begin
    if (column_probes::measuring && rd_valid === 1'b1 && p1_valid === 1'b1) begin
      column_probes::issue_t issue;
      issue.cycle = column_probes::cycle;
      issue.column = rd_col;
      issue.shift = shift_d;
      issue.known = 0;
      issue.expected = '0;
      column_probes::issues.push_back(issue);
    end
  end

endmodule

module partition_word_probe (
  input logic         clk,
  input logic [319:0] bank_rdata
);

  int partition;

  initial begin
    partition = column_probes::path_index($sformatf("%m"), "u_partition_");
    if (partition >= 0 && partition < column_probes::PARTITIONS) column_probes::partition_bound[partition] = 1;
    else column_probes::misplaced.push_back($sformatf("%m"));
  end

  always @(negedge clk) begin
    if (column_probes::measuring && partition >= 0 && partition < column_probes::PARTITIONS) begin
      column_probes::bank_sample[partition] = bank_rdata;
    end
  end

endmodule

module lane_input_probe (
  input logic       clk,
  input logic [7:0] posterior_in
);

  int partition;
  int lane;
  bit placed;

  initial begin
    partition = column_probes::path_index($sformatf("%m"), "u_partition_");
    lane = column_probes::path_index($sformatf("%m"), "g_lane[");
    placed = partition >= 0 && partition < column_probes::PARTITIONS && lane >= 0 && lane < column_probes::LANES;
    if (placed) column_probes::lane_bound[partition][lane] = 1;
    else column_probes::misplaced.push_back($sformatf("%m"));
  end

  always @(negedge clk) begin
    if (column_probes::measuring && placed) column_probes::lane_sample[partition][8*lane +: 8] = posterior_in;
  end

endmodule

bind layer_sequencer column_issue_probe u_column_issue_probe (
  .clk      (clk),
  .rd_valid (ctl_rd_valid),
  .p1_valid (p1_valid),
  .rd_col   (ctl_rd_col),
  .shift_d  (shift_d)
);

bind `CHERT_PARTITION partition_word_probe u_partition_word_probe (
  .clk        (clk),
  .bank_rdata (bank_rdata)
);

bind check_lane lane_input_probe u_lane_input_probe (
  .clk          (clk),
  .posterior_in (posterior_in)
);

