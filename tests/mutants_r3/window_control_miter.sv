// ------------------------------------------------------------------
// window_control_miter.sv : clean against changed window control
// ------------------------------------------------------------------

module window_control_miter (
  input logic       rst_n,
  input logic       level_start,
  input logic       front_level_end,
  input logic       sum_idle,
  input logic       row_commit,
  input logic       cols_known,
  input logic [7:0] last_col,
  input logic       win_step,
  input logic       win_reload,
  input logic       load_done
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
  // Both copies
  // ----------------------------------------------------------------

  // scan_en is held low, as in the equivalence check of the netlist. With
  // it high every gated flop loads on each clock, which in the netlist is
  // a scan shift and not a function of the RTL.

  typedef struct packed {
    logic        level_done;
    logic        band_finish;
    logic        win_next_ready;
    logic        win_start;
    logic [7:0]  win_x;
    logic [6:0]  win_y;
    logic        win_band_last;
    logic        win_level_last;
    logic        load_start;
    logic [2:0]  load_step;
    logic [7:0]  load_col;
    logic [17:0] row_slot;
    logic        step_shift;
  } outputs_t;

  outputs_t clean;
  outputs_t changed;

  window_control_clean u_clean (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .level_start     (level_start),
    .front_level_end (front_level_end),
    .level_done      (clean.level_done),
    .sum_idle        (sum_idle),
    .row_commit      (row_commit),
    .cols_known      (cols_known),
    .last_col        (last_col),
    .band_finish     (clean.band_finish),
    .win_next_ready  (clean.win_next_ready),
    .win_step        (win_step),
    .win_reload      (win_reload),
    .win_start       (clean.win_start),
    .win_x           (clean.win_x),
    .win_y           (clean.win_y),
    .win_band_last   (clean.win_band_last),
    .win_level_last  (clean.win_level_last),
    .load_start      (clean.load_start),
    .load_step       (clean.load_step),
    .load_col        (clean.load_col),
    .row_slot        (clean.row_slot),
    .load_done       (load_done),
    .step_shift      (clean.step_shift)
  );

  window_control_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .level_start     (level_start),
    .front_level_end (front_level_end),
    .level_done      (changed.level_done),
    .sum_idle        (sum_idle),
    .row_commit      (row_commit),
    .cols_known      (cols_known),
    .last_col        (last_col),
    .band_finish     (changed.band_finish),
    .win_next_ready  (changed.win_next_ready),
    .win_step        (win_step),
    .win_reload      (win_reload),
    .win_start       (changed.win_start),
    .win_x           (changed.win_x),
    .win_y           (changed.win_y),
    .win_band_last   (changed.win_band_last),
    .win_level_last  (changed.win_level_last),
    .load_start      (changed.load_start),
    .load_step       (changed.load_step),
    .load_col        (changed.load_col),
    .row_slot        (changed.row_slot),
    .load_done       (load_done),
    .step_shift      (changed.step_shift)
  );

  // ----------------------------------------------------------------
  // Equal outputs
  // ----------------------------------------------------------------

  always_comb begin
    assert (clean == changed);
  end

endmodule
