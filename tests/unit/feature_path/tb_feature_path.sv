// ------------------------------------------------------------------
// tb_feature_path.sv : feature path unit testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_feature_path;
  import fulmar_pkg::*;

  // ----------------------------------------------------------------
  // Clock, reset and DUT
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // The gated clock is off in reset, so the reset needs an edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  logic [63:0]                  pix_tdata = '0;
  logic                         pix_tvalid = 1'b0;
  logic                         pix_tready;
  logic                         pix_tlast = 1'b0;
  logic                         pix_tuser = 1'b0;
  logic                         level_start = 1'b0;
  logic [10:0]                  in_width = '0;
  logic [9:0]                   in_height = '0;
  logic [15:0]                  level_ratio = 16'h1000;
  logic                         acc_valid;
  logic                         acc_ready = 1'b0;
  logic [7:0]                   acc_x;
  logic [6:0]                   acc_y;
  logic [1:0]                   acc_phase;
  logic                         acc_row_end;
  logic [CHANNELS*ACC_BITS-1:0] acc_sum;
  logic                         front_level_end;
  logic                         front_start_error;
  logic                         front_framing_error;

  fulmar_feature_path u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .pix_tdata           (pix_tdata),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .pix_tlast           (pix_tlast),
    .pix_tuser           (pix_tuser),
    .level_start         (level_start),
    .in_width            (in_width),
    .in_height           (in_height),
    .level_ratio         (level_ratio),
    .acc_valid           (acc_valid),
    .acc_ready           (acc_ready),
    .acc_x               (acc_x),
    .acc_y               (acc_y),
    .acc_phase           (acc_phase),
    .acc_row_end         (acc_row_end),
    .acc_sum             (acc_sum),
    .front_level_end     (front_level_end),
    .front_start_error   (front_start_error),
    .front_framing_error (front_framing_error)
  );

  // ----------------------------------------------------------------
  // Random numbers (xorshift, same sequence in every simulator)
  // ----------------------------------------------------------------

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [7:0]                   x;
    logic [6:0]                   y;
    logic [1:0]                   phase;
    logic                         row_end;
    logic [CHANNELS*ACC_BITS-1:0] sum;
  } transfer_t;

  byte unsigned frame [];
  transfer_t    expected [$];

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic build_expected(input int width, input int height, input int ratio);
    int out_width;
    int out_height;
    int columns;
    int rows;
    int lowpass_h [];
    int resampled_h [];
    int lowpass_v [];
    int image [];
    out_width  = (width * 4096 + ratio - 1) / ratio;
    out_height = (height * 4096 + ratio - 1) / ratio;
    columns    = out_width / 4;
    rows       = out_height / 4;
    lowpass_h   = new[width * height];
    resampled_h = new[out_width * height];
    lowpass_v   = new[out_width * height];
    image       = new[out_width * out_height];

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        lowpass_h[y*width + x] = (int'(frame[y*width + clamp(x-1, 0, width-1)]) +
                                  2 * int'(frame[y*width + x]) +
                                  int'(frame[y*width + clamp(x+1, 0, width-1)]) + 2) >> 2;
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int u = 0; u < out_width; u++) begin
        int sx;
        int x0;
        int fx;
        sx = u * ratio;
        x0 = sx >> 12;
        fx = (sx >> 8) & 15;
        resampled_h[y*out_width + u] = (lowpass_h[y*width + x0] * (16 - fx) +
                                        lowpass_h[y*width + clamp(x0+1, 0, width-1)] * fx + 8) >> 4;
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int u = 0; u < out_width; u++) begin
        lowpass_v[y*out_width + u] = (resampled_h[clamp(y-1, 0, height-1)*out_width + u] +
                                      2 * resampled_h[y*out_width + u] +
                                      resampled_h[clamp(y+1, 0, height-1)*out_width + u] + 2) >> 2;
      end
    end

    for (int v = 0; v < out_height; v++) begin
      for (int u = 0; u < out_width; u++) begin
        int sy;
        int y0;
        int fy;
        sy = v * ratio;
        y0 = sy >> 12;
        fy = (sy >> 8) & 15;
        image[v*out_width + u] = (lowpass_v[y0*out_width + u] * (16 - fy) +
                                  lowpass_v[clamp(y0+1, 0, height-1)*out_width + u] * fy + 8) >> 4;
      end
    end

    for (int v = 0; v < 4 * rows; v++) begin
      for (int cx = 0; cx < columns; cx++) begin
        int        channel [CHANNELS];
        transfer_t transfer;
        foreach (channel[c]) begin
          channel[c] = 0;
        end
        for (int i = 0; i < 4; i++) begin
          int u;
          int gx;
          int gy;
          int a;
          int b;
          int bin;
          bit low;
          bit high;
          u  = 4 * cx + i;
          gx = image[v*out_width + clamp(u+1, 0, out_width-1)] - image[v*out_width + clamp(u-1, 0, out_width-1)];
          gy = image[clamp(v+1, 0, out_height-1)*out_width + u] - image[clamp(v-1, 0, out_height-1)*out_width + u];
          a  = gx;
          b  = gy;
          if ((b < 0) || ((b == 0) && (a < 0))) begin
            a = -a;
            b = -b;
          end
          low  = (64 * b < 37 * magnitude(a));
          high = (64 * b < 111 * magnitude(a));
          if (a >= 0) begin
            bin = low ? 0 : (high ? 1 : 2);
          end else begin
            bin = low ? 5 : (high ? 4 : 3);
          end
          channel[0]       += image[v*out_width + u];
          channel[1]       += magnitude(gx) + magnitude(gy);
          channel[2 + bin] += magnitude(gx) + magnitude(gy);
        end
        transfer.x       = 8'(cx);
        transfer.y       = 7'(v / 4);
        transfer.phase   = 2'(v % 4);
        transfer.row_end = (cx == columns - 1);
        for (int c = 0; c < CHANNELS; c++) begin
          transfer.sum[ACC_BITS*c +: ACC_BITS] = ACC_BITS'(channel[c]);
        end
        expected.push_back(transfer);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Accumulation monitor and status pulses
  // ----------------------------------------------------------------

  int  ready_percent = 100;
  bit  checking = 1'b1;
  int  mismatches = 0;
  int  transfers = 0;
  int  start_errors = 0;
  int  framing_errors = 0;
  int  level_ends = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    acc_ready = chance(ready_percent);
    if (rst_n && acc_valid && acc_ready && checking) begin
      transfer_t seen;
      seen.x       = acc_x;
      seen.y       = acc_y;
      seen.phase   = acc_phase;
      seen.row_end = acc_row_end;
      seen.sum     = acc_sum;
      transfers++;
      if (expected.size() == 0) begin
        mismatches++;
        $display("ERROR: unexpected transfer x=%0d y=%0d phase=%0d", acc_x, acc_y, acc_phase);
      end else begin
        transfer_t want;
        want = expected.pop_front();
        if (seen !== want) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("ERROR: transfer %0d: got x=%0d y=%0d ph=%0d end=%0d sum=%h, want x=%0d y=%0d ph=%0d end=%0d sum=%h",
                     transfers, seen.x, seen.y, seen.phase, seen.row_end, seen.sum,
                     want.x, want.y, want.phase, want.row_end, want.sum);
          end
        end
      end
    end
    if (rst_n && front_start_error) begin
      start_errors++;
    end
    if (rst_n && front_framing_error) begin
      framing_errors++;
    end
    if (rst_n && front_level_end) begin
      level_ends++;
    end
  end

  // ----------------------------------------------------------------
  // Pixel stream driver
  // ----------------------------------------------------------------

  bit abort_stream = 1'b0;

  task automatic send_level(input int width, input int height, input int junk_beats,
                            input int flip_a, input int flip_b, input int late_user,
                            input int gap_percent);
    int  beats_per_row;
    int  total;
    int  index;
    bit  holding;
    int  waited;
    beats_per_row = width / 8;
    waited        = 0;
    total         = junk_beats + beats_per_row * height;
    index         = 0;
    holding       = 1'b0;
    while (index < total && !abort_stream) begin
      @(negedge clk);
      if (!holding && chance(gap_percent)) begin
        pix_tvalid = 1'b0;
      end else begin
        if (!holding) begin
          if (index < junk_beats) begin
            pix_tdata = {next_random(), next_random()};
            pix_tlast = chance(20);
            pix_tuser = 1'b0;
          end else begin
            int beat;
            int row;
            int column;
            beat   = index - junk_beats;
            row    = beat / beats_per_row;
            column = beat % beats_per_row;
            for (int i = 0; i < 8; i++) begin
              pix_tdata[8*i +: 8] = frame[row*width + 8*column + i];
            end
            pix_tlast = (column == beats_per_row - 1) ^ (beat == flip_a) ^ (beat == flip_b);
            pix_tuser = (beat == 0) | (beat == late_user);
          end
        end
        pix_tvalid = 1'b1;
        if (pix_tready) begin
          index++;
          holding = 1'b0;
          waited  = 0;
        end else begin
          holding = 1'b1;
          waited++;
        end
        if (waited > 200000) begin
          $display("ERROR: pix_tready stuck low at beat %0d", index);
          mismatches++;
          break;
        end
      end
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tuser  = 1'b0;
    pix_tlast  = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Level runs
  // ----------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic open_level(input int width, input int height, input int ratio);
    @(negedge clk);
    level_start = 1'b1;
    in_width    = 11'(width);
    in_height   = 10'(height);
    level_ratio = 16'(ratio);
    @(negedge clk);
    level_start = 1'b0;
  endtask

  task automatic run_level(input string name, input int width, input int height, input int ratio,
                           input int junk_beats, input int flip_a, input int flip_b,
                           input int late_user, input int gap_percent, input int ready,
                           input bit random_pixels, output longint cycles);
    int     errors_before;
    int     start_before;
    int     framing_before;
    int     ends_before;
    int     want_framing;
    longint start_cycle;
    frame = new[width * height];
    foreach (frame[i]) begin
      if (random_pixels) begin
        frame[i] = 8'(next_random());
      end else begin
        frame[i] = 8'(((i % width) * 3 + (i / width) * 5) ^ ((i % width) * (i / width)));
      end
    end
    expected.delete();
    build_expected(width, height, ratio);
    errors_before  = mismatches;
    start_before   = start_errors;
    framing_before = framing_errors;
    ends_before    = level_ends;
    want_framing   = ((flip_a >= 0) ? 1 : 0) + ((flip_b >= 0) ? 1 : 0);
    ready_percent  = ready;

    open_level(width, height, ratio);
    start_cycle = cycle;
    send_level(width, height, junk_beats, flip_a, flip_b, late_user, gap_percent);
    while (level_ends == ends_before && (cycle - start_cycle) < 64'(40 * width * height + 20000)) begin
      @(negedge clk);
    end
    cycles = cycle - start_cycle;
    repeat (8) @(negedge clk);

    if (level_ends != ends_before + 1) begin
      mismatches++;
      $display("ERROR: %s: %0d level end pulses", name, level_ends - ends_before);
    end
    if (expected.size() != 0) begin
      mismatches++;
      $display("ERROR: %s: %0d transfers missing", name, expected.size());
    end
    if (start_errors - start_before != junk_beats) begin
      mismatches++;
      $display("ERROR: %s: %0d start errors, want %0d", name, start_errors - start_before, junk_beats);
    end
    if (framing_errors - framing_before != want_framing) begin
      mismatches++;
      $display("ERROR: %s: %0d framing errors, want %0d", name, framing_errors - framing_before, want_framing);
    end
    if (mismatches == errors_before) begin
      passed++;
      $display("PASS  %-28s %4dx%-3d ratio %h  %0d cycles", name, width, height, ratio, cycles);
    end else begin
      failed++;
      $display("FAIL  %-28s %4dx%-3d ratio %h", name, width, height, ratio);
    end
  endtask

  // A level broken off by the core reset, then a clean level
  task automatic run_reset_case();
    longint cycles;
    frame = new[64 * 24];
    foreach (frame[i]) begin
      frame[i] = 8'(next_random());
    end
    checking      = 1'b0;
    ready_percent = 50;
    open_level(64, 24, 'h1400);
    fork
      send_level(64, 24, 0, -1, -1, -1, 20);
      begin
        repeat (700) @(negedge clk);
        rst_n        = 1'b0;
        abort_stream = 1'b1;
        @(negedge clk);
        if (pix_tready || acc_valid) begin
          mismatches++;
          failed++;
          $display("FAIL  reset: pix_tready or acc_valid high in reset");
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    abort_stream = 1'b0;
    checking     = 1'b1;
    repeat (4) @(negedge clk);
    run_level("after core reset", 64, 24, 'h1400, 0, -1, -1, -1, 20, 50, 1'b1, cycles);
  endtask

  initial begin
    longint cycles;
    int     seed;
    int     random_levels;
    int     max_beats;
    int     max_rows;
    random_levels = 24;
    max_beats     = 20;
    max_rows      = 30;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) | 32'd1;
    end
    void'($value$plusargs("levels=%d", random_levels));
    void'($value$plusargs("beats=%d", max_beats));
    void'($value$plusargs("rows=%d", max_rows));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if ($test$plusargs("perf")) begin
      // Pyramid of section 3.5 of the specification, with its budgets
      int     ratios  [8] = '{'h1000, 'h142A, 'h1966, 'h1FFE, 'h2848, 'h32BB, 'h3FF8, 'h50A7};
      int     budgets [8] = '{524288, 352311, 239276, 164736, 122452, 97126, 82177, 73288};
      longint total;
      total = 0;
      for (int l = 0; l < 8; l++) begin
        run_level($sformatf("frame budget, level %0d", l), 1024, 512, ratios[l], 0, -1, -1, -1, 0, 100,
                  1'b1, cycles);
        $display("level %0d ratio %h: %0d cycles, budget %0d", l, ratios[l], cycles, budgets[l]);
        total += cycles;
      end
      $display("pyramid: %0d cycles, budget 1655654", total);
    end else begin
      run_level("64x24 ratio 1.0", 64, 24, 'h1000, 0, -1, -1, -1, 0, 100, 1'b1, cycles);
      run_level("64x24 ratio 1.0 stalls", 64, 24, 'h1000, 0, -1, -1, -1, 30, 40, 1'b1, cycles);
      run_level("64x24 ratio 1.25 stalls", 64, 24, 'h1400, 0, -1, -1, -1, 30, 40, 1'b1, cycles);
      run_level("64x24 ratio 2.625 stalls", 64, 24, 'h2A00, 0, -1, -1, -1, 30, 40, 1'b1, cycles);
      run_level("dropped beats", 64, 24, 'h1400, 3, -1, -1, -1, 10, 70, 1'b1, cycles);
      run_level("bad tlast", 64, 24, 'h1000, 0, 47, 58, -1, 10, 70, 1'b1, cycles);
      run_level("late tuser ignored", 64, 24, 'h2A00, 0, -1, -1, 100, 10, 70, 1'b1, cycles);
      run_level("one beat, one row", 8, 1, 'h1000, 0, -1, -1, -1, 0, 100, 1'b1, cycles);
      run_level("one cell", 8, 4, 'h1000, 0, -1, -1, -1, 0, 100, 1'b1, cycles);
      run_level("tall narrow", 8, 64, 'h1800, 1, -1, -1, -1, 20, 60, 1'b1, cycles);
      run_level("largest ratio", 64, 48, 'hFFFF, 0, -1, -1, -1, 10, 60, 1'b1, cycles);
      run_level("full width ratio 1.0", 1024, 9, 'h1000, 0, -1, -1, -1, 5, 80, 1'b1, cycles);
      run_level("widest scaled row", 816, 8, 'h1001, 0, -1, -1, -1, 5, 80, 1'b1, cycles);
      run_level("full width scaled", 1024, 8, 'h1415, 0, -1, -1, -1, 5, 80, 1'b1, cycles);
      run_level("pattern ratio 1.5", 96, 40, 'h1800, 0, -1, -1, -1, 0, 100, 1'b0, cycles);
      run_reset_case();
      for (int n = 0; n < random_levels; n++) begin
        int width;
        int height;
        int ratio;
        width  = 8 * pick(1, max_beats);
        height = pick(1, max_rows);
        ratio  = chance(30) ? 'h1000 : (chance(70) ? pick('h1001, 'h3000) : pick('h3001, 'hFFFF));
        // Above ratio 1.0 the output row is at most 816 pixels wide
        if (ratio != 'h1000 && width * 4096 > 816 * ratio) begin
          ratio = (width * 4096 + 815) / 816;
        end
        run_level($sformatf("random %0d", n), width, height, ratio, pick(0, 2), -1, -1, -1,
                  pick(0, 60), pick(10, 100), 1'b1, cycles);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
