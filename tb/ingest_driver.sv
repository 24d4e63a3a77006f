// ---------------------------------------------------------------------------
// ingest_driver.sv : LLR stream source with gaps and frame lengths
// ---------------------------------------------------------------------------

module ingest_driver (
  input  logic        clk,
  output logic        ingest_valid,
  output logic [63:0] ingest_data,
  output logic        ingest_last,
  input  logic        ingest_ready
);

  localparam int BEATS      = 1280;
  localparam int MAX_FRAMES = 16;

  logic [63:0] frame_beats [MAX_FRAMES * BEATS];
  logic [15:0] frame_lengths [MAX_FRAMES];

  int gap_percent;
  int beats_sent;
  int stall_cycles;
  int frames_sent;
  bit abort_request;
  bit busy;

  initial begin
    gap_percent = 0;
    beats_sent = 0;
    stall_cycles = 0;
    frames_sent = 0;
    abort_request = 0;
    busy = 0;
    ingest_valid = 0;
    ingest_data = '0;
    ingest_last = 0;
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load(input string folder, input int frame_count);
    for (int i = 0; i < MAX_FRAMES; i++) frame_lengths[i] = '1;
    $readmemh({folder, "/frames.hex"}, frame_beats, 0, frame_count * BEATS - 1);
    $readmemh({folder, "/lengths.hex"}, frame_lengths, 0, frame_count - 1);
  endtask

  // ---------------------------------------------------------------------------
  // One frame
  // ---------------------------------------------------------------------------
  // Beats past the 1280th repeat the frame from beat 0, as the case files state.
  task automatic send_frame(input int index, output bit completed);
    int length;
    int beat;
    length = frame_lengths[index];
    beat = 0;
    busy = 1;
    completed = 0;
    while (beat < length && !abort_request) begin
      @(negedge clk);
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        ingest_valid = 0;
        ingest_last = 0;
        @(posedge clk);
      end else begin
        ingest_valid = 1;
        ingest_data = frame_beats[index * BEATS + (beat % BEATS)];
        ingest_last = (beat == length - 1);
        @(posedge clk);
        if (ingest_ready) begin
          beat++;
          beats_sent++;
        end else begin
          stall_cycles++;
        end
      end
    end
    @(negedge clk);
    ingest_valid = 0;
    ingest_last = 0;
    completed = (beat == length);
    if (completed) frames_sent++;
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // One-beat frames back to back
  // ---------------------------------------------------------------------------
  // Each beat carries ingest_last, so every taken beat ends a wrong-length frame
  task automatic send_one_beat_frames(input int count);
    int sent;
    sent = 0;
    busy = 1;
    while (sent < count) begin
      @(negedge clk);
      ingest_valid = 1;
      ingest_data = frame_beats[0];
      ingest_last = 1;
      @(posedge clk);
      if (ingest_ready) begin
        sent++;
        beats_sent++;
      end else begin
        stall_cycles++;
      end
    end
    @(negedge clk);
    ingest_valid = 0;
    ingest_last = 0;
    busy = 0;
  endtask

endmodule
