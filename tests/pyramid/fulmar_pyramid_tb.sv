// ------------------------------------------------------------------
// fulmar_pyramid_tb.sv : full pyramid frame against its cycle target
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module fulmar_pyramid_tb;

  // ----------------------------------------------------------------
  // Register map and limits
  // ----------------------------------------------------------------

  localparam logic [12:0] REG_ID               = 13'h000;
  localparam logic [12:0] REG_CTRL             = 13'h004;
  localparam logic [12:0] REG_STATUS           = 13'h008;
  localparam logic [12:0] REG_LEVEL_RATIO      = 13'h040;
  localparam logic [12:0] REG_FRAME_COUNT      = 13'h080;
  localparam logic [12:0] REG_DETECTION_COUNT  = 13'h084;
  localparam logic [12:0] REG_WINDOW_INTERVAL  = 13'h088;
  localparam logic [12:0] REG_DECISION_LATENCY = 13'h08C;

  localparam logic [31:0] ID_VALUE = 32'h464D_0001;

  localparam int STATUS_BUSY          = 1;
  localparam int STATUS_DONE          = 2;
  localparam int STATUS_START_ERROR   = 3;
  localparam int STATUS_FRAMING_ERROR = 4;
  localparam int STATUS_ABORTED       = 5;
  localparam int STATUS_CORE_IN_RESET = 6;

  localparam logic [1:0] OKAY = 2'b00;

  // Two cameras at 30 fps and 115 MHz, and the 77% target rounded down
  localparam longint BUDGET_CYCLES = 1916667;
  localparam longint TARGET_CYCLES = BUDGET_CYCLES * 77 / 100;

  localparam int     MAX_LEVELS   = 8;
  localparam int     MAX_BEATS    = 65536;
  localparam int     MAX_RECORDS  = 65536;
  localparam int     MAX_WRITES   = 2048;
  localparam int     CFG_TIMEOUT  = 1000;
  localparam longint STALL_LIMIT  = 200000;
  localparam longint FRAME_LIMIT  = 4 * BUDGET_CYCLES;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        clk_cfg;
  logic        rst_n;
  logic        rst_cfg_n;

  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tlast;
  logic        pix_tuser;

  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready;
  logic        det_tlast;

  logic [12:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [12:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        irq;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fulmar dut (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tready  (det_tready),
    .det_tlast   (det_tlast),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks and cycle count
  // ----------------------------------------------------------------

  longint cycle;

  // clk_cfg toggles on every rising clk edge in the same time step, so
  // its rising edges fall on every other rising edge of clk.
  initial begin
    clk     = 1'b0;
    clk_cfg = 1'b0;
    cycle   = 0;
    forever begin
      #4.348;
      clk     = 1'b1;
      clk_cfg = ~clk_cfg;
      #4.348;
      clk     = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------

  task automatic fail(input string message);
    $display("PYRAMID FAIL: %s", message);
    $fatal(1, "%s", message);
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [31:0] case_params   [0:15];
  logic [31:0] case_writes   [0:2*MAX_WRITES-1];
  logic [63:0] case_pixels   [0:MAX_BEATS-1];
  logic [63:0] case_expected [0:MAX_RECORDS-1];

  string case_dir;
  int    case_width;
  int    case_height;
  int    case_levels;
  int    case_beats;
  int    case_row_beats;
  int    case_records;
  int    case_write_count;
  int    case_ratio [MAX_LEVELS];

  task automatic load_case();
    logic [31:0] address;

    case_dir = "build/pyramid";
    void'($value$plusargs("case_dir=%s", case_dir));
    for (int i = 0; i < 16; i++) begin
      case_params[i] = 'x;
    end
    $readmemh({case_dir, "/params.hex"}, case_params);
    $readmemh({case_dir, "/regs.hex"}, case_writes);
    $readmemh({case_dir, "/pixels.hex"}, case_pixels);
    $readmemh({case_dir, "/expected.hex"}, case_expected);
    if ($isunknown(case_params[5])) begin
      fail($sformatf("no valid params.hex in %s", case_dir));
    end

    case_width       = int'(case_params[0]);
    case_height      = int'(case_params[1]);
    case_levels      = int'(case_params[2]);
    case_beats       = int'(case_params[3]);
    case_records     = int'(case_params[4]);
    case_write_count = int'(case_params[5]);
    if (case_width < 8 || case_width > 1024 || case_width % 8 != 0 ||
        case_height < 1 || case_height > 512 || case_levels < 1 || case_levels > MAX_LEVELS ||
        case_beats != case_width / 8 * case_height || case_records < 1 ||
        case_records > MAX_RECORDS || case_write_count < 1 || case_write_count > MAX_WRITES) begin
      fail($sformatf("params.hex in %s is not valid", case_dir));
    end
    case_row_beats = case_width / 8;

    // Ratios as the set writes them, reset value elsewhere
    for (int level = 0; level < MAX_LEVELS; level++) begin
      case_ratio[level] = 32'h1000;
    end
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[2 * i];
      if (address >= 32'(REG_LEVEL_RATIO) && address < 32'(REG_LEVEL_RATIO) + 32 && address[1:0] == 2'b00) begin
        case_ratio[(address - 32'(REG_LEVEL_RATIO)) / 4] = int'(case_writes[2 * i + 1][15:0]);
      end
    end

    $display("case %s: %0d x %0d, %0d level(s), %0d beats a level, %0d record(s), %0d register write(s)",
             case_dir, case_width, case_height, case_levels, case_beats, case_records, case_write_count);
  endtask

  // Feature-path cycles of one level as the frame budget table counts
  // them. A pipelined feature path can overlap rows and come in under it.
  function automatic longint level_budget(input int level_ratio);
    longint ratio_value;
    longint out_width;
    longint out_height;
    longint beats;
    longint words;
    ratio_value = longint'(level_ratio);
    out_width   = (longint'(case_width) * 4096 + ratio_value - 1) / ratio_value;
    out_height  = (longint'(case_height) * 4096 + ratio_value - 1) / ratio_value;
    beats       = longint'(case_row_beats);
    words       = (out_width + 3) / 4;
    return out_height * ((beats > out_width) ? beats : out_width) +
           (longint'(case_height) - out_height) * ((beats > words) ? beats : words);
  endfunction

  // ----------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------

  // Inputs change at the clk falling edge after a rising clk_cfg edge,
  // and outputs are read at the clk falling edge before the next one.
  // Nothing then moves on a clock edge, so gated clocks inside the block
  // cannot race the testbench.
  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    @(negedge clk);
  endtask

  task automatic cfg_sample_point();
    @(negedge clk);
    if (clk_cfg) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;

    cfg_drive_point();
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    waited      = 0;

    // address and data
    while (cfg_awvalid || cfg_wvalid) begin
      cfg_sample_point();
      address_taken = cfg_awvalid && cfg_awready === 1'b1;
      data_taken    = cfg_wvalid && cfg_wready === 1'b1;
      cfg_drive_point();
      if (address_taken) begin
        cfg_awvalid = 1'b0;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("write of %h to %h not accepted", data, address));
      end
    end

    // response
    waited = 0;
    do begin
      cfg_sample_point();
      response_taken = cfg_bvalid === 1'b1;
      response       = cfg_bresp;
      cfg_drive_point();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("write of %h to %h got no response", data, address));
      end
    end while (!response_taken);
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;

    cfg_drive_point();
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    cfg_rready  = 1'b1;
    waited      = 0;

    // address
    do begin
      cfg_sample_point();
      address_taken = cfg_arready === 1'b1;
      cfg_drive_point();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
      end
    end while (!address_taken);
    cfg_arvalid = 1'b0;

    // data
    waited = 0;
    do begin
      cfg_sample_point();
      data_taken = cfg_rvalid === 1'b1;
      data       = cfg_rdata;
      response   = cfg_rresp;
      cfg_drive_point();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("read of %h got no data", address));
      end
    end while (!data_taken);
    cfg_rready = 1'b0;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [1:0] response;
    cfg_write(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h: response %b", data, address, response));
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    cfg_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  // ----------------------------------------------------------------
  // Pixel source and record checker
  // ----------------------------------------------------------------

  // Every level repeats the same transfer with pix_tvalid held high, so
  // pix_tready alone sets the pace. Inputs change 1 ns after the rising
  // clk edge, inside the input delay of the stream ports, and handshakes
  // are read 2 ns after the falling edge, ahead of the rising edge that
  // completes them.
  localparam realtime DRIVE_DELAY  = 1.0ns;
  localparam realtime SAMPLE_DELAY = 2.0ns;

  bit     pixel_run       = 1'b0;
  bit     pixel_taken     = 1'b0;
  int     pixel_level     = 0;
  int     pixel_beat      = 0;
  bit     frame_started   = 1'b0;
  bit     frame_end_seen  = 1'b0;
  bit     budget_reported = 1'b0;
  longint last_progress   = 0;
  int     record_count    = 0;
  longint frame_end_cycle;
  longint level_first      [MAX_LEVELS];
  int     level_detections [MAX_LEVELS];

  assign pix_tvalid = pixel_run;
  assign pix_tdata  = case_pixels[pixel_beat];
  assign pix_tuser  = (pixel_beat == 0);
  assign pix_tlast  = (pixel_beat % case_row_beats) == case_row_beats - 1;

  function automatic string record_text(input logic [63:0] record);
    case (record[63:62])
      2'b01:   return $sformatf("%h (detection: level %0d, wx %0d, wy %0d, score %0d)", record,
                                record[61:59], record[58:51], record[50:44], $signed(record[31:0]));
      2'b10:   return $sformatf("%h (end of frame: frame %0d, count %0d)", record, record[47:32],
                                record[31:0]);
      default: return $sformatf("%h (no valid type)", record);
    endcase
  endfunction

  task automatic next_beat();
    if (pixel_beat == case_beats - 1) begin
      pixel_beat  = 0;
      pixel_level = pixel_level + 1;
      if (pixel_level == case_levels) begin
        pixel_run = 1'b0;
      end
    end else begin
      pixel_beat = pixel_beat + 1;
    end
  endtask

  task automatic take_beat();
    last_progress = cycle;
    if (pixel_beat == 0) begin
      level_first[pixel_level] = cycle;
      frame_started = 1'b1;
      $display("level %0d: first beat at cycle %0d, frame cycle %0d, %0d record(s) so far",
               pixel_level, cycle, cycle - level_first[0], record_count);
    end
  endtask

  task automatic take_record();
    logic [63:0] expected;
    bit          last;

    last_progress = cycle;
    if (record_count >= case_records) begin
      $display("record %0d at cycle %0d, beyond the %0d expected: %s", record_count, cycle, case_records,
               record_text(det_tdata));
      fail("record beyond the end of the frame");
    end
    expected = case_expected[record_count];
    last     = (record_count == case_records - 1);
    if (det_tdata !== expected || det_tlast !== last) begin
      $display("record %0d mismatch at cycle %0d (frame cycle %0d), pixel stream at level %0d beat %0d",
               record_count, cycle, frame_started ? cycle - level_first[0] : 0, pixel_level, pixel_beat);
      $display("  received %s, det_tlast %b", record_text(det_tdata), det_tlast);
      $display("  expected %s, det_tlast %b", record_text(expected), last);
      fail($sformatf("record %0d does not match", record_count));
    end
    if (det_tdata[63:62] == 2'b01) begin
      level_detections[det_tdata[61:59]]++;
    end
    if (last) begin
      frame_end_cycle = cycle;
      frame_end_seen  = 1'b1;
    end
    record_count++;
  endtask

  task automatic watch();
    if (!(pixel_run || frame_started) || frame_end_seen) begin
      return;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("no beat or record for %0d cycles at cycle %0d: level %0d beat %0d, %0d record(s)",
               STALL_LIMIT, cycle, pixel_level, pixel_beat, record_count);
      $display("  pix_tready %b, det_tvalid %b", pix_tready, det_tvalid);
      fail("the block stopped");
    end
    if (!frame_started) begin
      return;
    end
    if (!budget_reported && cycle - level_first[0] > BUDGET_CYCLES) begin
      $display("frame budget of %0d cycles passed at cycle %0d: level %0d beat %0d, %0d record(s)",
               BUDGET_CYCLES, cycle, pixel_level, pixel_beat, record_count);
      budget_reported = 1'b1;
    end
    if (cycle - level_first[0] > FRAME_LIMIT) begin
      fail($sformatf("no end-of-frame record after %0d cycles", FRAME_LIMIT));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #DRIVE_DELAY;
      if (pixel_taken) begin
        next_beat();
      end
      @(negedge clk);
      #SAMPLE_DELAY;
      pixel_taken = pixel_run && pix_tready === 1'b1;
      if (pixel_taken) begin
        take_beat();
      end
      if (det_tvalid === 1'b1 && det_tready === 1'b1) begin
        take_record();
      end
      watch();
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic [31:0] data;
  longint      level_end;
  longint      level_cycles [MAX_LEVELS];
  longint      level_budgets [MAX_LEVELS];
  longint      frame_cycles;
  longint      total_budget;
  real         ratio;
  real         target_ratio;

  initial begin
    rst_n       = 1'b1;
    rst_cfg_n   = 1'b1;
    det_tready  = 1'b1;
    cfg_awaddr  = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    cfg_araddr  = '0;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      level_first[level]      = 0;
      level_detections[level] = 0;
    end

    load_case();

    // Both resets start high until the synchronizers have released, so
    // that a two-state simulator sees the falling edge of the internal
    // resets too. Without it, flops behind a clock gate that is still off
    // never leave their initial state.
    repeat (8) begin
      @(posedge clk_cfg);
    end
    @(negedge clk);
    rst_n     = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) begin
      @(posedge clk_cfg);
    end
    @(negedge clk);
    rst_n     = 1'b1;
    rst_cfg_n = 1'b1;

    read_register(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    for (int i = 0; i < 100; i++) begin
      read_register(REG_STATUS, data);
      if (data[STATUS_CORE_IN_RESET] === 1'b0) begin
        break;
      end
    end
    if (data[STATUS_CORE_IN_RESET] !== 1'b0) begin
      fail("core still in reset");
    end

    // configuration, weights and arm
    for (int i = 0; i < case_write_count; i++) begin
      write_register(case_writes[2 * i][12:0], case_writes[2 * i + 1]);
    end
    write_register(REG_CTRL, 32'h0000_0001);
    $display("set armed at cycle %0d", cycle);

    @(posedge clk);
    #DRIVE_DELAY;
    last_progress = cycle;
    pixel_run     = 1'b1;
    wait (frame_end_seen);

    // figures
    for (int level = 0; level < case_levels; level++) begin
      level_end = (level == case_levels - 1) ? frame_end_cycle : level_first[level + 1];
      level_cycles[level] = level_end - level_first[level];
      level_budgets[level] = level_budget(case_ratio[level]);
    end
    frame_cycles = frame_end_cycle - level_first[0];
    total_budget  = 0;
    $display("Level  Ratio   Cycles     Table      Difference  Detections");
    for (int level = 0; level < case_levels; level++) begin
      total_budget += level_budgets[level];
      $display("%-5d  0x%04h  %-9d  %-9d  %-10d  %0d", level, case_ratio[level], level_cycles[level],
               level_budgets[level], level_cycles[level] - level_budgets[level], level_detections[level]);
    end
    $display("total          %-9d  %-9d  %-10d  %0d", frame_cycles, total_budget, frame_cycles - total_budget,
             case_records - 1);

    ratio        = real'(frame_cycles) / real'(BUDGET_CYCLES);
    target_ratio = real'(TARGET_CYCLES) / real'(BUDGET_CYCLES);
    $display("FIGURE pyramid_cycles %0d", frame_cycles);
    for (int level = 0; level < case_levels; level++) begin
      $display("FIGURE pyramid_level%0d_cycles %0d", level, level_cycles[level]);
    end
    $display("FIGURE pyramid_table_cycles %0d", total_budget);
    $display("FIGURE pyramid_budget %0d", BUDGET_CYCLES);
    $display("FIGURE pyramid_target %0d", TARGET_CYCLES);
    $display("FIGURE pyramid_ratio %.4f", ratio);

    // status and counters
    for (int i = 0; i < 100; i++) begin
      read_register(REG_STATUS, data);
      if (data[STATUS_DONE] === 1'b1) begin
        break;
      end
    end
    if (data[STATUS_DONE] !== 1'b1 || data[STATUS_BUSY] !== 1'b0 || data[STATUS_START_ERROR] !== 1'b0 ||
        data[STATUS_FRAMING_ERROR] !== 1'b0 || data[STATUS_ABORTED] !== 1'b0) begin
      fail($sformatf("STATUS %h after the frame, expected DONE alone", data));
    end
    read_register(REG_FRAME_COUNT, data);
    if (data !== 32'd1) begin
      fail($sformatf("FRAME_COUNT %0d after the frame", data));
    end
    read_register(REG_DETECTION_COUNT, data);
    if (data !== 32'(case_records - 1)) begin
      fail($sformatf("DETECTION_COUNT %0d, expected %0d", data, case_records - 1));
    end
    read_register(REG_WINDOW_INTERVAL, data);
    $display("WINDOW_INTERVAL %0d", data);
    read_register(REG_DECISION_LATENCY, data);
    $display("DECISION_LATENCY %0d", data);

    // a record after the frame end fails in the checker
    repeat (1000) begin
      @(posedge clk);
    end

    if (frame_cycles > TARGET_CYCLES) begin
      fail($sformatf("%0d cycles exceed the target of %0d (ratio %.4f of the budget of %0d, target %.4f)",
                     frame_cycles, TARGET_CYCLES, ratio, BUDGET_CYCLES, target_ratio));
    end
    $display("PYRAMID PASS: %0d records, %0d cycles, %.1f%% of the budget of %0d, target %0d", case_records,
             frame_cycles, 100.0 * ratio, BUDGET_CYCLES, TARGET_CYCLES);
    $finish;
  end

endmodule
