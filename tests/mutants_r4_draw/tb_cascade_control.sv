// ------------------------------------------------------------------
// tb_cascade_control.sv : cascade control idle after a reset
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_cascade_control;

  localparam int HALF_PERIOD = 4348;
  localparam int STEP_LIMIT  = 20;
  localparam int IDLE_CYCLES = 40;

  // ----------------------------------------------------------------
  // Clock and ports
  // ----------------------------------------------------------------

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic [2:0]  late_stages     = 3'd0;
  logic [31:0] late_groups     = '0;
  logic        win_next_ready  = 1'b0;
  logic        win_start       = 1'b0;
  logic        win_band_last   = 1'b0;
  logic        early_pass      = 1'b1;
  logic        score_pass      = 1'b1;
  logic        detection_space = 1'b0;

  logic        win_step;
  logic        win_reload;
  logic        read_valid;
  logic [7:0]  read_word;
  logic        early_accumulate;
  logic        early_first;
  logic [1:0]  early_next_stage;
  logic        mac_enable;
  logic        mac_accumulate;
  logic        mac_restart;
  logic        mac_use;
  logic        score_load;
  logic        score_compare;
  logic [1:0]  score_stage;
  logic        detection_write;
  logic        window_enter;
  logic        pair_valid;
  logic        decision;
  logic        decision_current;

  fulmar_cascade_control dut (
    .scan_en (1'b0),
    .*
  );

  always #HALF_PERIOD clk = ~clk;

  int errors = 0;

  task automatic clock_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // With no window ready, an idle control reads nothing, steps nowhere
  // and writes no detection, even with FIFO space.
  task automatic expect_idle(input string where);
    @(negedge clk);
    win_next_ready  = 1'b0;
    detection_space = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #1;
      if (read_valid || win_step || win_reload || detection_write || early_accumulate
          || mac_enable || score_load) begin
        errors++;
        $display("FAIL %s: read_valid %b win_step %b win_reload %b detection_write %b",
                 where, read_valid, win_step, win_reload, detection_write);
        break;
      end
    end
    @(negedge clk);
    detection_space = 1'b0;
  endtask

  // Reset held for three cycles with the clock running
  task automatic reset_pulse;
    @(negedge clk);
    win_next_ready = 1'b0;
    rst_n = 1'b0;
    clock_wait(3);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Step from idle into an early window, then stop offering windows
  task automatic enter_window(input string where);
    int cycles;

    @(negedge clk);
    win_next_ready = 1'b1;
    cycles = 0;
    while (!win_step && cycles < STEP_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    @(negedge clk);
    win_next_ready = 1'b0;
    if (cycles == STEP_LIMIT) begin
      errors++;
      $display("FAIL %s: no window step in %0d cycles", where, STEP_LIMIT);
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int cycles;

    clock_wait(4);
    rst_n = 1'b1;
    expect_idle("after the first reset");

    // Reset during an early window
    enter_window("early window");
    clock_wait(2);
    if (!read_valid) begin
      errors++;
      $display("FAIL early window: no stump reads");
    end
    reset_pulse();
    expect_idle("after a reset in an early window");

    // Reset while a passed window waits for FIFO space. Every early
    // stage passes and there are no late stages, so the window goes on
    // to wait for detection_space after its stage 3 decision.
    enter_window("passing window");
    cycles = 0;
    while (!decision && cycles < 2 * STEP_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!decision) begin
      errors++;
      $display("FAIL passing window: no stage 3 decision");
    end
    clock_wait(4);
    if (!read_valid || detection_write) begin
      errors++;
      $display("FAIL passing window: read_valid %b detection_write %b while waiting",
               read_valid, detection_write);
    end
    reset_pulse();
    expect_idle("after a reset in a window waiting to write");

    if (errors == 0) begin
      $display("PASS tb_cascade_control: idle after resets in 2 window states");
    end else begin
      $display("FAIL tb_cascade_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
