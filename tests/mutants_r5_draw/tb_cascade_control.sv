// ------------------------------------------------------------------
// tb_cascade_control.sv : cascade control after resets mid-window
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

  fulmar_cascade_control dut (.*);

  always #HALF_PERIOD clk = ~clk;

  int errors = 0;
  int resets = 0;

  task automatic clock_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic report(input string where, input string what);
    errors++;
    $display("FAIL %s: %s", where, what);
  endtask

  // ----------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------

  // Reset asserted for three running clock cycles
  task automatic core_reset;
    @(negedge clk);
    win_next_ready = 1'b0;
    rst_n          = 1'b0;
    clock_wait(3);
    @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  // With no window offered, a reset control must stay quiet even though
  // the detection FIFO has space.
  task automatic check_idle(input string where);
    @(negedge clk);
    detection_space = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (read_valid || win_step || win_reload || detection_write || early_accumulate
          || mac_enable || score_load) begin
        report(where, $sformatf("active in idle cycle %0d (read %b step %b reload %b write %b)",
                                cycle, read_valid, win_step, win_reload, detection_write));
        break;
      end
    end
    @(negedge clk);
    detection_space = 1'b0;
  endtask

  // Offer windows until the control steps into one, then withdraw
  task automatic step_in(input string where);
    int cycles = 0;

    @(negedge clk);
    win_next_ready = 1'b1;
    while (!win_step && cycles < STEP_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!win_step) begin
      report(where, $sformatf("no window step within %0d cycles", STEP_LIMIT));
    end
    @(negedge clk);
    win_next_ready = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int cycles;

    clock_wait(4);
    rst_n = 1'b1;
    check_idle("first reset");

    // Reset while an early window reads its stumps
    step_in("early window");
    clock_wait(2);
    if (!read_valid) begin
      report("early window", "no stump reads");
    end
    core_reset();
    check_idle("reset in an early window");

    // Reset while a passed window waits for FIFO space. Every early
    // stage passes and no late stage follows, so the stage 3 decision
    // sends the window straight to the write.
    step_in("passing window");
    cycles = 0;
    while (!decision && cycles < 2 * STEP_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!decision) begin
      report("passing window", "no stage 3 decision");
    end
    clock_wait(4);
    if (!read_valid || detection_write) begin
      report("passing window", $sformatf("read %b write %b while waiting for space",
                                         read_valid, detection_write));
    end
    core_reset();
    check_idle("reset in a window waiting to write");

    // A new window is still taken after the resets
    step_in("window after the resets");

    if (errors == 0) begin
      $display("PASS tb_cascade_control: idle after %0d resets, 2 of them mid-window", resets + 1);
    end else begin
      $display("FAIL tb_cascade_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
