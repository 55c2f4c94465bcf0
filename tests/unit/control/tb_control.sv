// ------------------------------------------------------------------
// tb_control.sv : self-checking testbench of the control unit
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_control;

  localparam int HALF_PERIOD = 4348;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [12:0] ID               = 13'h000;
  localparam logic [12:0] CTRL             = 13'h004;
  localparam logic [12:0] STATUS           = 13'h008;
  localparam logic [12:0] FRAME_SIZE       = 13'h00C;
  localparam logic [12:0] LEVELS           = 13'h010;
  localparam logic [12:0] EARLY_01         = 13'h014;
  localparam logic [12:0] EARLY_23         = 13'h018;
  localparam logic [12:0] LATE_CONFIG      = 13'h01C;
  localparam logic [12:0] LATE_GROUPS      = 13'h020;
  localparam logic [12:0] LATE_THRESHOLD   = 13'h030;
  localparam logic [12:0] LEVEL_RATIO      = 13'h040;
  localparam logic [12:0] FRAME_COUNT      = 13'h080;
  localparam logic [12:0] DETECTION_COUNT  = 13'h084;
  localparam logic [12:0] WINDOW_INTERVAL  = 13'h088;
  localparam logic [12:0] DECISION_LATENCY = 13'h08C;
  localparam logic [12:0] WEIGHT           = 13'h1000;

  localparam logic [31:0] ARMED         = 32'h01;
  localparam logic [31:0] BUSY          = 32'h02;
  localparam logic [31:0] DONE          = 32'h04;
  localparam logic [31:0] START_ERROR   = 32'h08;
  localparam logic [31:0] FRAMING_ERROR = 32'h10;
  localparam logic [31:0] ABORTED       = 32'h20;
  localparam logic [31:0] CORE_IN_RESET = 32'h40;

  // ----------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         clk_cfg   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_mode = 1'b0;
  // A beat is always offered, so a set is taken as soon as the core is idle
  logic         pix_tvalid = 1'b1;

  logic [12:0]  cfg_awaddr  = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready  = 1'b1;
  logic [12:0]  cfg_araddr  = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready  = 1'b1;
  logic         irq;

  logic         core_rst_n;
  logic         level_start;
  logic [2:0]   level;
  logic [10:0]  in_width;
  logic [9:0]   in_height;
  logic [15:0]  level_ratio;
  logic [63:0]  early_threshold;
  logic [2:0]   late_stages;
  logic [31:0]  late_groups;
  logic [127:0] late_threshold;

  logic         front_level_end     = 1'b0;
  logic         front_start_error   = 1'b0;
  logic         front_framing_error = 1'b0;
  logic         level_done          = 1'b0;

  logic         frame_end;
  logic [15:0]  frame_count;
  logic         frame_end_accepted  = 1'b0;
  logic [31:0]  frame_detections    = '0;
  logic [7:0]   window_interval     = '0;
  logic [7:0]   decision_latency    = '0;

  logic         weight_request;
  logic         weight_write;
  logic [9:0]   weight_entry;
  logic [31:0]  weight_wdata;
  logic [3:0]   weight_strobe;
  logic         weight_ack          = 1'b0;
  logic [31:0]  weight_rdata        = 32'hDEAD_BEEF;

  fulmar_control dut (.*);

  // clk_cfg rises on every other rising edge of clk
  initial begin
    forever begin
      #HALF_PERIOD;
      clk     = 1'b1;
      clk_cfg = ~clk_cfg;
      #HALF_PERIOD;
      clk     = 1'b0;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------

  // Inputs change at the falling edge of clk_cfg and ready or valid is
  // read there, so a handshake completes at the following rising edge.
  task automatic send_aw(input logic [12:0] address, input int delay);
    @(negedge clk_cfg);
    repeat (delay) @(negedge clk_cfg);
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    while (!cfg_awready && rst_cfg_n) @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    @(negedge clk_cfg);
    repeat (delay) @(negedge clk_cfg);
    cfg_wdata  = data;
    cfg_wstrb  = strobe;
    cfg_wvalid = 1'b1;
    while (!cfg_wready && rst_cfg_n) @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [12:0] address);
    @(negedge clk_cfg);
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    while (!cfg_arready && rst_cfg_n) @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int aw_delay, input int w_delay,
                           output logic [1:0] response);
    fork
      send_aw(address, aw_delay);
      send_w(data, strobe, w_delay);
    join
    while (!cfg_bvalid && rst_cfg_n) @(negedge clk_cfg);
    response = rst_cfg_n ? cfg_bresp : 2'bxx;
    @(negedge clk_cfg);
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    send_ar(address);
    while (!cfg_rvalid && rst_cfg_n) @(negedge clk_cfg);
    data     = cfg_rdata;
    response = rst_cfg_n ? cfg_rresp : 2'bxx;
    @(negedge clk_cfg);
  endtask

  task automatic write_reg(input logic [12:0] address, input logic [31:0] data,
                           input logic [1:0] expected, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, 0, response);
    check(response === expected,
          $sformatf("write 0x%03h = 0x%08h strobe %b: response %0d, expected %0d",
                    address, data, strobe, response, expected));
  endtask

  task automatic read_reg(input logic [12:0] address, input logic [31:0] expected,
                          input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === expected_response,
          $sformatf("read 0x%03h: response %0d, expected %0d", address, response,
                    expected_response));
    check(data === expected,
          $sformatf("read 0x%03h: data 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] response;
    axi_read(STATUS, value, response);
    check(response === OKAY, "STATUS read response");
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_status(value);
    check(value === expected,
          $sformatf("%s: STATUS 0x%02h, expected 0x%02h", when, value, expected));
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // ----------------------------------------------------------------
  // Configuration sets
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [10:0]        width;
    logic [9:0]         height;
    logic [3:0]         levels;
    logic [7:0][15:0]   ratio;
    logic [63:0]        early;
    logic [2:0]         stages;
    logic [31:0]        groups;
    logic [3:0][31:0]   late;
  } set_t;

  set_t armed_sets[$];
  set_t running_set;

  function automatic set_t make_set(input int width, input int height, input int levels,
                                    input int seed);
    set_t s;
    s.width  = 11'(width);
    s.height = 10'(height);
    s.levels = 4'(levels);
    for (int l = 0; l < 8; l++) begin
      s.ratio[l] = 16'h1000 + 16'(l * (seed + 17) * 37);
    end
    s.ratio[0] = 16'h1000;
    s.early    = {16'(seed * 3), 16'(-seed), 16'(seed + 5), 16'(-2 * seed)};
    s.stages   = 3'(seed % 5);
    s.groups   = {8'(seed % 40), 8'd20, 8'd60, 8'd100};
    for (int k = 0; k < 4; k++) begin
      s.late[k] = 32'(seed * 1000 - k * 77777);
    end
    return s;
  endfunction

  task automatic program_set(input set_t s);
    write_reg(FRAME_SIZE, {6'h0, s.height, 5'h0, s.width}, OKAY);
    write_reg(LEVELS, {28'h0, s.levels}, OKAY);
    write_reg(EARLY_01, s.early[31:0], OKAY);
    write_reg(EARLY_23, s.early[63:32], OKAY);
    write_reg(LATE_CONFIG, {29'h0, s.stages}, OKAY);
    write_reg(LATE_GROUPS, s.groups, OKAY);
    for (int k = 0; k < 4; k++) begin
      write_reg(LATE_THRESHOLD + 13'(4 * k), s.late[k], OKAY);
    end
    for (int l = 0; l < 8; l++) begin
      write_reg(LEVEL_RATIO + 13'(4 * l), {16'h0, s.ratio[l]}, OKAY);
    end
  endtask

  task automatic arm(input set_t s, input logic irq_enable);
    write_reg(CTRL, {30'h0, irq_enable, 1'b1}, OKAY);
    armed_sets.push_back(s);
  endtask

  // ----------------------------------------------------------------
  // Core side model
  // ----------------------------------------------------------------

  int          core_generation = 0;
  int          level_starts    = 0;
  int          frame_ends      = 0;
  int          frames_accepted = 0;
  int          core_frames     = 0;
  int          weight_requests = 0;
  int          last_level      = 0;
  bit          frame_active    = 1'b0;
  bit          hold_levels     = 1'b0;
  bit          hold_frame_end  = 1'b0;
  int          weight_latency  = 4;
  logic [31:0] next_detections = 32'd100;
  logic [31:0] last_detections = '0;
  logic [7:0]  last_interval   = '0;
  logic [7:0]  last_latency    = '0;

  logic [31:0] weight_memory [1024];
  bit          weight_outstanding = 1'b0;
  logic        held_write;
  logic [9:0]  held_entry;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;

  always @(negedge core_rst_n) begin
    core_generation++;
    core_frames        = 0;
    frame_active       = 1'b0;
    weight_outstanding = 1'b0;
  end

  // Sets not yet taken are lost with the control reset
  always @(negedge rst_cfg_n) begin
    armed_sets.delete();
  end

  task automatic pulse(ref logic signal, input int generation);
    if (generation == core_generation) begin
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic answer_level(input int generation);
    int end_delay;
    int done_delay;
    end_delay  = 1 + int'($urandom % 6);
    done_delay = 1 + int'($urandom % 6);
    while (hold_levels) @(negedge clk);
    fork
      begin
        repeat (end_delay) @(negedge clk);
        pulse(front_level_end, generation);
      end
      begin
        repeat (done_delay) @(negedge clk);
        pulse(level_done, generation);
      end
    join
  endtask

  task automatic answer_frame(input int generation);
    repeat (2 + int'($urandom % 4)) @(negedge clk);
    while (hold_frame_end) @(negedge clk);
    if (generation == core_generation && frame_active) begin
      frame_detections = next_detections;
      window_interval  = 8'(16 + frames_accepted);
      decision_latency = 8'(21 + frames_accepted);
      last_detections  = frame_detections;
      last_interval    = window_interval;
      last_latency     = decision_latency;
      frame_end_accepted = 1'b1;
      @(negedge clk);
      frame_end_accepted = 1'b0;
      frame_detections   = 32'hBAD0_BAD0;
      frame_active       = 1'b0;
      frames_accepted++;
      next_detections    = next_detections + 7;
    end
  endtask

  task automatic answer_weight(input int generation);
    repeat (weight_latency) @(negedge clk);
    if (generation == core_generation) begin
      weight_rdata = weight_memory[held_entry];
      if (held_write) begin
        for (int b = 0; b < 4; b++) begin
          if (held_strobe[b]) begin
            weight_memory[held_entry][8*b +: 8] = held_wdata[8*b +: 8];
          end
        end
      end
      weight_ack = 1'b1;
      @(negedge clk);
      weight_ack         = 1'b0;
      weight_rdata       = 32'hDEAD_BEEF;
      weight_outstanding = 1'b0;
    end
  endtask

  // Level, frame and weight monitor
  always @(negedge clk) begin
    if (core_rst_n && level_start) begin
      level_starts++;
      if (level == 3'd0) begin
        check(!frame_active, "level 0 opened while a frame runs");
        check(armed_sets.size() != 0, "level 0 opened without an armed set");
        if (armed_sets.size() != 0) begin
          running_set = armed_sets.pop_front();
        end
        frame_active = 1'b1;
      end else begin
        check(int'(level) == last_level + 1, $sformatf("level %0d after %0d", level, last_level));
      end
      last_level = int'(level);
      check({1'b0, level} < running_set.levels, "level beyond NUM_LEVELS");
      check(level_ratio == running_set.ratio[level], $sformatf("level %0d ratio", level));
      fork
        answer_level(core_generation);
      join_none
    end

    if (core_rst_n && frame_active) begin
      check(in_width == running_set.width, "in_width differs from the armed set");
      check(in_height == running_set.height, "in_height differs from the armed set");
      check(early_threshold == running_set.early, "early_threshold differs from the armed set");
      check(late_stages == running_set.stages, "late_stages differs from the armed set");
      check(late_groups == running_set.groups, "late_groups differs from the armed set");
      check(late_threshold == running_set.late, "late_threshold differs from the armed set");
    end

    if (core_rst_n && frame_end) begin
      frame_ends++;
      core_frames++;
      check(frame_active, "frame_end outside a frame");
      check(last_level == int'(running_set.levels) - 1, "frame_end before the last level");
      check(frame_count == 16'(core_frames),
            $sformatf("frame_count %0d, expected %0d", frame_count, core_frames));
      fork
        answer_frame(core_generation);
      join_none
    end

    if (core_rst_n && weight_request) begin
      weight_requests++;
      check(!frame_active, "weight request during a frame");
      check(!weight_outstanding, "second weight request before the acknowledge");
      weight_outstanding = 1'b1;
      held_write  = weight_write;
      held_entry  = weight_entry;
      held_wdata  = weight_wdata;
      held_strobe = weight_strobe;
      fork
        answer_weight(core_generation);
      join_none
    end else if (core_rst_n && weight_outstanding) begin
      check(weight_write == held_write && weight_entry == held_entry &&
            weight_wdata == held_wdata && weight_strobe == held_strobe,
            "weight request fields changed before the acknowledge");
    end
  end

  // Both answers of a level must come before the next level or frame end
  bit saw_level_end  = 1'b0;
  bit saw_level_done = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      saw_level_end  <= 1'b0;
      saw_level_done <= 1'b0;
    end else if (level_start || frame_end) begin
      check((level_start && level == 3'd0) || (saw_level_end && saw_level_done),
            "level closed before front_level_end and level_done");
      saw_level_end  <= 1'b0;
      saw_level_done <= 1'b0;
    end else begin
      saw_level_end  <= saw_level_end | front_level_end;
      saw_level_done <= saw_level_done | level_done;
    end
  end

  task automatic wait_idle(input int limit);
    int cycles = 0;
    while ((frame_active || armed_sets.size() != 0) && cycles < limit) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(cycles < limit, "core did not become idle");
    wait_cfg(4);
  endtask

  // Bounded wait on a level inside the control unit
  task automatic wait_frame_start(input int limit);
    int cycles = 0;
    while (!frame_active && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < limit, "no frame started");
  endtask

  task automatic wait_capture(input int limit);
    int cycles = 0;
    while (!dut.u_core_control.capture && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < limit, "no capture seen");
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  task automatic test_reset_values();
    read_reg(ID, 32'h464D_0001);
    read_reg(CTRL, 32'h0);
    read_reg(STATUS, 32'h0);
    read_reg(FRAME_SIZE, 32'h0);
    read_reg(LEVELS, 32'h1);
    read_reg(EARLY_01, 32'h0);
    read_reg(EARLY_23, 32'h0);
    read_reg(LATE_CONFIG, 32'h0);
    read_reg(LATE_GROUPS, 32'h0);
    for (int k = 0; k < 4; k++) begin
      read_reg(LATE_THRESHOLD + 13'(4 * k), 32'h0);
    end
    for (int l = 0; l < 8; l++) begin
      read_reg(LEVEL_RATIO + 13'(4 * l), 32'h1000);
    end
    read_reg(FRAME_COUNT, 32'h0);
    read_reg(DETECTION_COUNT, 32'h0);
    read_reg(WINDOW_INTERVAL, 32'h0);
    read_reg(DECISION_LATENCY, 32'h0);
  endtask

  task automatic test_address_errors();
    read_reg(13'h002, 32'h0, SLVERR);
    read_reg(13'h001, 32'h0, SLVERR);
    read_reg(13'h1003, 32'h0, SLVERR);
    read_reg(13'h024, 32'h0, SLVERR);
    read_reg(13'h02C, 32'h0, SLVERR);
    read_reg(13'h060, 32'h0, SLVERR);
    read_reg(13'h07C, 32'h0, SLVERR);
    read_reg(13'h090, 32'h0, SLVERR);
    read_reg(13'hFFC, 32'h0, SLVERR);
    write_reg(13'h024, 32'hFFFF_FFFF, SLVERR);
    write_reg(13'h00E, 32'h0028_0040, SLVERR);
    read_reg(FRAME_SIZE, 32'h0);
    // Read-only registers ignore writes
    write_reg(ID, 32'h0, OKAY);
    write_reg(FRAME_COUNT, 32'h1234, OKAY);
    read_reg(ID, 32'h464D_0001);
    read_reg(FRAME_COUNT, 32'h0);
  endtask

  task automatic test_range_checks();
    write_reg(CTRL, 32'h3, SLVERR);
    read_reg(CTRL, 32'h2);
    expect_status(32'h0, "ARM with IN_WIDTH 0");
    write_reg(CTRL, 32'h0, OKAY);
    read_reg(CTRL, 32'h0);

    write_reg(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'd0}, SLVERR);
    write_reg(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'd4}, SLVERR);
    write_reg(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'd12}, SLVERR);
    write_reg(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'd1032}, SLVERR);
    write_reg(FRAME_SIZE, {6'h0, 10'd0, 5'h0, 11'd64}, SLVERR);
    write_reg(FRAME_SIZE, {6'h0, 10'd513, 5'h0, 11'd64}, SLVERR);
    read_reg(FRAME_SIZE, 32'h0);
    write_reg(FRAME_SIZE, {6'h3F, 10'd512, 5'h1F, 11'd1024}, OKAY);
    read_reg(FRAME_SIZE, {6'h0, 10'd512, 5'h0, 11'd1024});
    write_reg(FRAME_SIZE, {6'h0, 10'd480, 5'h0, 11'd640}, OKAY);
    read_reg(FRAME_SIZE, {6'h0, 10'd480, 5'h0, 11'd640});

    // Byte strobes: the merged field is checked
    write_reg(FRAME_SIZE, 32'h0000_0008, OKAY, 4'b0001);
    read_reg(FRAME_SIZE, {6'h0, 10'd480, 5'h0, 11'h208});
    write_reg(FRAME_SIZE, 32'h0000_FF00, SLVERR, 4'b0010);
    read_reg(FRAME_SIZE, {6'h0, 10'd480, 5'h0, 11'h208});
    write_reg(FRAME_SIZE, 32'h0200_0000, SLVERR, 4'b1000);
    write_reg(FRAME_SIZE, 32'h0001_0000, OKAY, 4'b0100);
    read_reg(FRAME_SIZE, {6'h0, 10'h101, 5'h0, 11'h208});
    write_reg(FRAME_SIZE, 32'h1234_5678, OKAY, 4'b0000);
    read_reg(FRAME_SIZE, {6'h0, 10'h101, 5'h0, 11'h208});

    write_reg(LEVELS, 32'd0, SLVERR);
    write_reg(LEVELS, 32'd9, SLVERR);
    write_reg(LEVELS, 32'd8, OKAY);
    write_reg(LEVELS, 32'h0000_0010, SLVERR);
    read_reg(LEVELS, 32'd8);
    write_reg(LEVELS, 32'hFFFF_FF03, OKAY);
    read_reg(LEVELS, 32'd3);

    write_reg(LATE_CONFIG, 32'd5, SLVERR);
    write_reg(LATE_CONFIG, 32'd4, OKAY);
    read_reg(LATE_CONFIG, 32'd4);

    write_reg(LATE_GROUPS, {8'd60, 8'd60, 8'd60, 8'd61}, SLVERR);
    write_reg(LATE_GROUPS, {8'd255, 8'd0, 8'd0, 8'd0}, SLVERR);
    write_reg(LATE_GROUPS, {8'd60, 8'd60, 8'd60, 8'd60}, OKAY);
    read_reg(LATE_GROUPS, {8'd60, 8'd60, 8'd60, 8'd60});
    write_reg(LATE_GROUPS, 32'h0000_003D, SLVERR, 4'b0001);
    write_reg(LATE_GROUPS, 32'h0000_0000, OKAY, 4'b0001);
    read_reg(LATE_GROUPS, {8'd60, 8'd60, 8'd60, 8'd0});

    write_reg(LEVEL_RATIO + 13'h8, 32'h0000_0FFF, SLVERR);
    write_reg(LEVEL_RATIO + 13'h8, 32'hFFFF_0000, SLVERR);
    write_reg(LEVEL_RATIO + 13'h8, 32'hFFFF_FFFF, OKAY);
    read_reg(LEVEL_RATIO + 13'h8, 32'h0000_FFFF);
    write_reg(LEVEL_RATIO + 13'h8, 32'h0000_0010, SLVERR, 4'b0010);
    read_reg(LEVEL_RATIO + 13'h8, 32'h0000_FFFF);

    write_reg(EARLY_01, 32'h8000_7FFF, OKAY);
    write_reg(EARLY_01, 32'h0000_5500, OKAY, 4'b0010);
    read_reg(EARLY_01, 32'h8000_55FF);
    write_reg(LATE_THRESHOLD + 13'hC, 32'hCAFE_F00D, OKAY);
    read_reg(LATE_THRESHOLD + 13'hC, 32'hCAFE_F00D);
  endtask

  task automatic test_channel_order();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;

    // Write and read in the same cycle: the write goes first
    fork
      axi_write(LATE_THRESHOLD + 13'h4, 32'h1357_9BDF, 4'hF, 0, 0, write_response);
      axi_read(LATE_THRESHOLD + 13'h4, data, read_response);
    join
    check(write_response === OKAY && read_response === OKAY, "same-cycle write and read");
    check(data === 32'h1357_9BDF, $sformatf("same-cycle read returned 0x%08h", data));

    // Address before data and data before address
    axi_write(LATE_THRESHOLD + 13'h8, 32'h0000_1111, 4'hF, 0, 5, write_response);
    check(write_response === OKAY, "write with late data");
    read_reg(LATE_THRESHOLD + 13'h8, 32'h0000_1111);
    axi_write(LATE_THRESHOLD + 13'h8, 32'h0000_2222, 4'hF, 6, 0, write_response);
    check(write_response === OKAY, "write with late address");
    read_reg(LATE_THRESHOLD + 13'h8, 32'h0000_2222);

    // Response back-pressure
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    fork
      begin
        axi_write(LATE_THRESHOLD, 32'h0000_3333, 4'hF, 0, 0, write_response);
      end
      begin
        wait_cfg(12);
        check(cfg_bvalid && cfg_bresp == OKAY, "B held under back-pressure");
        check(!cfg_awready, "second write accepted before the response");
        cfg_bready = 1'b1;
      end
      begin
        axi_read(LATE_THRESHOLD + 13'hC, data, read_response);
        check(data === 32'hCAFE_F00D, "read under back-pressure");
      end
      begin
        wait_cfg(14);
        check(cfg_rvalid, "R held under back-pressure");
        check(!cfg_arready, "second read accepted before the response");
        cfg_rready = 1'b1;
      end
    join
    read_reg(LATE_THRESHOLD, 32'h0000_3333);
  endtask

  task automatic test_weights_idle();
    write_reg(WEIGHT + 13'h014, 32'h1234_5678, OKAY);
    read_reg(WEIGHT + 13'h014, 32'h1234_5678);
    write_reg(WEIGHT + 13'h014, 32'hAABB_CCDD, OKAY, 4'b0101);
    read_reg(WEIGHT + 13'h014, 32'h12BB_56DD);
    write_reg(WEIGHT + 13'hFFC, 32'h7654_3210, OKAY);
    read_reg(WEIGHT + 13'hFFC, 32'h7654_3210);
    check(weight_memory[1023] == 32'h7654_3210, "entry 1023 in the store");
    check(weight_memory[5] == 32'h12BB_56DD, "entry 5 in the store");
    read_reg(WEIGHT + 13'h000, weight_memory[0]);
    check(weight_requests == 7, $sformatf("%0d weight requests", weight_requests));
  endtask

  task automatic test_arm_checks();
    set_t s;
    s = make_set(1024, 8, 2, 1);
    s.ratio[1] = 16'h1400;
    program_set(s);
    write_reg(CTRL, 32'h1, SLVERR);
    expect_status(32'h0, "ARM with a too wide scaled level");
    write_reg(LEVEL_RATIO + 13'h4, 32'h0000_1419, OKAY);
    write_reg(LEVEL_RATIO + 13'h8, 32'h0000_1100, OKAY);
    write_reg(LEVELS, 32'd3, OKAY);
    write_reg(CTRL, 32'h1, SLVERR);
    write_reg(LEVELS, 32'd2, OKAY);
    s.ratio[1] = 16'h1419;
    s.ratio[2] = 16'h1100;
    s.levels   = 4'd2;
    hold_levels = 1'b1;
    arm(s, 1'b0);
    wait_frame_start(100);
    wait_cfg(3);
    expect_status(BUSY, "frame with the widest scaled level");
    hold_levels = 1'b0;
    wait_idle(500);
    expect_status(DONE, "after the first frame");
    write_reg(STATUS, DONE, OKAY);
  endtask

  task automatic test_weight_while_capturing();
    set_t s;
    s = make_set(64, 8, 1, 9);
    program_set(s);
    // The read follows the ARM write in the same cycle and meets ARMED
    fork
      arm(s, 1'b0);
      read_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    join
    wait_idle(500);
    expect_status(DONE, "frame after the weight access race");
    write_reg(STATUS, DONE, OKAY);
  endtask

  task automatic test_frames();
    set_t        first;
    set_t        second;
    logic [31:0] value;
    int          ends;
    int          accepted;

    first  = make_set(64, 16, 3, 2);
    second = make_set(128, 24, 8, 3);
    second.ratio[7] = 16'h5000;
    ends     = frame_ends;
    accepted = frames_accepted;

    hold_levels    = 1'b1;
    hold_frame_end = 1'b1;
    program_set(first);
    arm(first, 1'b0);
    wait_frame_start(100);
    wait_cfg(3);
    expect_status(BUSY, "first frame running");
    check(frame_active && last_level == 0, "level 0 opened");

    // Weights are refused while the engine runs
    read_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    write_reg(WEIGHT + 13'h014, 32'h0, SLVERR);

    // The next set is written and armed while the frame runs
    program_set(second);
    arm(second, 1'b1);
    expect_status(ARMED | BUSY, "second set armed");
    write_reg(FRAME_SIZE, 32'h0010_0040, SLVERR);
    write_reg(LEVEL_RATIO + 13'h4, 32'h0000_2000, SLVERR);
    write_reg(EARLY_23, 32'h0, SLVERR);
    write_reg(CTRL, 32'h3, SLVERR);
    read_reg(CTRL, 32'h2);
    read_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    read_reg(FRAME_SIZE, {6'h0, second.height, 5'h0, second.width});

    // Error pulses of one clk cycle
    @(negedge clk);
    front_start_error = 1'b1;
    @(negedge clk);
    front_start_error = 1'b0;
    wait_cfg(3);
    expect_status(ARMED | BUSY | START_ERROR, "start error");
    @(negedge clk_cfg);
    @(negedge clk);
    front_framing_error = 1'b1;
    @(negedge clk);
    front_framing_error = 1'b0;
    wait_cfg(3);
    expect_status(ARMED | BUSY | START_ERROR | FRAMING_ERROR, "framing error");
    write_reg(STATUS, START_ERROR, OKAY);
    expect_status(ARMED | BUSY | FRAMING_ERROR, "start error cleared");
    write_reg(STATUS, 32'hFFFF_FFFF, OKAY, 4'b1110);
    expect_status(ARMED | BUSY | FRAMING_ERROR, "clear without byte 0");
    write_reg(STATUS, FRAMING_ERROR | ARMED | BUSY, OKAY);
    expect_status(ARMED | BUSY, "framing error cleared");

    // Run the first frame; the second starts from its armed set
    hold_levels = 1'b0;
    while (frame_ends == ends) @(negedge clk_cfg);
    wait_cfg(4);
    check(!irq, "irq before the end-of-frame record is accepted");
    expect_status(ARMED | BUSY, "waiting for the end-of-frame record");
    hold_levels    = 1'b1;
    hold_frame_end = 1'b0;
    while (frames_accepted == accepted) @(negedge clk_cfg);
    wait_cfg(4);
    check(irq, "irq after the first frame");
    expect_status(BUSY | DONE, "second frame running after the first");
    read_reg(FRAME_COUNT, 32'(core_frames));
    read_reg(DETECTION_COUNT, last_detections);
    read_reg(WINDOW_INTERVAL, {24'h0, last_interval});
    read_reg(DECISION_LATENCY, {24'h0, last_latency});

    write_reg(STATUS, DONE, OKAY);
    check(!irq, "irq after DONE is cleared");

    // DONE is cleared in the same cycle as the frame-done event: DONE wins
    hold_frame_end = 1'b1;
    hold_levels    = 1'b0;
    while (frame_ends == ends + 1) @(negedge clk_cfg);
    wait_cfg(2);
    fork
      write_reg(STATUS, DONE, OKAY);
      begin
        // Wait for the register access, then end the frame so that the
        // frame-done event lands on the same clk_cfg edge as the write
        while (!dut.access_start) @(negedge clk);
        frame_detections   = 32'd4242;
        frame_end_accepted = 1'b1;
        @(negedge clk);
        frame_end_accepted = 1'b0;
        frame_active       = 1'b0;
        frames_accepted++;
      end
    join
    hold_frame_end = 1'b0;
    wait_cfg(2);
    read_status(value);
    check(value === DONE, $sformatf("DONE set by a frame end racing its W1C: 0x%02h", value));
    check(irq, "irq after the second frame");
    read_reg(FRAME_COUNT, 32'(core_frames));
    read_reg(DETECTION_COUNT, 32'd4242);
    write_reg(CTRL, 32'h0, OKAY);
    wait_cfg(2);
    check(!irq, "irq off with IRQ_ENABLE clear");
    write_reg(CTRL, 32'h2, OKAY);
    wait_cfg(2);
    check(irq, "irq on with IRQ_ENABLE set");
    write_reg(STATUS, DONE, OKAY);
    write_reg(CTRL, 32'h0, OKAY);
    wait_cfg(2);
    check(!irq, "irq off");
  endtask

  task automatic test_core_reset();
    set_t first;
    set_t second;
    logic [1:0]  response;
    logic [31:0] data;
    int          starts;

    first  = make_set(256, 32, 4, 4);
    second = make_set(32, 8, 2, 5);

    // Mid-frame, with a second set armed
    hold_levels = 1'b1;
    program_set(first);
    arm(first, 1'b0);
    wait_frame_start(100);
    wait_cfg(3);
    program_set(second);
    arm(second, 1'b0);
    expect_status(ARMED | BUSY, "before the core reset");
    @(negedge clk);
    #1000;
    rst_n = 1'b0;
    wait_cfg(1);
    expect_status(ARMED | ABORTED | CORE_IN_RESET, "core in reset");
    read_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    write_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    hold_levels = 1'b0;
    starts = level_starts;
    wait_cfg(3);
    check(level_starts == starts, "level opened during the core reset");
    #1500;
    rst_n = 1'b1;
    wait_idle(500);
    expect_status(DONE | ABORTED, "second set ran after the core reset");
    read_reg(FRAME_COUNT, 32'd1);
    write_reg(STATUS, DONE | ABORTED, OKAY);
    expect_status(32'h0, "status cleared");

    // A set armed during the core reset waits for the core
    rst_n = 1'b0;
    wait_cfg(1);
    program_set(first);
    arm(first, 1'b0);
    expect_status(ARMED | CORE_IN_RESET, "armed during the core reset");
    starts = level_starts;
    wait_cfg(4);
    check(level_starts == starts, "level opened during the core reset");
    rst_n = 1'b1;
    wait_idle(500);
    expect_status(DONE, "frame after the core reset");
    write_reg(STATUS, DONE, OKAY);

    // Core reset during a weight access
    weight_latency = 60;
    fork
      begin
        axi_read(WEIGHT + 13'h014, data, response);
        check(response === SLVERR && data === 32'h0, "weight read cut by the core reset");
      end
      begin
        while (!weight_outstanding) @(negedge clk);
        wait_cfg(3);
        rst_n = 1'b0;
        wait_cfg(5);
        rst_n = 1'b1;
      end
    join
    weight_latency = 3;
    wait_cfg(4);
    expect_status(32'h0, "after the core reset during a weight access");
    read_reg(WEIGHT + 13'h014, 32'h12BB_56DD);
    write_reg(WEIGHT + 13'h018, 32'h0F0F_0F0F, OKAY);
    read_reg(WEIGHT + 13'h018, 32'h0F0F_0F0F);
  endtask

  task automatic test_control_reset();
    set_t first;
    logic [1:0]  response;
    logic [31:0] data;
    int          starts;
    int          accepted;
    int          requests;

    first = make_set(96, 20, 3, 6);

    // One recorded frame leaves the frame-done toggle at one
    program_set(first);
    arm(first, 1'b0);
    wait_idle(500);
    expect_status(DONE, "frame before the control reset");
    write_reg(STATUS, DONE, OKAY);

    // Mid-frame: the core finishes from its copy, the event is not recorded
    hold_levels = 1'b1;
    program_set(first);
    arm(first, 1'b1);
    wait_frame_start(100);
    wait_cfg(3);
    program_set(make_set(40, 8, 1, 7));
    write_reg(CTRL, 32'h3, OKAY);
    expect_status(ARMED | BUSY, "before the control reset");
    @(negedge clk);
    #700;
    rst_cfg_n = 1'b0;
    repeat (3) begin
      @(negedge clk_cfg);
      check(!cfg_awready && !cfg_wready && !cfg_arready, "ready during the control reset");
      check(!cfg_bvalid && !cfg_rvalid && !irq, "response or irq during the control reset");
    end
    wait_cfg(3);
    rst_cfg_n = 1'b1;
    @(negedge clk_cfg);
    check(!cfg_awready && !cfg_wready && !cfg_arready, "ready before the synchronizer releases");
    read_reg(LEVELS, 32'd1);
    read_reg(CTRL, 32'h0);
    expect_status(BUSY, "frame continues after the control reset");
    read_reg(WEIGHT + 13'h014, 32'h0, SLVERR);
    accepted = frames_accepted;
    hold_levels = 1'b0;
    while (frames_accepted == accepted) @(negedge clk_cfg);
    wait_cfg(4);
    expect_status(32'h0, "frame done after the control reset");
    read_reg(FRAME_COUNT, 32'd0);
    check(!irq, "irq after the unrecorded frame");
    starts = level_starts;
    wait_cfg(20);
    check(level_starts == starts, "level opened after the control reset");

    // Control reset racing the capture: the copy is discarded
    for (int variant = 0; variant < 4; variant++) begin
      program_set(first);
      starts = level_starts;
      fork
        axi_write(CTRL, 32'h1, 4'hF, 0, 0, response);
        begin
          wait_capture(200);
          case (variant)
            0: #(HALF_PERIOD - 300);
            1: #(HALF_PERIOD + 100);
            2: #(3 * HALF_PERIOD + 2000);
            default: #(5 * HALF_PERIOD - 200);
          endcase
          rst_cfg_n = 1'b0;
          wait_cfg(5);
          rst_cfg_n = 1'b1;
        end
      join
      armed_sets.delete();
      wait_cfg(20);
      check(level_starts == starts,
            $sformatf("level opened on a discarded capture (variant %0d)", variant));
      check(dut.u_core_control.state == 3'd0,
            $sformatf("core not idle after a discarded capture (variant %0d)", variant));
      expect_status(32'h0, "after a discarded capture");
    end
    program_set(first);
    arm(first, 1'b0);
    wait_idle(500);
    expect_status(DONE, "frame after the discarded captures");
    read_reg(FRAME_COUNT, 32'(core_frames));
    write_reg(STATUS, DONE, OKAY);

    // Control reset during a weight write
    weight_latency = 40;
    requests = weight_requests;
    fork
      begin
        axi_write(WEIGHT + 13'h01C, 32'h5555_AAAA, 4'hF, 0, 0, response);
      end
      begin
        while (!weight_outstanding) @(negedge clk);
        rst_cfg_n = 1'b0;
        wait_cfg(5);
        rst_cfg_n = 1'b1;
      end
    join
    weight_latency = 5;

    // The next access starts while the cut one is still in the core
    check(weight_outstanding, "cut weight access no longer in the core");
    read_reg(WEIGHT + 13'h014, 32'h12BB_56DD);
    check(weight_requests == requests + 2, "weight requests after the control reset");
    read_reg(WEIGHT + 13'h01C, 32'h5555_AAAA);
    write_reg(WEIGHT + 13'h01C, 32'h0102_0304, OKAY);
    read_reg(WEIGHT + 13'h01C, 32'h0102_0304);
    check(weight_requests == requests + 5, "one request for each weight access");
  endtask

  task automatic test_both_resets();
    set_t first;
    first = make_set(48, 12, 2, 8);
    hold_levels = 1'b1;
    program_set(first);
    arm(first, 1'b1);
    wait_frame_start(100);
    wait_cfg(2);
    rst_n     = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg(5);
    hold_levels = 1'b0;
    rst_n     = 1'b1;
    rst_cfg_n = 1'b1;
    wait_cfg(6);
    expect_status(32'h0, "after both resets");
    read_reg(FRAME_COUNT, 32'h0);
    program_set(first);
    arm(first, 1'b1);
    wait_idle(500);
    expect_status(DONE, "frame after both resets");
    read_reg(FRAME_COUNT, 32'h1);
    check(irq, "irq after both resets");
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    for (int e = 0; e < 1024; e++) begin
      weight_memory[e] = 32'(e * 32'h9E37_79B9);
    end

    repeat (3) @(negedge clk_cfg);
    check(!cfg_awready && !cfg_wready && !cfg_arready, "ready during reset");
    check(!core_rst_n, "core reset output during reset");
    #1300;
    rst_n     = 1'b1;
    rst_cfg_n = 1'b1;
    wait_cfg(4);
    check(cfg_awready && cfg_wready && cfg_arready, "ready after reset");
    check(core_rst_n, "core reset output after reset");

    test_reset_values();
    test_address_errors();
    test_range_checks();
    test_channel_order();
    test_weights_idle();
    test_arm_checks();
    test_weight_while_capturing();
    test_frames();
    test_core_reset();
    test_control_reset();
    test_both_resets();

    wait_cfg(10);
    if (errors == 0) begin
      $display("PASS tb_control: %0d frames, %0d levels, %0d weight requests",
               frames_accepted, level_starts, weight_requests);
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL tb_control: time-out");
    $finish;
  end

endmodule
