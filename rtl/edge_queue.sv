// ---------------------------------------------------------------------------
// edge_queue.sv : three-word queue of edge-table reads
// ---------------------------------------------------------------------------
module edge_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Table reads
  output logic        want_read,
  input  logic        read_issued,
  input  logic [29:0] read_data,

  // One edge per pop, low half of a word first
  output logic        head_valid,
  output logic [14:0] head_edge,
  input  logic        pop
);

  logic [29:0] word_q [3];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [1:0]  count_q;
  logic        half_q;
  logic        in_flight_q;
  logic        word_done;
  logic [29:0] head_word;

  // Three words, so a read on every second cycle keeps one edge a cycle
  // flowing whatever the phase of the slot against the pops.
  assign want_read  = (2'(count_q) + 2'(in_flight_q)) < 2'd3;
  assign head_valid = count_q != 2'd0;
  assign head_word  = (read_ptr_q == 2'd2) ? word_q[2] : (read_ptr_q[0] ? word_q[1] : word_q[0]);
  assign head_edge  = half_q ? head_word[29:15] : head_word[14:0];
  assign word_done  = pop && half_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      half_q      <= 1'b0;
      in_flight_q <= 1'b0;
    end else begin
      in_flight_q <= read_issued;

      if (in_flight_q) begin
        write_ptr_q <= (write_ptr_q == 2'd2) ? 2'd0 : write_ptr_q + 2'd1;
      end

      if (pop) begin
        half_q <= !half_q;
      end
      if (word_done) begin
        read_ptr_q <= (read_ptr_q == 2'd2) ? 2'd0 : read_ptr_q + 2'd1;
      end

      count_q <= count_q + 2'(in_flight_q) - 2'(word_done);
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight_q) begin
      word_q[write_ptr_q] <= read_data;
    end
  end

  // The checks start with the first reset: until then the flops hold their
  // power-up values, which a gate-level run from all ones sets to one.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  pop_when_empty : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
