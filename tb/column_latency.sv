// ---------------------------------------------------------------------------
// column_latency.sv : column address to lane input latency monitor
// ---------------------------------------------------------------------------
`include "chert_config.svh"

package column_probes;

  // A bank word holds 40 elements at either lane count, and a partition has
  // 40 or 20 lanes
  localparam int PARTITIONS = 4;
  localparam int ELEMENTS   = 40;
  localparam int LANES      = `CHERT_PARTITION_LANES;
  localparam int PROBES     = 1 + PARTITIONS + PARTITIONS * LANES;

  typedef struct {
    longint                             cycle;
    int                                 column;
    int                                 shift;
    bit                                 known;
    logic [PARTITIONS-1:0][8*LANES-1:0] expected;
  } issue_t;

  // ---------------------------------------------------------------------------
  // Probe registry
  // ---------------------------------------------------------------------------
  bit    sequencer_bound;
  bit    partition_bound [PARTITIONS];
  bit    lane_bound [PARTITIONS][LANES];
  string misplaced [$];

  // ---------------------------------------------------------------------------
  // Samples, taken on the falling clk edge of cycle `cycle`
  // ---------------------------------------------------------------------------
  bit                                 measuring;
  longint                             cycle;
  issue_t                             issues [$];
  logic [PARTITIONS-1:0][319:0]       bank_sample;
  logic [PARTITIONS-1:0][8*LANES-1:0] lane_sample;

  // Number after key in a hierarchical name, -1 when absent
  function automatic int path_index(input string path, input string key);
    int value;
    int position;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        position = start + key.len();
        if (position >= path.len() || path.getc(position) < "0" || path.getc(position) > "9") return -1;
        while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
          value = value * 10 + (path.getc(position) - "0");
          position++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic int bound_count();
    int count;
    count = sequencer_bound;
    for (int p = 0; p < PARTITIONS; p++) begin
      count += partition_bound[p];
      for (int j = 0; j < LANES; j++) count += lane_bound[p][j];
    end
    return count;
  endfunction

endpackage

