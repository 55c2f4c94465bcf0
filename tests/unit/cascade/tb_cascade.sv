// ------------------------------------------------------------------
// tb_cascade.sv : self-checking unit testbench of the cascade
// ------------------------------------------------------------------

module tb_cascade;

  localparam int UNITS       = 4;
  localparam int FEATURES    = 288;
  localparam int MAX_WINDOWS = 512;
  localparam int FRAMES      = 5;
  localparam int TIMEOUT     = 400000;

  // ----------------------------------------------------------------
  // Clock, reset and random numbers
  // ----------------------------------------------------------------

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #4 clk = ~clk;

  int unsigned rnd_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rnd_state = rnd_state ^ (rnd_state << 13);
    rnd_state = rnd_state ^ (rnd_state >> 17);
    rnd_state = rnd_state ^ (rnd_state << 5);
    return rnd_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // ----------------------------------------------------------------
  // Unit under test
  // ----------------------------------------------------------------

  logic [2:0]         level;
  logic [63:0]        early_threshold;
  logic [2:0]         late_stages;
  logic [31:0]        late_groups;
  logic [127:0]       late_threshold;
  logic               win_next_ready;
  logic               win_step;
  logic               win_reload;
  logic               win_start;
  logic [7:0]         win_x;
  logic [6:0]         win_y;
  logic               win_band_last;
  logic               win_level_last;
  logic [UNITS*9-1:0] feat_index;
  logic [UNITS*8-1:0] feat_value;
  logic               frame_end;
  logic [15:0]        frame_count;
  logic               frame_end_accepted;
  logic [31:0]        frame_detections;
  logic [7:0]         window_interval;
  logic [7:0]         decision_latency;
  logic               weight_request;
  logic               weight_write;
  logic [9:0]         weight_entry;
  logic [31:0]        weight_wdata;
  logic [3:0]         weight_strobe;
  logic               weight_ack;
  logic [31:0]        weight_rdata;
  logic [63:0]        det_tdata;
  logic               det_tvalid;
  logic               det_tready;
  logic               det_tlast;

  fulmar_cascade #(
    .STUMP_UNITS (UNITS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .level              (level),
    .early_threshold    (early_threshold),
    .late_stages        (late_stages),
    .late_groups        (late_groups),
    .late_threshold     (late_threshold),
    .win_next_ready     (win_next_ready),
    .win_step           (win_step),
    .win_reload         (win_reload),
    .win_start          (win_start),
    .win_x              (win_x),
    .win_y              (win_y),
    .win_band_last      (win_band_last),
    .win_level_last     (win_level_last),
    .feat_index         (feat_index),
    .feat_value         (feat_value),
    .frame_end          (frame_end),
    .frame_count        (frame_count),
    .frame_end_accepted (frame_end_accepted),
    .frame_detections   (frame_detections),
    .window_interval    (window_interval),
    .decision_latency   (decision_latency),
    .weight_request     (weight_request),
    .weight_write       (weight_write),
    .weight_entry       (weight_entry),
    .weight_wdata       (weight_wdata),
    .weight_strobe      (weight_strobe),
    .weight_ack         (weight_ack),
    .weight_rdata       (weight_rdata),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tready         (det_tready),
    .det_tlast          (det_tlast)
  );

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  logic [31:0] weights [1024];
  logic [7:0]  features [MAX_WINDOWS*FEATURES];

  int early_thr [4];
  int late_count;
  int groups [4];
  int late_thr [4];

  bit reaches_last [MAX_WINDOWS];
  bit early_pass [MAX_WINDOWS];
  bit detect [MAX_WINDOWS];
  int score [MAX_WINDOWS];
  int detect_before [MAX_WINDOWS+1];

  function automatic int feature_of(int id, int index);
    if (index >= FEATURES) begin
      return 0;
    end
    return int'(features[id*FEATURES + index]);
  endfunction

  function automatic int stage_sum(int id, int stage);
    int sum;
    sum = 0;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] entry;
      logic signed [6:0] leaf_le;
      logic signed [6:0] leaf_gt;
      entry   = weights[16*stage + i];
      leaf_le = entry[23:17];
      leaf_gt = entry[30:24];
      if (feature_of(id, int'(entry[8:0])) > int'(entry[16:9])) begin
        sum += int'(leaf_gt);
      end else begin
        sum += int'(leaf_le);
      end
    end
    return sum;
  endfunction

  function automatic int late_first(int stage);
    int first;
    first = 64;
    for (int s = 0; s < stage; s++) begin
      first += 4 * groups[s];
    end
    return first;
  endfunction

  function automatic int late_score(int id, int stage);
    int total;
    int first;
    total = 0;
    first = late_first(stage);
    for (int e = first; e < first + 4 * groups[stage]; e++) begin
      logic signed [7:0] weight;
      weight = weights[e][23:16];
      total += feature_of(id, int'(weights[e][8:0])) * int'(weight);
    end
    return total;
  endfunction

  function automatic int pick(int values[$], int percent);
    int sorted[$];
    sorted = values;
    sorted.sort();
    if (sorted.size() == 0) begin
      return 0;
    end
    return sorted[(sorted.size() - 1) * percent / 100];
  endfunction

  // ----------------------------------------------------------------
  // Frame plan
  // ----------------------------------------------------------------

  int levels;
  int bands [8];
  int widths [8];
  int base_id [8];
  int windows;
  int step_delay_min;
  int step_delay_max;
  int reload_delay;
  int band_delay;
  int ready_mode;
  int ready_hold;
  bit expect_no_stall;

  logic [63:0] expected[$];

  function automatic int window_id(int lv, int y, int x);
    return base_id[lv] + y * widths[lv] + x;
  endfunction

  function automatic logic [63:0] detection_record(int lv, int y, int x, int value);
    return {2'b01, 3'(lv), 8'(x), 7'(y), 12'd0, 32'(value)};
  endfunction

  task automatic plan_frame(int frame);
    int sums [4][$];
    int late_values [4][$];
    int id;
    for (int s = 0; s < 4; s++) begin
      sums[s] = {};
      late_values[s] = {};
    end

    // Geometry and array timing
    case (frame)
      0: begin
        levels = 1;
        bands[0] = 3;
        widths[0] = 14;
        step_delay_min = 2;
        step_delay_max = 10;
        reload_delay = 12;
        band_delay = 20;
        ready_mode = 0;
        ready_hold = 0;
        expect_no_stall = 1;
      end
      1: begin
        levels = 3;
        bands[0] = 3;
        widths[0] = 12;
        bands[1] = 2;
        widths[1] = 8;
        bands[2] = 4;
        widths[2] = 2;
        step_delay_min = 0;
        step_delay_max = 24;
        reload_delay = 7;
        band_delay = 9;
        ready_mode = 1;
        ready_hold = 0;
        expect_no_stall = 0;
      end
      2: begin
        levels = 2;
        bands[0] = 2;
        widths[0] = 10;
        bands[1] = 2;
        widths[1] = 9;
        step_delay_min = 1;
        step_delay_max = 6;
        reload_delay = 10;
        band_delay = 15;
        ready_mode = 2;
        ready_hold = 6000;
        expect_no_stall = 0;
      end
      3: begin
        levels = 2;
        bands[0] = 3;
        widths[0] = 10;
        bands[1] = 3;
        widths[1] = 1;
        step_delay_min = 3;
        step_delay_max = 8;
        reload_delay = 20;
        band_delay = 12;
        ready_mode = 2;
        ready_hold = 1500;
        expect_no_stall = 0;
      end
      default: begin
        levels = 1;
        bands[0] = 2;
        widths[0] = 12;
        step_delay_min = 0;
        step_delay_max = 3;
        reload_delay = 6;
        band_delay = 8;
        ready_mode = 1;
        ready_hold = 0;
        expect_no_stall = 0;
      end
    endcase

    windows = 0;
    for (int lv = 0; lv < levels; lv++) begin
      base_id[lv] = windows;
      windows += bands[lv] * widths[lv];
    end

    for (int i = 0; i < windows * FEATURES; i++) begin
      features[i] = 8'(rnd());
    end

    // Late stage lengths
    case (frame)
      0: begin
        late_count = 2;
        groups = '{3, 5, 0, 0};
      end
      1: begin
        late_count = 4;
        groups = '{2, 0, 1, 4};
      end
      2: begin
        late_count = 0;
        groups = '{0, 0, 0, 0};
      end
      3: begin
        late_count = 3;
        groups = '{100, 100, 40, 0};
      end
      default: begin
        late_count = 1;
        groups = '{0, 0, 0, 0};
      end
    endcase

    // Thresholds from the score distribution
    for (int w = 0; w < windows; w++) begin
      for (int s = 0; s < 4; s++) begin
        sums[s].push_back(stage_sum(w, s));
      end
      for (int s = 0; s < late_count; s++) begin
        late_values[s].push_back(late_score(w, s));
      end
    end

    case (frame)
      0: begin
        early_thr[0] = -32768;
        early_thr[1] = -32768;
        early_thr[2] = -32768;
        early_thr[3] = pick(sums[3], 55);
        late_thr[0] = pick(late_values[0], 40);
        late_thr[1] = pick(late_values[1], 30);
        late_thr[2] = 0;
        late_thr[3] = 0;
      end
      1: begin
        early_thr[0] = pick(sums[0], 25);
        early_thr[1] = pick(sums[1], 20);
        early_thr[2] = pick(sums[2], 20);
        early_thr[3] = pick(sums[3], 30);
        late_thr[0] = pick(late_values[0], 20);
        late_thr[1] = 0;
        late_thr[2] = pick(late_values[2], 50);
        late_thr[3] = pick(late_values[3], 30);
      end
      2: begin
        early_thr[0] = -1100;
        early_thr[1] = -1050;
        early_thr[2] = -1030;
        early_thr[3] = -1200;
        late_thr[0] = 0;
        late_thr[1] = 0;
        late_thr[2] = 0;
        late_thr[3] = 0;
      end
      3: begin
        early_thr[0] = pick(sums[0], 10);
        early_thr[1] = -32768;
        early_thr[2] = -32768;
        early_thr[3] = pick(sums[3], 60);
        late_thr[0] = pick(late_values[0], 10);
        late_thr[1] = pick(late_values[1], 10);
        late_thr[2] = -2147483648;
        late_thr[3] = 0;
      end
      default: begin
        early_thr[0] = 32767;
        early_thr[1] = 0;
        early_thr[2] = 0;
        early_thr[3] = 0;
        late_thr[0] = 0;
        late_thr[1] = 0;
        late_thr[2] = 0;
        late_thr[3] = 0;
      end
    endcase

    // Expected decisions and records
    detect_before[0] = 0;
    for (int w = 0; w < windows; w++) begin
      bit alive;
      alive = 1'b1;
      for (int s = 0; s < 3; s++) begin
        if (sums[s][w] < early_thr[s]) begin
          alive = 1'b0;
        end
      end
      reaches_last[w] = alive;
      early_pass[w] = alive && sums[3][w] >= early_thr[3];
      alive = early_pass[w];
      score[w] = sums[3][w];
      for (int s = 0; s < late_count; s++) begin
        if (alive) begin
          score[w] = late_values[s][w];
          if (late_values[s][w] < late_thr[s]) begin
            alive = 1'b0;
          end
        end
      end
      detect[w] = alive;
      detect_before[w+1] = detect_before[w] + (alive ? 1 : 0);
    end

    expected = {};
    for (int lv = 0; lv < levels; lv++) begin
      for (int y = 0; y < bands[lv]; y++) begin
        for (int x = 0; x < widths[lv]; x++) begin
          id = window_id(lv, y, x);
          if (detect[id]) begin
            expected.push_back(detection_record(lv, y, x, score[id]));
          end
        end
      end
    end

    early_threshold = {16'(early_thr[3]), 16'(early_thr[2]), 16'(early_thr[1]), 16'(early_thr[0])};
    late_stages     = 3'(late_count);
    late_groups     = {8'(groups[3]), 8'(groups[2]), 8'(groups[1]), 8'(groups[0])};
    late_threshold  = {32'(late_thr[3]), 32'(late_thr[2]), 32'(late_thr[1]), 32'(late_thr[0])};
  endtask

  // ----------------------------------------------------------------
  // Window array model
  // ----------------------------------------------------------------

  // Holds one window at a time and stages the next one after a delay,
  // as the array side of the window interface does. Between a reload
  // or band end and the next win_start, the select ports return noise.
  logic frame_go;
  logic windows_done;
  int   cycle = 0;
  int   array_id;
  int   array_x;
  bit   array_last;
  int   array_level;
  int   array_band;
  int   staged_x;
  bit   staged_reload;
  bit   target_active;
  int   target_x;
  bit   target_reload;
  int   timer;
  int   detections_written = 0;
  int   written_base = 0;
  int   reloads = 0;
  int   decisions = 0;
  int   passes = 0;
  int   write_stall = 0;
  int   write_stall_max = 0;

  function automatic int noise(int index);
    return (cycle * 37 + index * 101 + 13) & 255;
  endfunction

  always_comb begin
    for (int p = 0; p < UNITS; p++) begin
      int index;
      index = int'(feat_index[9*p +: 9]);
      if (array_id >= 0) begin
        feat_value[8*p +: 8] = 8'(feature_of(array_id, index));
      end else begin
        feat_value[8*p +: 8] = 8'(noise(index));
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_next_ready <= 1'b0;
      win_start      <= 1'b0;
      win_x          <= '0;
      win_y          <= '0;
      win_band_last  <= 1'b0;
      win_level_last <= 1'b0;
      level          <= '0;
      array_id       <= -1;
      array_x        <= 0;
      array_last     <= 1'b0;
      array_level    <= 0;
      array_band     <= 0;
      staged_x       <= 0;
      staged_reload  <= 1'b0;
      target_active  <= 1'b0;
      target_x       <= 0;
      target_reload  <= 1'b0;
      timer          <= 0;
      windows_done   <= 1'b0;
    end else begin
      win_start <= 1'b0;
      check(!(win_step && win_reload), "win_step and win_reload together");

      if (frame_go) begin
        array_level   <= 0;
        array_band    <= 0;
        level         <= 3'd0;
        target_active <= 1'b1;
        target_x      <= 0;
        target_reload <= 1'b0;
        timer         <= band_delay;
        windows_done  <= 1'b0;
      end else if (win_reload) begin
        check(array_id >= 0 && array_x >= 1, "win_reload without a window after the first of a band");
        if (array_id >= 1) begin
          check(early_pass[array_id - 1], $sformatf("win_reload for window %0d that did not pass", array_id - 1));
        end
        array_id       <= -1;
        win_next_ready <= 1'b0;
        target_active  <= 1'b1;
        target_x       <= array_x - 1;
        target_reload  <= 1'b1;
        timer          <= reload_delay;
        reloads        <= reloads + 1;
      end else if (win_step) begin
        if (win_next_ready) begin
          array_id       <= window_id(array_level, array_band, staged_x);
          array_x        <= staged_x;
          array_last     <= !staged_reload && staged_x == widths[array_level] - 1;
          win_start      <= 1'b1;
          win_x          <= 8'(staged_x);
          win_y          <= 7'(array_band);
          win_band_last  <= !staged_reload && staged_x == widths[array_level] - 1;
          win_level_last <= !staged_reload && staged_x == widths[array_level] - 1
                            && array_band == bands[array_level] - 1;
          win_next_ready <= 1'b0;
          if (staged_x + 1 < widths[array_level]) begin
            target_active <= 1'b1;
            target_x      <= staged_x + 1;
            target_reload <= 1'b0;
            timer         <= rnd_range(step_delay_min, step_delay_max);
          end
        end else begin
          check(array_id >= 0 && array_last, "win_step without win_next_ready on a window that is not the last of its band");
          check(detections_written - written_base == detect_before[array_id + 1],
                $sformatf("band ended at window %0d with %0d of %0d detections written",
                          array_id, detections_written - written_base, detect_before[array_id + 1]));
          array_id <= -1;
          if (array_band + 1 < bands[array_level]) begin
            array_band    <= array_band + 1;
            target_active <= 1'b1;
            target_x      <= 0;
            target_reload <= 1'b0;
            timer         <= band_delay;
          end else if (array_level + 1 < levels) begin
            array_level   <= array_level + 1;
            array_band    <= 0;
            level         <= 3'(array_level + 1);
            target_active <= 1'b1;
            target_x      <= 0;
            target_reload <= 1'b0;
            timer         <= band_delay;
          end else begin
            windows_done <= 1'b1;
          end
        end
      end else if (target_active) begin
        if (timer == 0) begin
          win_next_ready <= 1'b1;
          staged_x       <= target_x;
          staged_reload  <= target_reload;
          target_active  <= 1'b0;
        end else begin
          timer <= timer - 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Internal event counts
  // ----------------------------------------------------------------

  int early_rejects [4] = '{0, 0, 0, 0};
  int late_rejects [4]  = '{0, 0, 0, 0};
  int in_place          = 0;
  int in_place_last     = 0;
  int start_gap_min     = 1000;
  int last_start        = 0;
  bit after_reject      = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_control.current_fail) begin
        early_rejects[dut.u_control.e2_stage_q] <= early_rejects[dut.u_control.e2_stage_q] + 1;
      end
      if (dut.u_control.late_fail) begin
        late_rejects[dut.u_control.m4_stage_q] <= late_rejects[dut.u_control.m4_stage_q] + 1;
      end
      if (dut.u_control.current_pass) begin
        in_place <= in_place + 1;
        if (dut.u_control.band_last_q) begin
          in_place_last <= in_place_last + 1;
        end
      end
      // Start interval after a window rejected at stage 0
      if (win_start) begin
        last_start   <= cycle;
        after_reject <= 1'b0;
        if (after_reject && cycle - last_start < start_gap_min) begin
          start_gap_min <= cycle - last_start;
        end
      end else if (dut.u_control.current_fail && dut.u_control.e2_stage_q == 2'd0) begin
        after_reject <= 1'b1;
      end
      if (dut.u_control.detection_write) begin
        detections_written <= detections_written + 1;
      end
      if (dut.u_control.decision) begin
        decisions <= decisions + 1;
      end
      if (dut.u_control.current_pass || dut.u_control.reload_now) begin
        passes <= passes + 1;
      end
      // State 3 waits to write a detection
      if (dut.u_control.state_q == 3'd3 && !dut.u_control.detection_space) begin
        write_stall <= write_stall + 1;
        if (write_stall + 1 > write_stall_max) begin
          write_stall_max <= write_stall + 1;
        end
      end else begin
        write_stall <= 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Detection stream sink
  // ----------------------------------------------------------------

  int   ready_base = 0;
  int   records_seen = 0;
  int   detections_popped = 0;
  int   detections_flushed = 0;
  logic end_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tready  <= 1'b0;
      end_left    <= 1'b0;
    end else begin
      case (ready_mode)
        0:       det_tready <= 1'b1;
        1:       det_tready <= rnd_range(0, 1) == 1;
        default: det_tready <= cycle - ready_base >= ready_hold && rnd_range(0, 2) != 0;
      endcase

      end_left <= det_tvalid && det_tready && det_tlast;
      check(frame_end_accepted == end_left, "frame_end_accepted not one cycle after the end-of-frame record");

      // One FIFO slot stays free for the end-of-frame record
      check(detections_written - detections_popped - detections_flushed <= 3,
            "detection written into the reserved FIFO slot");

      if (det_tvalid && det_tready) begin
        records_seen <= records_seen + 1;
        if (!det_tdata[63]) begin
          detections_popped <= detections_popped + 1;
        end
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected record %016x", det_tdata));
        end else begin
          check(det_tdata == expected[0],
                $sformatf("record %016x, expected %016x", det_tdata, expected[0]));
          check(det_tlast == (expected[0][63:62] == 2'b10), "det_tlast on the wrong record");
          void'(expected.pop_front());
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Weight port
  // ----------------------------------------------------------------

  // Test sequence drives and samples one time unit after the edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic weight_access(bit write, int entry, logic [31:0] data, logic [3:0] strobe,
                               output logic [31:0] rdata);
    int wait_cycles;
    tick();
    weight_request = 1'b1;
    weight_write   = write;
    weight_entry   = 10'(entry);
    weight_wdata   = data;
    weight_strobe  = strobe;
    tick();
    weight_request = 1'b0;
    wait_cycles = 1;
    while (!weight_ack && wait_cycles < 10) begin
      tick();
      wait_cycles++;
    end
    check(wait_cycles == 3, $sformatf("weight_ack %0d cycles after the request", wait_cycles));
    rdata = weight_rdata;
    tick();
    check(!weight_ack, "weight_ack longer than one cycle");
  endtask

  task automatic load_weights();
    logic [31:0] rdata;
    logic [31:0] stored [1024];

    // Stumps and late pairs, a few features outside the window
    for (int e = 0; e < 1024; e++) begin
      if (e < 64) begin
        int feature;
        feature = (rnd_range(0, 7) == 0) ? rnd_range(288, 511) : rnd_range(0, 287);
        weights[e] = {1'b0, 7'(rnd_range(-64, 63)), 7'(rnd_range(-64, 63)), 8'(rnd()), 9'(feature)};
      end else begin
        weights[e] = {8'd0, 8'(rnd()), 7'd0, 9'(rnd_range(0, 300))};
      end
      weight_access(1'b1, e, weights[e], 4'hf, rdata);
    end

    // Byte strobes, which also set the unused fields
    for (int i = 0; i < 48; i++) begin
      int e;
      logic [31:0] data;
      logic [3:0] strobe;
      e      = rnd_range(0, 1023);
      data   = rnd();
      strobe = 4'(rnd());
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          weights[e][8*b +: 8] = data[8*b +: 8];
        end
      end
      weight_access(1'b1, e, data, strobe, rdata);
    end

    for (int e = 0; e < 1024; e++) begin
      stored[e] = weights[e];
    end

    // Read back every entry
    for (int e = 0; e < 1024; e++) begin
      weight_access(1'b0, e, 32'd0, 4'h0, rdata);
      check(rdata == stored[e], $sformatf("weight %0d reads %08x, expected %08x", e, rdata, stored[e]));
    end
  endtask

  // ----------------------------------------------------------------
  // Frame run
  // ----------------------------------------------------------------

  task automatic start_frame(int plan);
    plan_frame(plan);
    tick();
    ready_base = cycle;
    frame_go   = 1'b1;
    tick();
    frame_go   = 1'b0;
  endtask

  task automatic run_frame(int plan, int number);
    logic [31:0] rdata;
    int waited;
    int frame_records;
    int written_before;
    int decisions_before;
    int passes_before;
    int reloads_before;
    int start_cycle;
    int decisions_expected;
    int passes_expected;
    bit any_last;

    written_before   = detections_written;
    written_base     = detections_written;
    decisions_before = decisions;
    passes_before    = passes;
    reloads_before   = reloads;
    start_cycle      = cycle;

    start_frame(plan);
    frame_records      = expected.size();
    decisions_expected = 0;
    passes_expected    = 0;
    any_last           = 1'b0;
    for (int w = 0; w < windows; w++) begin
      decisions_expected += reaches_last[w] ? 1 : 0;
      passes_expected    += early_pass[w] ? 1 : 0;
      any_last           |= reaches_last[w];
    end
    expected.push_back({2'b10, 14'd0, 16'(number), 32'(frame_records)});

    waited = 0;
    while (!windows_done && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    check(windows_done, $sformatf("frame %0d: windows not finished", number));

    repeat (4) tick();
    check(!dut.u_detection_output.full_q[3], "no FIFO slot left for the end-of-frame record");
    frame_end   = 1'b1;
    frame_count = 16'(number);
    tick();
    frame_end   = 1'b0;

    waited = 0;
    while (!frame_end_accepted && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    check(frame_end_accepted, $sformatf("frame %0d: end-of-frame record not accepted", number));
    check(frame_detections == 32'(frame_records),
          $sformatf("frame %0d: frame_detections %0d, expected %0d", number, frame_detections, frame_records));
    check(expected.size() == 0, $sformatf("frame %0d: %0d records missing", number, expected.size()));
    check(detections_written - written_before == frame_records,
          $sformatf("frame %0d: %0d detections written", number, detections_written - written_before));
    check(decisions - decisions_before == decisions_expected,
          $sformatf("frame %0d: %0d stage 3 decisions, expected %0d",
                    number, decisions - decisions_before, decisions_expected));
    check(passes - passes_before == passes_expected,
          $sformatf("frame %0d: %0d early passes, expected %0d", number, passes - passes_before, passes_expected));

    // Counters
    if (expect_no_stall) begin
      check(window_interval == 8'd16, $sformatf("frame %0d: window_interval %0d", number, window_interval));
    end else begin
      check(window_interval == 8'd16 || window_interval == 8'd0,
            $sformatf("frame %0d: window_interval %0d", number, window_interval));
    end
    if (any_last) begin
      check(decision_latency != 8'd0 && decision_latency <= 8'd21,
            $sformatf("frame %0d: decision_latency %0d", number, decision_latency));
    end else begin
      check(decision_latency == 8'd0, $sformatf("frame %0d: decision_latency %0d", number, decision_latency));
    end

    $display("frame %0d: %0d windows, %0d early passes, %0d reloads, %0d detections, %0d cycles, longest write stall so far %0d, window_interval %0d, decision_latency %0d",
             number, windows, passes_expected, reloads - reloads_before, frame_records,
             cycle - start_cycle, write_stall_max, window_interval, decision_latency);

    // Weight port between frames
    for (int i = 0; i < 4; i++) begin
      int e;
      e = rnd_range(0, 1023);
      weight_access(1'b0, e, 32'd0, 4'h0, rdata);
      check(rdata == weights[e], $sformatf("weight %0d reads %08x between frames", e, rdata));
    end
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  initial begin
    int unsigned seed;
    bit fixed_seed;

    // Another seed reports its coverage without checking it
    fixed_seed = 1'b1;
    if ($value$plusargs("seed=%d", seed)) begin
      rnd_state  = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      fixed_seed = 1'b0;
    end

    rst_n           = 1'b0;
    frame_go        = 1'b0;
    frame_end       = 1'b0;
    frame_count     = '0;
    weight_request  = 1'b0;
    weight_write    = 1'b0;
    weight_entry    = '0;
    weight_wdata    = '0;
    weight_strobe   = '0;
    early_threshold = '0;
    late_stages     = '0;
    late_groups     = '0;
    late_threshold  = '0;
    ready_mode      = 0;
    ready_hold      = 0;

    repeat (3) tick();
    check(!det_tvalid, "det_tvalid in reset");
    rst_n = 1'b1;
    repeat (2) tick();

    load_weights();
    $display("weights: written and read back, %0d checks failed so far", checks_failed);

    for (int frame = 0; frame < FRAMES; frame++) begin
      run_frame(frame, frame + 1);
    end

    // Core reset in the middle of a frame, then a whole frame again
    start_frame(2);
    repeat (600) tick();
    check(det_tvalid, "no record waiting before the reset");
    rst_n = 1'b0;
    tick();
    check(!det_tvalid && !win_step && !win_reload && !weight_ack, "outputs active in reset");
    repeat (2) tick();
    rst_n = 1'b1;
    expected = {};
    detections_flushed = detections_written - detections_popped;
    repeat (2) tick();
    run_frame(0, 7);

    // Coverage of the sequencing cases
    $display("early rejects by stage %0d %0d %0d %0d, late rejects by stage %0d %0d %0d %0d",
             early_rejects[0], early_rejects[1], early_rejects[2], early_rejects[3],
             late_rejects[0], late_rejects[1], late_rejects[2], late_rejects[3]);
    $display("late stages in place %0d (last of band %0d), reloads %0d, shortest interval after a stage 0 reject %0d",
             in_place, in_place_last, reloads, start_gap_min);
    check(records_seen > 0, "no record seen");
    if (fixed_seed) begin
      for (int s = 0; s < 4; s++) begin
        check(early_rejects[s] > 0, $sformatf("no early reject at stage %0d", s));
        check(late_rejects[s] > 0, $sformatf("no late reject at stage %0d", s));
      end
      check(in_place > in_place_last && in_place_last > 0, "late stages in place not covered");
      check(reloads > 0, "reload not covered");
      check(write_stall_max > 100, "detection FIFO stall not covered");
      check(start_gap_min == 8, $sformatf("interval after a stage 0 reject %0d, expected 8", start_gap_min));
    end

    $display("cascade: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "cascade unit test failed");
    end
    $finish;
  end

endmodule
