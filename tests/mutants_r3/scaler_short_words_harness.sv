// ------------------------------------------------------------------
// scaler_short_words_harness.sv : scaler words that leave lane 3
// ------------------------------------------------------------------

module scaler_short_words_harness (
  input logic        rst_n,
  input logic        level_start,
  input logic [15:0] level_ratio,
  input logic [10:0] out_width,
  input logic [63:0] beat_data,
  input logic        beat_first,
  input logic        beat_last,
  input logic        beat_valid,
  input logic        word_ready
);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  // The clock toggles on every solver step, so the gate latches see
  // both clock phases and the inputs may change in either.
  logic clk = 1'b0;
  logic [1:0] age = 2'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Reset over the first rising edge, free afterwards
  always_comb begin
    if (age < 2'd3) begin
      assume (!rst_n);
    end
  end

  // ----------------------------------------------------------------
  // Scaler
  // ----------------------------------------------------------------

  // All ports after idle are internal signals that the proof script
  // brings out of the scaler.
  logic        beat_ready;
  logic [31:0] word_data;
  logic        word_valid;
  logic        idle;
  logic        word_push;
  logic        lane3_hit;
  logic [10:0] produced;
  logic        tail;
  logic        batch_valid;
  logic        batch_complete;
  logic [2:0]  batch_count;
  logic [1:0]  batch_lane;
  logic        lanes_valid;
  logic        lanes_complete;
  logic [2:0]  lanes_count;
  logic        pend_valid;
  logic [1:0]  window_count;

  fulmar_scaler_horizontal u_scaler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .level_start      (level_start),
    .level_ratio      (level_ratio),
    .out_width        (out_width),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .idle             (idle),
    .word_push        (word_push),
    .\g_lane[3].hit   (lane3_hit),
    .produced_q       (produced),
    .tail_q           (tail),
    .batch_valid_q    (batch_valid),
    .batch_complete_q (batch_complete),
    .batch_count_q    (batch_count),
    .batch_lane_q     (batch_lane),
    .lanes_valid_q    (lanes_valid),
    .lanes_complete_q (lanes_complete),
    .lanes_count_q    (lanes_count),
    .pend_valid_q     (pend_valid),
    .window_count_q   (window_count)
  );

  // ----------------------------------------------------------------
  // Level settings
  // ----------------------------------------------------------------

  // The output width is settled before the first beat of a level and
  // held until the next level starts on an idle scaler
  logic        level_open;
  logic [10:0] held_width = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_open <= 1'b0;
    end else if (level_start) begin
      level_open <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      level_open <= 1'b1;
    end
  end

  always @($global_clock) begin
    held_width <= out_width;
  end

  always_comb begin
    assume (out_width != 11'd0);
    if (level_start) begin
      assume (idle);
    end
    if (level_open) begin
      assume (out_width == held_width);
    end
  end

  // ----------------------------------------------------------------
  // Pushes within a row
  // ----------------------------------------------------------------

  // The word FIFO keeps order, so the n-th word pushed in a row is also
  // the n-th word popped, and a claim on pushes holds for the popped words.
  logic [9:0] row_words;
  logic [9:0] push_index;
  logic       last_push;

  assign row_words = 10'(({1'b0, out_width} + 12'd3) >> 2);
  assign last_push = (push_index == row_words - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= '0;
    end else if (level_start) begin
      push_index <= '0;
    end else if (word_push) begin
      push_index <= last_push ? 10'd0 : push_index + 10'd1;
    end
  end

  // ----------------------------------------------------------------
  // Claim
  // ----------------------------------------------------------------

  // A push whose batch leaves lane 3 is the last word of a row, and lane 3
  // of that word lies past the output width
  always_comb begin
    if (rst_n && word_push && !lane3_hit) begin
      assert (last_push);
      assert (out_width[1:0] != 2'd0);
    end
  end

  // ----------------------------------------------------------------
  // Supporting invariants
  // ----------------------------------------------------------------

  // Words that the row has completed so far, against those pushed or on
  // their way. A row ends with its produced count at out_width, so a row
  // in its tail owes none. The batch and interpolation stages may still
  // hold the last word of one row and the first of the next.
  logic [10:0] words_owed;
  logic [10:0] words_done;
  logic [10:0] words_before_batch;

  assign words_owed         = tail ? 11'd0 : 11'(produced >> 2);
  assign words_done         = 11'(push_index) + 11'(batch_complete) + 11'(lanes_complete);
  assign words_before_batch = 11'(push_index) + 11'(lanes_complete);

  always_comb begin
    if (rst_n) begin
      if (!level_open) begin
        assert (produced == 11'd0 && !tail && !batch_valid && !lanes_valid);
        assert (push_index == 10'd0 && !pend_valid && window_count == 2'd0);
      end

      assert (produced <= out_width);
      assert (tail == (produced == out_width));
      assert (push_index < row_words);

      assert (!batch_complete || batch_valid);
      assert (!lanes_complete || lanes_valid);
      assert (!batch_valid || (batch_count != 3'd0 && batch_count <= 3'd4));
      assert (!lanes_valid || (lanes_count != 3'd0 && lanes_count <= 3'd4));

      // The second and third terms are a row boundary inside the pipeline,
      // the third only with one word to a row
      assert (words_done == words_owed ||
              words_done == words_owed + 11'(row_words) ||
              words_done == words_owed + 11'(row_words) * 2);

      // The claim one stage earlier
      if (batch_complete && {1'b0, batch_lane} + batch_count < 3'd4) begin
        assert (out_width[1:0] != 2'd0);
        assert (words_before_batch == 11'(row_words) - 11'd1 ||
                words_before_batch == 11'(row_words) * 2 - 11'd1);
      end
    end
  end

endmodule
