// ------------------------------------------------------------------
// tb_perf_counters.sv : frame maxima of interval and latency
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_perf_counters;

  localparam int HALF_PERIOD   = 4348;
  localparam int SATURATION    = 255;
  localparam int RANDOM_FRAMES = 60;
  localparam int MESSAGE_LIMIT = 10;

  // ----------------------------------------------------------------
  // Clock and ports
  // ----------------------------------------------------------------

  logic       clk              = 1'b0;
  logic       rst_n            = 1'b0;
  logic       window_enter     = 1'b0;
  logic       pair_valid       = 1'b0;
  logic       decision         = 1'b0;
  logic       decision_current = 1'b0;
  logic       frame_accepted   = 1'b0;
  logic [7:0] window_interval;
  logic [7:0] decision_latency;

  fulmar_perf_counters dut (.*);

  always #HALF_PERIOD clk = ~clk;

  // ----------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------

  // Rules of the interface, section 3.1 (Performance
  // counters). Both figures count cycles from a win_start, saturate at 255,
  // and the largest of a frame is copied when its end-of-frame record is
  // accepted. A window_enter pulse in cycle n gives the window its win_start
  // in cycle n + 1, and a decision with decision_current low belongs to the
  // window before the most recent one.
  longint cycle          = 0;
  longint current_start  = -1;
  longint previous_start = -1;
  int     interval_max   = 0;
  int     latency_max    = 0;
  int     interval_read  = 0;
  int     latency_read   = 0;

  int     errors = 0;
  int     checks = 0;
  int     frames = 0;
  string  frame_name;
  string  read_name = "reset";
  bit     read_wrong;

  function automatic int saturate(input longint cycles);
    return (cycles > SATURATION) ? SATURATION : int'(cycles);
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Only the first wrong cycle of each frame result is reported
  task automatic compare_registers();
    checks++;
    if (read_wrong) begin
      return;
    end
    if (window_interval !== 8'(interval_read) || decision_latency !== 8'(latency_read)) begin
      read_wrong = 1'b1;
      errors++;
      if (errors <= MESSAGE_LIMIT) begin
        $display("FAIL %s, cycle %0d: WINDOW_INTERVAL %0d and DECISION_LATENCY %0d, %0d and %0d expected",
                 read_name, cycle, window_interval, decision_latency, interval_read, latency_read);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // One cycle of stimulus
  // ----------------------------------------------------------------

  // The registers must hold between frame ends, so they are compared on
  // every cycle. The bench keeps frame_accepted alone in its cycle, as the
  // end-of-frame record never meets a window event.
  task automatic tick(input bit enter, input bit pair, input bit decide, input bit current,
                      input bit frame = 1'b0);
    longint start;

    @(negedge clk);
    compare_registers();
    window_enter     = enter;
    pair_valid       = pair;
    decision         = decide;
    decision_current = current;
    frame_accepted   = frame;

    @(posedge clk);
    cycle++;

    if (decide) begin
      start = current ? current_start : previous_start;
      if (start < 0 || start > cycle) begin
        $display("ERROR bench decides a window that has not started, cycle %0d", cycle);
        $finish;
      end
      latency_max = max_of(latency_max, saturate(cycle - start));
    end

    if (enter) begin
      if (pair) begin
        interval_max = max_of(interval_max, saturate(cycle + 1 - current_start));
      end
      previous_start = current_start;
      current_start  = cycle + 1;
    end

    if (frame) begin
      interval_read = interval_max;
      latency_read  = latency_max;
      read_name     = $sformatf("frame %0d (%s)", frames + 1, frame_name);
      read_wrong    = 1'b0;
      interval_max  = 0;
      latency_max   = 0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic enter(input bit pair);
    tick(1'b1, pair, 1'b0, 1'b0);
  endtask

  task automatic decide(input bit current);
    tick(1'b0, 1'b0, 1'b1, current);
  endtask

  // Frame end, then a look at the registers one cycle later
  task automatic end_frame();
    idle(3);
    tick(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    idle(2);
    frames++;
  endtask

  task automatic expect_frame(input int interval, input int latency);
    if (interval_read != interval || latency_read != latency) begin
      $display("ERROR bench rule for frame %0d (%s) gives %0d and %0d, written %0d and %0d",
               frames, frame_name, interval_read, latency_read, interval, latency);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Directed frames
  // ----------------------------------------------------------------

  // Windows step every 16 cycles and each is decided 17 cycles after its
  // win_start, once the next one has entered.
  task automatic steady_band();
    frame_name = "steady band";
    enter(1'b0);
    idle(15);
    for (int w = 1; w < 6; w++) begin
      enter(1'b1);
      idle(1);
      decide(1'b0);
      idle(13);
    end
    idle(2);
    decide(1'b1);
    end_frame();
    expect_frame(16, 17);
  endtask

  // The window in the array waits past saturation for its decision
  task automatic late_current();
    frame_name = "late current decision";
    enter(1'b0);
    idle(9);
    enter(1'b1);
    idle(299);
    decide(1'b1);
    end_frame();
    expect_frame(10, SATURATION);
  endtask

  // The earlier window is decided late, after the next has entered
  task automatic late_previous(input int latency, input int gap);
    frame_name = $sformatf("previous window decided at %0d", latency);
    enter(1'b0);
    idle(gap - 1);
    enter(1'b1);
    idle(latency - gap);
    decide(1'b0);
    end_frame();
    expect_frame(saturate(gap), saturate(latency));
  endtask

  // A window already saturated in the array is stepped past
  task automatic old_window_stepped(input int gap);
    frame_name = $sformatf("window stepped past after %0d cycles", gap);
    enter(1'b0);
    idle(gap - 1);
    enter(1'b1);
    idle(4);
    decide(1'b0);
    idle(20);
    decide(1'b1);
    end_frame();
    expect_frame(saturate(gap), saturate(gap + 4));
  endtask

  // A decision of the array window in the cycle that steps past it
  task automatic decided_while_stepping();
    frame_name = "decision in the step cycle";
    enter(1'b0);
    idle(19);
    tick(1'b1, 1'b1, 1'b1, 1'b1);
    idle(4);
    decide(1'b1);
    end_frame();
    expect_frame(20, 19);
  endtask

  // No pair and no decision
  task automatic no_window();
    frame_name = "no counted window";
    enter(1'b0);
    idle(400);
    enter(1'b0);
    idle(10);
    end_frame();
    expect_frame(0, 0);
  endtask

  // ----------------------------------------------------------------
  // Random frames
  // ----------------------------------------------------------------

  // Gaps between windows run from 1 to 600 cycles, so that ages cross the
  // saturation point with either window in the array.
  task automatic random_frame();
    int windows;
    int gap;

    frame_name = "random";
    windows = 1 + int'($urandom_range(12));
    for (int w = 0; w < windows; w++) begin
      enter(1'($urandom_range(1)));
      case ($urandom_range(3))
        0:       gap = 1 + int'($urandom_range(15));
        1:       gap = 16 + int'($urandom_range(8));
        2:       gap = 200 + int'($urandom_range(100));
        default: gap = 1 + int'($urandom_range(600));
      endcase
      for (int c = 1; c < gap; c++) begin
        if ($urandom_range(19) == 0) begin
          decide(1'($urandom_range(1)));
        end else begin
          idle(1);
        end
      end
    end
    end_frame();
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    void'($urandom(1265));

    repeat (3) @(negedge clk);
    compare_registers();
    rst_n = 1'b1;
    idle(2);

    steady_band();
    late_current();
    late_previous(251, 20);
    late_previous(252, 40);
    late_previous(255, 100);
    late_previous(260, 20);
    late_previous(600, 250);
    old_window_stepped(255);
    old_window_stepped(256);
    old_window_stepped(400);
    decided_while_stepping();
    no_window();
    steady_band();

    for (int f = 0; f < RANDOM_FRAMES; f++) begin
      random_frame();
    end

    if (errors == 0) begin
      $display("PASS tb_perf_counters: %0d frames, %0d cycles, %0d checks", frames, cycle, checks);
    end else begin
      $display("FAIL tb_perf_counters: %0d of %0d frame results wrong", errors, frames);
    end
    $finish;
  end

  initial begin
    #(64'd2 * HALF_PERIOD * 1_000_000);
    $display("ERROR tb_perf_counters: watchdog");
    $finish;
  end

endmodule
