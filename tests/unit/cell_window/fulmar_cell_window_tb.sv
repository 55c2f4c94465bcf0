// ------------------------------------------------------------------
// fulmar_cell_window_tb.sv : unit test of cell store and window array
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fulmar_cell_window_tb;
  import fulmar_pkg::*;

  localparam int PORTS = 4;

  logic                         clk = 1'b0;
  logic                         rst_n;
  logic                         scan_en;
  logic                         level_start;
  logic                         front_level_end;
  logic                         level_done;
  logic                         acc_valid;
  logic                         acc_ready;
  logic [7:0]                   acc_x;
  logic [6:0]                   acc_y;
  logic [1:0]                   acc_phase;
  logic                         acc_row_end;
  logic [CHANNELS*ACC_BITS-1:0] acc_sum;
  logic                         win_next_ready;
  logic                         win_step;
  logic                         win_reload;
  logic                         win_start;
  logic [7:0]                   win_x;
  logic [6:0]                   win_y;
  logic                         win_band_last;
  logic                         win_level_last;
  logic [PORTS*9-1:0]           feat_index;
  logic [PORTS*8-1:0]           feat_value;

  fulmar_cell_window #(
    .STUMP_UNITS (PORTS)
  ) dut (
    .*
  );

  always #4.348 clk = ~clk;

  // ----------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL [cycle %0d] %s", cycle, message);
    end
  endtask

  // Reference cells of the running level
  logic [7:0] cell_ref [128][256][8];
  int         partial  [256][8];

  // Level under test
  int cols;
  int rows;
  int gap_mode;
  int reload_percent;
  int long_percent;

  // ----------------------------------------------------------------
  // Feature path model
  // ----------------------------------------------------------------

  task automatic send(input int x, input int y, input int phase, input logic [87:0] sum);
    acc_valid   = 1'b1;
    acc_x       = 8'(x);
    acc_y       = 7'(y);
    acc_phase   = 2'(phase);
    acc_row_end = (x == cols - 1);
    acc_sum     = sum;
    while (!acc_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    acc_valid = 1'b0;
    acc_x     = 'x;
    acc_sum   = 'x;
  endtask

  task automatic produce_level();
    for (int cy = 0; cy < rows; cy++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int cx = 0; cx < cols; cx++) begin
          logic [87:0] sum;
          int          gap;
          for (int c = 0; c < CHANNELS; c++) begin
            int value;
            value = $urandom_range((c == 0) ? 1020 : 2040);
            if ($urandom_range(7) == 0) begin
              value = (c == 0) ? 1020 : 2040;
            end
            sum[c*11 +: 11] = 11'(value);
            if (phase == 0) begin
              partial[cx][c] = value;
            end else begin
              partial[cx][c] += value;
            end
            if (phase == 3) begin
              cell_ref[cy][cx][c] = (c == 0) ? 8'((partial[cx][c] + 8) >> 4)
                                             : 8'((partial[cx][c] + 16) >> 5);
            end
          end
          case (gap_mode)
            0:       gap = 0;
            1:       gap = 3;
            default: gap = $urandom_range(9);
          endcase
          repeat (gap) @(negedge clk);
          send(cx, cy, phase, sum);
        end
      end
    end
    repeat (3) @(negedge clk);
    front_level_end = 1'b1;
    @(negedge clk);
    front_level_end = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Cascade model
  // ----------------------------------------------------------------

  // Expected next window; kind 0 is a first visit, 1 a reloaded window and
  // 2 the window that comes back after a reload.
  int exp_x;
  int exp_y;
  int exp_kind;
  int windows_seen;
  int reloads_done;
  int ready_waits;
  int fill_latency_max;
  int load_latency_max;
  bit last_stepped;
  bit level_active_tb;
  int level_done_count;

  initial begin
    bit present;
    int cur_x;
    int cur_y;
    int cur_kind;
    bit cur_band_last;
    int count;
    int hold;
    int reload_at;
    bit prev_ready;
    bit prev_action;
    bit fill_timing;
    bit load_timing;
    int action_cycle;

    win_step    = 1'b0;
    win_reload  = 1'b0;
    feat_index  = '0;
    present     = 1'b0;
    prev_ready  = 1'b0;
    prev_action = 1'b0;
    fill_timing = 1'b0;
    load_timing = 1'b0;
    cur_x = 0; cur_y = 0; cur_kind = 0; cur_band_last = 0;
    count = 0; hold = 16; reload_at = 0; action_cycle = 0;

    forever begin
      @(negedge clk);
      prev_action = win_step | win_reload;
      win_step    = 1'b0;
      win_reload  = 1'b0;

      // Ready holds until a step or a reload
      if (prev_ready && !win_next_ready && !prev_action) begin
        fail("win_next_ready dropped without step or reload");
      end
      prev_ready = win_next_ready;

      if (win_next_ready && fill_timing) begin
        fill_timing = 1'b0;
        fill_latency_max = (cycle - action_cycle > fill_latency_max) ? cycle - action_cycle
                                                                      : fill_latency_max;
      end
      if (win_next_ready && load_timing) begin
        load_timing = 1'b0;
        load_latency_max = (cycle - action_cycle > load_latency_max) ? cycle - action_cycle
                                                                      : load_latency_max;
      end

      if (level_done) begin
        level_done_count++;
        if (!level_active_tb) begin
          fail("level_done outside a level");
        end
        if (present) begin
          fail("level_done while a window is presented");
        end
      end

      if (win_start) begin
        bit band_last;
        bit level_last;
        if (!level_active_tb) begin
          fail("win_start outside a level");
        end
        band_last  = (exp_kind != 1) && (exp_x == cols - 6);
        level_last = band_last && (exp_y == rows - 6);
        if (win_x != 8'(exp_x) || win_y != 7'(exp_y) || win_band_last != band_last
            || win_level_last != level_last) begin
          fail($sformatf("window (%0d,%0d) flags %0d%0d, expected (%0d,%0d) flags %0d%0d",
                         win_x, win_y, win_band_last, win_level_last,
                         exp_x, exp_y, band_last, level_last));
        end
        present       = 1'b1;
        cur_x         = int'(win_x);
        cur_y         = int'(win_y);
        cur_kind      = exp_kind;
        cur_band_last = win_band_last;
        count         = 0;
        hold          = ($urandom_range(99) < long_percent) ? 80 : 16;
        reload_at     = 0;
        if (cur_kind == 0 && cur_x >= 1 && $urandom_range(99) < reload_percent) begin
          reload_at = 3 + $urandom_range(hold - 4);
        end
        windows_seen++;
        if (level_last) begin
          last_stepped = 1'b0;
        end
      end

      if (present) begin
        // Feature reads: random in a short window, a full sweep in a long one
        for (int p = 0; p < PORTS; p++) begin
          int index;
          if (hold > 16) begin
            index = count * PORTS + p;
          end else if ($urandom_range(3) == 0) begin
            index = $urandom_range(511);
          end else begin
            index = $urandom_range(FEATURES - 1);
          end
          feat_index[p*9 +: 9] = 9'(index);
        end
        #1;
        for (int p = 0; p < PORTS; p++) begin
          int         index;
          logic [7:0] expect_value;
          index = int'(feat_index[p*9 +: 9]);
          if (index < FEATURES) begin
            expect_value = cell_ref[cur_y + index / 48][cur_x + (index / 8) % 6][index % 8];
          end else begin
            expect_value = 8'd0;
          end
          if (feat_value[p*8 +: 8] !== expect_value) begin
            fail($sformatf("window (%0d,%0d) feature %0d = %0h, expected %0h",
                           cur_x, cur_y, index, feat_value[p*8 +: 8], expect_value));
          end else begin
            passed++;
          end
        end
        if (win_x != 8'(cur_x) || win_y != 7'(cur_y)) begin
          fail("window position changed while presented");
        end
        count++;

        if (reload_at != 0 && count == reload_at) begin
          win_reload   = 1'b1;
          present      = 1'b0;
          exp_x        = cur_x - 1;
          exp_y        = cur_y;
          exp_kind     = 1;
          reloads_done++;
          fill_timing  = 1'b0;
          load_timing  = 1'b1;
          action_cycle = cycle;
        end else if (count >= hold) begin
          if (cur_band_last) begin
            win_step     = 1'b1;
            present      = 1'b0;
            exp_x        = 0;
            exp_y        = cur_y + 1;
            exp_kind     = 0;
            if (win_level_last) begin
              last_stepped = 1'b1;
            end
          end else if (win_next_ready) begin
            win_step     = 1'b1;
            present      = 1'b0;
            exp_x        = cur_x + 1;
            exp_y        = cur_y;
            exp_kind     = (cur_kind == 1) ? 2 : 0;
            fill_timing  = (exp_x + 1 < cols - 6);
            action_cycle = cycle;
          end else if (exp_x + 1 < cols - 6 || cur_kind == 1) begin
            ready_waits++;
          end
        end
      end else if (win_next_ready) begin
        // First window of a band, or the reloaded window
        win_step = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Level runs
  // ----------------------------------------------------------------

  task automatic run_level(input int level_cols, input int level_rows, input int gaps,
                           input int reload_chance, input int long_chance);
    int windows;
    int start_cycle;
    int seen_before;
    int reloads_before;

    cols           = level_cols;
    rows           = level_rows;
    gap_mode       = gaps;
    reload_percent = reload_chance;
    long_percent   = long_chance;
    exp_x          = 0;
    exp_y          = 0;
    exp_kind       = 0;
    last_stepped   = 1'b0;
    seen_before    = windows_seen;
    reloads_before = reloads_done;
    level_done_count = 0;
    windows = (cols >= 6 && rows >= 6) ? (cols - 5) * (rows - 5) : 0;

    @(negedge clk);
    level_active_tb = 1'b1;
    level_start     = 1'b1;
    @(negedge clk);
    level_start = 1'b0;
    start_cycle = cycle;

    produce_level();
    while (level_done_count == 0 && cycle - start_cycle < 400000) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    level_active_tb = 1'b0;

    if (level_done_count != 1) begin
      fail($sformatf("level %0dx%0d: %0d level_done pulses", cols, rows, level_done_count));
    end else begin
      passed++;
    end
    if (windows_seen - seen_before != windows + 2 * (reloads_done - reloads_before)) begin
      fail($sformatf("level %0dx%0d: %0d windows, expected %0d", cols, rows,
                     windows_seen - seen_before, windows + 2 * (reloads_done - reloads_before)));
    end else begin
      passed++;
    end
    if (windows != 0 && !last_stepped) begin
      fail($sformatf("level %0dx%0d: last window not stepped", cols, rows));
    end
    $display("level %0dx%0d: %0d windows, %0d reloads, %0d cycles", cols, rows,
             windows_seen - seen_before, reloads_done - reloads_before, cycle - start_cycle);
  endtask

  initial begin
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    level_start     = 1'b0;
    front_level_end = 1'b0;
    acc_valid       = 1'b0;
    acc_x           = '0;
    acc_y           = '0;
    acc_phase       = '0;
    acc_row_end     = 1'b0;
    acc_sum         = '0;
    windows_seen    = 0;
    reloads_done    = 0;
    ready_waits     = 0;
    fill_latency_max = 0;
    load_latency_max = 0;
    level_active_tb = 1'b0;
    level_done_count = 0;

    repeat (4) @(negedge clk);
    if ($isunknown({acc_ready, level_done, win_next_ready, win_start})) begin
      fail("control outputs unknown in reset");
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_level(10, 9, 2, 25, 20);
    run_level(5, 8, 1, 0, 0);
    run_level(6, 6, 0, 0, 100);
    run_level(20, 16, 0, 20, 5);
    run_level(12, 5, 2, 0, 0);
    run_level(7, 20, 2, 30, 10);
    run_level(256, 7, 1, 5, 2);
    run_level(10, 9, 1, 0, 0);

    $display("worst step to win_next_ready inside a band: %0d cycles", fill_latency_max);
    $display("worst reload to win_next_ready: %0d cycles", load_latency_max);
    $display("cycles the cascade waited for a staged column: %0d", ready_waits);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cell window test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