// ---------------------------------------------------------------------------
// Matching of issues to lane inputs
// ---------------------------------------------------------------------------
module column_latency_monitor (
  input logic clk
);

  import column_probes::*;

  localparam int RD_LAT  = 3;
  localparam int WINDOW  = 15;
  localparam int LIMIT   = 10;
  localparam int HISTORY = 64;

  logic [PARTITIONS-1:0][8*LANES-1:0] lane_history [HISTORY];

  bit     started;
  int     issued;
  int     retired;
  int     next_issue [PARTITIONS];
  longint last_arrival [PARTITIONS];
  longint scanned [PARTITIONS];
  int     matched [PARTITIONS];
  int     worst [PARTITIONS];
  int     best [PARTITIONS];
  string  problems [$];

  // Measures only with every probe in place. The probes register in their own initial blocks, so
  // the count is taken after the first clk edge.
  task automatic start();
    @(negedge clk);
    started = 1;
    issued = 0;
    retired = 0;
    issues.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      next_issue[p] = 0;
      last_arrival[p] = -1;
      scanned[p] = -1;
      matched[p] = 0;
      worst[p] = -1;
      best[p] = WINDOW + 1;
    end
    measuring = bound_count() == PROBES && misplaced.size() == 0;
  endtask

  function automatic void unmatched(input int partition, input issue_t issue, input string why);
    if (problems.size() < 8) begin
      problems.push_back($sformatf("column %0d (d %0d) issued in cycle %0d %s at u_partition_%0d", issue.column,
                                   issue.shift, issue.cycle, why, partition));
    end else if (problems.size() == 8) begin
      problems.push_back("further unmatched columns not listed");
    end
  endfunction

  // Lane j of partition p takes stored[(40p + j + d) mod 160], and stored element m is element
  // m mod 40 of partition m / 40's bank_rdata, which holds the issue's read from RD_LAT cycles
  // after it. With 20 lanes d is the shift of the pass, which the issue carries.
  function automatic logic [PARTITIONS-1:0][8*LANES-1:0] rotated_word(input int shift);
    logic [PARTITIONS-1:0][8*LANES-1:0] word;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < LANES; j++) begin
        int m;
        m = (ELEMENTS * p + j + shift) % (PARTITIONS * ELEMENTS);
        word[p][8*j +: 8] = bank_sample[m / ELEMENTS][8*(m % ELEMENTS) +: 8];
      end
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (measuring) begin
      longint now;
      now = cycle;
      lane_history[now % HISTORY] = lane_sample;

      // Expected words
      for (int i = 0; i < issues.size(); i++) begin
        if (!issues[i].known && issues[i].cycle + RD_LAT == now) begin
          issues[i].expected = rotated_word(issues[i].shift);
          issues[i].known = 1;
        end
      end

      // In order per partition, from the cycle after the previous arrival. A word
      // arrives where it follows the previous arrival or replaces another word,
      // so a word held from earlier (a zero column, say) is not taken as new.
      for (int p = 0; p < PARTITIONS; p++) begin
        while (next_issue[p] < issues.size() && issues[next_issue[p]].known) begin
          issue_t issue;
          longint from;
          longint arrival;
          issue = issues[next_issue[p]];
          from = issue.cycle + 1;
          if (last_arrival[p] + 1 > from) from = last_arrival[p] + 1;
          if (scanned[p] + 1 > from) from = scanned[p] + 1;
          arrival = -1;
          for (longint c = from; c <= now && arrival < 0; c++) begin
            if (lane_history[c % HISTORY][p] === issue.expected[p]
                && (c - 1 == last_arrival[p] || lane_history[(c - 1) % HISTORY][p] !== issue.expected[p])) begin
              arrival = c;
            end
          end
          if (arrival >= 0) begin
            int latency;
            latency = int'(arrival - issue.cycle);
            matched[p]++;
            if (latency > worst[p]) worst[p] = latency;
            if (latency < best[p]) best[p] = latency;
            last_arrival[p] = arrival;
          end else if (now - issue.cycle >= WINDOW) begin
            unmatched(p, issue, $sformatf("not seen within %0d cycles", WINDOW));
          end else begin
            scanned[p] = now;
            break;
          end
          scanned[p] = -1;
          next_issue[p]++;
        end
      end

      // Retire issues that every partition has passed
      while (issues.size() > 0 && next_issue[0] > 0 && next_issue[1] > 0 && next_issue[2] > 0 && next_issue[3] > 0) begin
        void'(issues.pop_front());
        retired++;
        for (int p = 0; p < PARTITIONS; p++) next_issue[p]--;
      end
    end
    cycle++;
  end

  // Figures, and the failures for the bench to report
  function automatic void report(ref string failures [$]);
    int count;
    int total_worst;
    int total_best;
    count = bound_count();
    started = 0;
    if (!measuring) begin
      $display("column latency not measured: %0d of %0d probes bound%s", count, PROBES,
               misplaced.size() > 0 ? $sformatf(", %0d misplaced", misplaced.size()) : "");
      return;
    end
    measuring = 0;

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = next_issue[p]; i < issues.size(); i++) unmatched(p, issues[i], "still in flight at the end");
    end
    issued = retired + issues.size();

    total_worst = -1;
    total_best = WINDOW + 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (matched[p] > 0) $display("FIGURE column_latency_p%0d %0d", p, worst[p]);
      if (worst[p] > total_worst) total_worst = worst[p];
      if (best[p] < total_best) total_best = best[p];
    end
    $display("column latency: %0d phase-1 columns issued, matched %0d %0d %0d %0d in u_partition_0 to 3", issued,
             matched[0], matched[1], matched[2], matched[3]);
    if (total_worst >= 0) begin
      $display("FIGURE column_latency_max %0d", total_worst);
      $display("FIGURE column_latency_spread %0d", total_worst - total_best);
    end

    foreach (problems[i]) failures.push_back(problems[i]);
    if (issued == 0) failures.push_back("no phase-1 column issued while the latency was measured");
    for (int p = 0; p < PARTITIONS; p++) begin
      if (matched[p] > 0 && worst[p] > LIMIT) begin
        failures.push_back($sformatf("column latency %0d cycles at u_partition_%0d, limit %0d", worst[p], p, LIMIT));
      end
    end
    if (total_worst >= 0 && total_worst != total_best) begin
      failures.push_back($sformatf("column latency spread %0d cycles (%0d to %0d) over the instances",
                                   total_worst - total_best, total_best, total_worst));
    end
  endfunction

endmodule
