// ------------------------------------------------------------------
// fulmar_tb.sv : self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module fulmar_tb;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [12:0] REG_ID               = 13'h000;
  localparam logic [12:0] REG_CTRL             = 13'h004;
  localparam logic [12:0] REG_STATUS           = 13'h008;
  localparam logic [12:0] REG_FRAME_SIZE       = 13'h00C;
  localparam logic [12:0] REG_LEVELS           = 13'h010;
  localparam logic [12:0] REG_EARLY_01         = 13'h014;
  localparam logic [12:0] REG_EARLY_23         = 13'h018;
  localparam logic [12:0] REG_LATE_CONFIG      = 13'h01C;
  localparam logic [12:0] REG_LATE_GROUPS      = 13'h020;
  localparam logic [12:0] REG_LATE_THRESHOLD   = 13'h030;
  localparam logic [12:0] REG_LEVEL_RATIO      = 13'h040;
  localparam logic [12:0] REG_FRAME_COUNT      = 13'h080;
  localparam logic [12:0] REG_DETECTION_COUNT  = 13'h084;
  localparam logic [12:0] REG_WINDOW_INTERVAL  = 13'h088;
  localparam logic [12:0] REG_DECISION_LATENCY = 13'h08C;
  localparam logic [12:0] REG_WEIGHT           = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h464D_0001;

  localparam int STATUS_ARMED         = 0;
  localparam int STATUS_BUSY          = 1;
  localparam int STATUS_DONE          = 2;
  localparam int STATUS_ABORTED       = 5;

  localparam logic [31:0] STICKY_BITS = 32'h0000_003C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Configuration registers with their reset values
  localparam int CONFIG_REGS = 18;

  function automatic logic [12:0] config_address(input int index);
    if (index < 6) begin
      return REG_FRAME_SIZE + 13'(4 * index);
    end
    if (index < 10) begin
      return REG_LATE_THRESHOLD + 13'(4 * (index - 6));
    end
    return REG_LEVEL_RATIO + 13'(4 * (index - 10));
  endfunction

  function automatic logic [31:0] config_reset_value(input int index);
    if (index == 1) begin
      return 32'd1;
    end
    if (index >= 10) begin
      return 32'h0000_1000;
    end
    return 32'd0;
  endfunction

  // Valid values that differ from every case setting in use
  function automatic logic [31:0] config_other_value(input int index);
    case (index)
      0:       return 32'h0010_0008;
      1:       return 32'd2;
      2:       return 32'h7F00_7F00;
      3:       return 32'h7F00_7F00;
      4:       return 32'd1;
      5:       return 32'h0000_0001;
      default: return (index < 10) ? 32'h7FFF_FFF0 : 32'h0000_2000;
    endcase
  endfunction

  function automatic logic [12:0] unmapped_address(input int index);
    case (index)
      0:       return 13'h024;
      1:       return 13'h028;
      2:       return 13'h02C;
      3:       return 13'h060;
      4:       return 13'h07C;
      5:       return 13'h090;
      6:       return 13'h0FC;
      7:       return 13'h100;
      8:       return 13'h800;
      default: return 13'hFFC;
    endcase
  endfunction

  // Width 0, 4, 12 and 1032, height 0 and 513
  function automatic logic [31:0] bad_frame_size(input int index);
    case (index)
      0:       return 32'h0040_0000;
      1:       return 32'h0040_0004;
      2:       return 32'h0040_000C;
      3:       return 32'h0040_0408;
      4:       return 32'h0000_0010;
      default: return 32'h0201_0010;
    endcase
  endfunction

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
  // Run settings and error count
  // ----------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  real    reset_phase_ns;
  int     errors;
  longint watchdog_cycles;

  `define CHECK(condition, message) \
    if ((condition) !== 1'b1) begin \
      errors = errors + 1; \
      $error message; \
    end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail_now(input string message);
    errors = errors + 1;
    $error("%s", message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // xorshift32, so a seed gives the same traffic in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // Inputs change this long after the clock edge that a bench process
  // woke on. Verilator applies a nonblocking write of such a process
  // before the design's flops take the same edge, so an undelayed drive
  // would reach the design one cycle early.
  localparam real DRIVE_DELAY = 1.0;

  // clk_cfg toggles on every rising clk edge in the same time step, so
  // both domains see their common edge before any flop updates.
  initial begin
    clk     = 1'b0;
    clk_cfg = 1'b0;
    period_ns = 8.696;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  longint clk_cycle;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  initial begin
    #1;
    forever begin
      @(posedge clk);
      if (clk_cycle > watchdog_cycles) begin
        fail_now($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, clk_cycle));
      end
    end
  end

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Test case data
  // ----------------------------------------------------------------

  localparam int MAX_BEATS   = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_WRITES  = 1100;

  logic [31:0] case_params   [0:15];
  logic [31:0] case_writes   [0:2*MAX_WRITES-1];
  logic [63:0] case_pixels   [0:MAX_BEATS-1];
  logic [63:0] case_expected [0:MAX_RECORDS-1];

  // Tests that run many frames use the shortest case for most of them
  string short_case;

  string case_name;
  int    case_width;
  int    case_height;
  int    case_levels;
  int    case_beats;
  int    case_row_beats;
  int    case_records;
  int    case_write_count;
  bit    case_workload;
  int    frame_timeout;

  task automatic load_case(input string name);
    string folder;
    folder = $sformatf("tests/cases/%s", name);
    case_name = name;
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/regs.hex"}, case_writes);
    $readmemh({folder, "/pixels.hex"}, case_pixels);
    $readmemh({folder, "/expected.hex"}, case_expected);
    case_width       = int'(case_params[0]);
    case_height      = int'(case_params[1]);
    case_levels      = int'(case_params[2]);
    case_beats       = int'(case_params[3]);
    case_records     = int'(case_params[4]);
    case_write_count = int'(case_params[5]);
    case_workload    = case_params[6][0];
    if (case_width < 8 || case_width > 1024 || case_width % 8 != 0 ||
        case_height < 3 || case_height > 512 || case_levels < 1 || case_levels > 8 ||
        case_beats != case_width / 8 * case_height || case_records < 1 ||
        case_records > MAX_RECORDS || case_write_count < 1 || case_write_count > MAX_WRITES) begin
      fail_now($sformatf("case %s is missing or its params.hex is not valid", name));
    end
    case_row_beats = case_width / 8;
    // A level costs about one cycle an output pixel; allow for late-stage stalls
    frame_timeout = case_levels * case_beats * 64 + 50000;
    $display("case %s: %0d x %0d, %0d level(s), %0d record(s), %0d register write(s)",
             name, case_width, case_height, case_levels, case_records, case_write_count);
  endtask

  function automatic logic [63:0] expected_frame_end(input int frame);
    logic [63:0] record;
    record = case_expected[case_records - 1];
    record[47:32] = 16'(frame);
    return record;
  endfunction

  function automatic int case_detections();
    return case_records - 1;
  endfunction

  // Weight entries of the case
  function automatic int case_weight_index(input int entry);
    for (int i = 0; i < case_write_count; i++) begin
      if (case_writes[2 * i] == 32'h1000 + 32'(4 * entry)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] case_weight(input int entry);
    int index;
    index = case_weight_index(entry);
    return (index < 0) ? 32'd0 : case_writes[2 * index + 1];
  endfunction

  // ----------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------

  bit     cfg_random_timing;
  int     cfg_reset_count;
  longint cfg_present_cycle;
  longint cfg_write_cycle;
  longint cfg_read_cycle;
  longint cfg_response_cycle;

  localparam int CFG_TIMEOUT = 400;

  always @(negedge rst_cfg_n) begin
    cfg_reset_count = cfg_reset_count + 1;
  end

  // Every access runs in one of two server processes, and callers only
  // hand over the request. Verilator copies a timed task into each call
  // site, which made the compiled bench large and slow to build.
  bit          write_pending = 1'b0;
  logic [12:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_completed;
  bit          read_pending = 1'b0;
  logic [12:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_completed;
  bit          write_check = 1'b0;
  logic [1:0]  write_expected;
  bit          read_check = 1'b0;
  logic [1:0]  read_expected;
  logic [31:0] read_value;
  logic [31:0] read_mask;

  // Completed is 0 when a control reset cut the access short
  task automatic cfg_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit completed);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response  = write_response;
    completed = write_completed;
  endtask

  task automatic cfg_read(input logic [12:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit completed);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data      = read_data;
    response  = read_response;
    completed = read_completed;
  endtask

  initial begin
    #(DRIVE_DELAY);
    forever begin
      wait (write_pending);
      write_transfer(write_address, write_data, write_strobe, write_response, write_completed);
      if (write_check) begin
        `CHECK(write_completed, ("write to %h cut short", write_address))
        `CHECK(write_response === write_expected,
               ("write of %h (strobe %b) to %h: response %b, expected %b", write_data, write_strobe,
                write_address, write_response, write_expected))
      end
      write_check   = 1'b0;
      write_pending = 1'b0;
    end
  end

  initial begin
    #(DRIVE_DELAY);
    forever begin
      wait (read_pending);
      read_transfer(read_address, read_data, read_response, read_completed);
      if (read_check) begin
        `CHECK(read_completed, ("read of %h cut short", read_address))
        `CHECK(read_response === read_expected,
               ("read of %h: response %b, expected %b", read_address, read_response, read_expected))
        `CHECK((read_data & read_mask) === (read_value & read_mask),
               ("read of %h: %h, expected %h (mask %h)", read_address, read_data, read_value, read_mask))
      end
      read_check   = 1'b0;
      read_pending = 1'b0;
    end
  end

  task automatic write_transfer(input logic [12:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response,
                                output bit completed);
    int  address_delay;
    int  data_delay;
    int  response_delay;
    int  cycles;
    int  resets;
    bit  address_done;
    bit  data_done;
    bit  response_held;

    address_delay  = 0;
    data_delay     = 0;
    response_delay = 0;
    if (cfg_random_timing) begin
      address_delay  = random_below(3);
      data_delay     = random_below(3);
      response_delay = random_below(3);
    end
    response  = 2'bxx;
    completed = 1'b0;

    @(posedge clk_cfg);
    resets            = cfg_reset_count;
    cfg_present_cycle = clk_cycle;
    cfg_awaddr  <= #(DRIVE_DELAY) address;
    cfg_wdata   <= #(DRIVE_DELAY) data;
    cfg_wstrb   <= #(DRIVE_DELAY) strobe;
    cfg_awvalid <= #(DRIVE_DELAY) (address_delay == 0);
    cfg_wvalid  <= #(DRIVE_DELAY) (data_delay == 0);
    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;

    // address and data
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
        cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
        cfg_wvalid  <= #(DRIVE_DELAY) 1'b0;
        return;
      end
      `CHECK(cfg_bvalid === 1'b0, ("write to %h: bvalid before address and data were taken", address))
      if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (cfg_wvalid === 1'b1 && cfg_wready === 1'b1) begin
        data_done = 1'b1;
      end
      cycles++;
      cfg_awvalid <= #(DRIVE_DELAY) !address_done && cycles >= address_delay;
      cfg_wvalid  <= #(DRIVE_DELAY) !data_done && cycles >= data_delay;
      if (cycles > CFG_TIMEOUT) begin
        fail_now($sformatf("write to %h not accepted", address));
      end
    end
    cfg_write_cycle = clk_cycle;

    // response
    cfg_bready <= #(DRIVE_DELAY) (response_delay == 0);
    cycles        = 0;
    response_held = 1'b0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
        cfg_bready <= #(DRIVE_DELAY) 1'b0;
        return;
      end
      if (response_held) begin
        `CHECK(cfg_bvalid === 1'b1, ("write to %h: bvalid dropped before bready", address))
      end
      if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
        break;
      end
      response_held = (cfg_bvalid === 1'b1);
      cycles++;
      cfg_bready <= #(DRIVE_DELAY) cycles >= response_delay;
      if (cycles > CFG_TIMEOUT) begin
        fail_now($sformatf("write to %h got no response", address));
      end
    end
    response           = cfg_bresp;
    completed          = 1'b1;
    cfg_response_cycle = clk_cycle;
    cfg_bready <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic read_transfer(input logic [12:0] address, output logic [31:0] data,
                               output logic [1:0] response, output bit completed);
    int cycles;
    int resets;
    int response_delay;
    bit response_held;

    response_delay = cfg_random_timing ? random_below(3) : 0;
    data      = 32'hxxxx_xxxx;
    response  = 2'bxx;
    completed = 1'b0;

    @(posedge clk_cfg);
    resets = cfg_reset_count;
    cfg_araddr  <= #(DRIVE_DELAY) address;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
        cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
        return;
      end
      `CHECK(cfg_rvalid === 1'b0, ("read of %h: rvalid before the address was taken", address))
      if (cfg_arready === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > CFG_TIMEOUT) begin
        fail_now($sformatf("read of %h not accepted", address));
      end
    end
    cfg_read_cycle = clk_cycle;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b0;

    cfg_rready <= #(DRIVE_DELAY) (response_delay == 0);
    cycles        = 0;
    response_held = 1'b0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
        cfg_rready <= #(DRIVE_DELAY) 1'b0;
        return;
      end
      if (response_held) begin
        `CHECK(cfg_rvalid === 1'b1, ("read of %h: rvalid dropped before rready", address))
      end
      if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
        break;
      end
      response_held = (cfg_rvalid === 1'b1);
      cycles++;
      cfg_rready <= #(DRIVE_DELAY) cycles >= response_delay;
      if (cycles > CFG_TIMEOUT) begin
        fail_now($sformatf("read of %h got no response", address));
      end
    end
    data      = cfg_rdata;
    response  = cfg_rresp;
    completed = 1'b1;
    cfg_response_cycle = clk_cycle;
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
  endtask

  // Accesses that must complete, checked by the server
  task automatic write_strobe_expect(input logic [12:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe, input logic [1:0] expected_response);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_expected = expected_response;
    write_check    = 1'b1;
    write_pending  = 1'b1;
    wait (!write_pending);
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response);
    write_strobe_expect(address, data, 4'hF, expected_response);
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected_data,
                             input logic [31:0] mask, input logic [1:0] expected_response);
    read_address  = address;
    read_expected = expected_response;
    read_value    = expected_data;
    read_mask     = mask;
    read_check    = 1'b1;
    read_pending  = 1'b1;
    wait (!read_pending);
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    read_expect(address, 32'd0, 32'd0, OKAY);
    data = read_data;
  endtask

  function automatic logic [12:0] weight_address(input int entry);
    return REG_WEIGHT + 13'(4 * entry);
  endfunction

  // ----------------------------------------------------------------
  // Control register helpers
  // ----------------------------------------------------------------

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic clear_status();
    write_expect(REG_STATUS, STICKY_BITS, OKAY);
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string where);
    logic [31:0] status;
    read_status(status);
    `CHECK((status & mask) === (expected & mask),
           ("%s: STATUS %h, expected %h under mask %h", where, status, expected, mask))
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask,
                             input int max_reads, input string where);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if ((status & mask) === (expected & mask)) begin
        return;
      end
    end
    fail_now($sformatf("%s: STATUS %h never reached %h under mask %h", where, status, expected, mask));
  endtask

  // Writes of regs.hex; the weights only while the engine is idle
  task automatic write_case(input bit registers, input bit weights);
    logic [31:0] address;
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[2 * i];
      if ((address >= 32'h1000) ? weights : registers) begin
        write_expect(address[12:0], case_writes[2 * i + 1], OKAY);
      end
    end
  endtask

  task automatic arm_set(input bit irq_enable);
    write_expect(REG_CTRL, {30'd0, irq_enable, 1'b1}, OKAY);
  endtask

  task automatic check_reset_values(input string where);
    logic [31:0] data;
    for (int i = 0; i < CONFIG_REGS; i++) begin
      read_register(config_address(i), data);
      `CHECK(data === config_reset_value(i),
             ("%s: register %h reads %h, reset value %h", where, config_address(i), data,
              config_reset_value(i)))
    end
    read_register(REG_CTRL, data);
    `CHECK(data === 32'd0, ("%s: CTRL reads %h after reset", where, data))
    read_register(REG_STATUS, data);
    `CHECK((data & (STICKY_BITS | 32'h1)) === 32'd0, ("%s: STATUS reads %h after reset", where, data))
  endtask

  // Every configuration register must still hold the case setting
  task automatic check_case_config(input string where);
    logic [31:0] data;
    logic [31:0] address;
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[2 * i];
      if (address < 32'h1000) begin
        read_register(address[12:0], data);
        `CHECK(data === case_writes[2 * i + 1],
               ("%s: register %h reads %h, written %h", where, address, data, case_writes[2 * i + 1]))
      end
    end
  endtask

  task automatic check_case_weights(input string where);
    logic [31:0] data;
    logic [31:0] address;
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[2 * i];
      if (address >= 32'h1000) begin
        read_register(address[12:0], data);
        `CHECK(data === case_writes[2 * i + 1],
               ("%s: weight %h reads %h, written %h", where, address, data, case_writes[2 * i + 1]))
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Pixel source
  // ----------------------------------------------------------------

  bit     pixel_busy;
  bit     pixel_abort;
  int     pixel_gap_percent;
  int     pixel_stray_beats;
  bit     pixel_break_last;
  bit     pixel_extra_user;
  longint beats_accepted;
  longint last_beat_cycle;

  always @(posedge clk) begin
    if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      beats_accepted  <= beats_accepted + 1;
      last_beat_cycle <= clk_cycle;
    end
  end

  // Returns 0 if an abort stopped the beat
  task automatic pixel_beat(input logic [63:0] data, input bit user, input bit last, output bit sent);
    sent = 1'b0;
    if (pixel_gap_percent > 0) begin
      while (random_below(100) < pixel_gap_percent) begin
        pix_tvalid <= #(DRIVE_DELAY) 1'b0;
        @(posedge clk);
        if (pixel_abort) begin
          return;
        end
      end
    end
    pix_tdata  <= #(DRIVE_DELAY) data;
    pix_tuser  <= #(DRIVE_DELAY) user;
    pix_tlast  <= #(DRIVE_DELAY) last;
    pix_tvalid <= #(DRIVE_DELAY) 1'b1;
    do begin
      @(posedge clk);
      if (pixel_abort) begin
        pix_tvalid <= #(DRIVE_DELAY) 1'b0;
        return;
      end
    end while (pix_tready !== 1'b1);
    pix_tvalid <= #(DRIVE_DELAY) 1'b0;
    sent = 1'b1;
  endtask

  task automatic pixel_frames(input int frames);
    bit sent;
    bit user;
    bit last;
    int odd_beat;
    @(posedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      for (int level = 0; level < case_levels; level++) begin
        for (int stray = 0; stray < pixel_stray_beats; stray++) begin
          pixel_beat(random_word() * 64'h1_0000_0001, 1'b0, 1'b0, sent);
          if (!sent) begin
            pixel_busy = 1'b0;
            return;
          end
        end
        for (int beat = 0; beat < case_beats; beat++) begin
          user = (beat == 0);
          last = (beat % case_row_beats) == case_row_beats - 1;
          if (pixel_break_last && level == 0) begin
            // one row without its pix_tlast, one pix_tlast inside a row
            if (beat == case_row_beats - 1) begin
              last = 1'b0;
            end
            odd_beat = 2 * case_row_beats + case_row_beats / 2;
            if (case_row_beats > 1 && beat == odd_beat) begin
              last = 1'b1;
            end
          end
          if (pixel_extra_user && beat == case_beats / 2 && beat > 0) begin
            user = 1'b1;
          end
          pixel_beat(case_pixels[beat], user, last, sent);
          if (!sent) begin
            pixel_busy = 1'b0;
            return;
          end
        end
      end
    end
    pixel_busy = 1'b0;
  endtask

  int pixel_request = 0;

  initial begin
    #(DRIVE_DELAY);
    forever begin
      wait (pixel_request > 0);
      pixel_frames(pixel_request);
      pixel_request = 0;
      pixel_busy    = 1'b0;
    end
  end

  task automatic start_pixels(input int frames);
    wait (!pixel_busy);
    pixel_abort   = 1'b0;
    pixel_busy    = 1'b1;
    pixel_request = frames;
  endtask

  task automatic stop_pixels();
    pixel_abort = 1'b1;
    wait (!pixel_busy);
    pixel_abort = 1'b0;
  endtask

  task automatic wait_pixels_done();
    longint start;
    start = clk_cycle;
    while (pixel_busy) begin
      @(posedge clk);
      if (clk_cycle - start > longint'(frame_timeout)) begin
        fail_now($sformatf("pixel transfer of case %s stalled at %0d accepted beats", case_name,
                           beats_accepted));
      end
    end
  endtask

  // Waits until the core has taken half of a frame's beats
  task automatic wait_mid_frame(input longint first_beat);
    longint start;
    start = clk_cycle;
    while (beats_accepted - first_beat < longint'(case_levels * case_beats / 2)) begin
      @(posedge clk);
      if (clk_cycle - start > longint'(frame_timeout)) begin
        fail_now("frame never reached its middle");
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Record sink and port checks
  // ----------------------------------------------------------------

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURSTS = 3;

  int          sink_mode;
  int          sink_ready_percent;
  int          sink_burst_left;
  bit          sink_burst_high;
  bit          hold_frame_end;
  logic        det_ready_q;
  logic [64:0] records [$];
  int          frame_ends_queued;
  bit          port_checks;
  bit          record_held;
  logic [63:0] held_data;
  logic        held_last;
  int          core_quiet;
  int          control_quiet;
  int          core_frames;

  // The end-of-frame record can be held back to place an event against it
  assign det_tready = det_ready_q & ~(hold_frame_end & (det_tvalid === 1'b1) & (det_tlast === 1'b1));

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      record_held = 1'b0;
      core_quiet  = 2;
      if (port_checks) begin
        `CHECK(pix_tready === 1'b0, ("pix_tready %b while rst_n is asserted", pix_tready))
        `CHECK(det_tvalid === 1'b0, ("det_tvalid %b while rst_n is asserted", det_tvalid))
      end
    end else if (port_checks) begin
      `CHECK(!$isunknown({pix_tready, det_tvalid}),
             ("unknown pix_tready %b or det_tvalid %b", pix_tready, det_tvalid))
      if (det_tvalid === 1'b1) begin
        `CHECK(!$isunknown({det_tdata, det_tlast}), ("unknown record %h, det_tlast %b", det_tdata, det_tlast))
      end
      if (core_quiet > 0) begin
        `CHECK(pix_tready === 1'b0, ("pix_tready %b before the core reset synchronizer released", pix_tready))
        core_quiet = core_quiet - 1;
      end
      if (record_held) begin
        `CHECK(det_tvalid === 1'b1 && det_tdata === held_data && det_tlast === held_last,
               ("record %h changed or withdrawn before det_tready", held_data))
      end
      if (det_tvalid === 1'b1 && det_tready === 1'b1) begin
        `CHECK(det_tdata[63:62] === 2'b01 || det_tdata[63:62] === 2'b10,
               ("record %h has no valid type", det_tdata))
        `CHECK(det_tlast === (det_tdata[63:62] === 2'b10),
               ("record %h with det_tlast %b", det_tdata, det_tlast))
        records.push_back({det_tlast, det_tdata});
        if (det_tlast === 1'b1) begin
          frame_ends_queued = frame_ends_queued + 1;
        end
      end
      record_held = (det_tvalid === 1'b1) && (det_tready !== 1'b1);
      held_data   = det_tdata;
      held_last   = det_tlast;
    end

    case (sink_mode)
      READY_HIGH:   det_ready_q <= #(DRIVE_DELAY) 1'b1;
      READY_RANDOM: det_ready_q <= #(DRIVE_DELAY) random_below(100) < sink_ready_percent;
      // low for up to 255 cycles, then high for one to three, so the FIFO fills
      READY_BURSTS: begin
        if (sink_burst_left > 0) begin
          sink_burst_left = sink_burst_left - 1;
        end else begin
          sink_burst_high = !sink_burst_high;
          sink_burst_left = sink_burst_high ? random_below(3) : random_below(256);
        end
        det_ready_q <= #(DRIVE_DELAY) sink_burst_high;
      end
      default:      det_ready_q <= #(DRIVE_DELAY) 1'b0;
    endcase
  end

  always @(posedge clk_cfg) begin
    if (port_checks) begin
      if (rst_cfg_n !== 1'b1) begin
        control_quiet = 2;
        `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0,
               ("AXI4-Lite ready while rst_cfg_n is asserted (aw %b, w %b, ar %b)",
                cfg_awready, cfg_wready, cfg_arready))
        `CHECK(cfg_bvalid === 1'b0 && cfg_rvalid === 1'b0,
               ("AXI4-Lite response valid while rst_cfg_n is asserted"))
        `CHECK(irq === 1'b0, ("irq %b while rst_cfg_n is asserted", irq))
      end else begin
        `CHECK(!$isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq}),
               ("unknown AXI4-Lite control output or irq"))
        if (cfg_bvalid === 1'b1) begin
          `CHECK(!$isunknown(cfg_bresp), ("unknown bresp"))
        end
        if (cfg_rvalid === 1'b1) begin
          `CHECK(!$isunknown({cfg_rresp, cfg_rdata}), ("unknown read response %b, data %h", cfg_rresp, cfg_rdata))
        end
      end
      if (rst_cfg_n === 1'b1 && control_quiet > 0) begin
        `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0,
               ("AXI4-Lite ready before the control reset synchronizer released"))
        control_quiet = control_quiet - 1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Record checks
  // ----------------------------------------------------------------

  // Until the end-of-frame record comes, every queued record belongs to
  // this frame, so a detection beyond the expected count fails at once.
  task automatic wait_frame_end(input string where);
    longint start;
    start = clk_cycle;
    while (frame_ends_queued == 0) begin
      @(posedge clk);
      if (frame_ends_queued == 0 && records.size() > case_detections()) begin
        fail_now($sformatf("%s: %0d detection records from case %s before its end-of-frame record, expected %0d",
                           where, records.size(), case_name, case_detections()));
      end
      if (clk_cycle - start > longint'(frame_timeout)) begin
        fail_now($sformatf("%s: no end-of-frame record from case %s after %0d cycles (%0d records, %0d beats)",
                           where, case_name, frame_timeout, records.size(), beats_accepted));
      end
    end
  endtask

  bit    check_pending = 1'b0;
  string check_where;

  initial begin
    #(DRIVE_DELAY);
    forever begin
      wait (check_pending);
      compare_frame(check_where);
      check_pending = 1'b0;
    end
  end

  task automatic check_frame(input string where);
    check_where   = where;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  // Compares one camera frame with expected.hex
  task automatic compare_frame(input string where);
    logic [64:0] record;
    int          index;
    int          mismatches;
    wait_frame_end(where);
    index      = 0;
    mismatches = 0;
    forever begin
      record = records.pop_front();
      if (record[64] === 1'b1) begin
        break;
      end
      if (index >= case_detections()) begin
        if (mismatches < 4) begin
          `CHECK(1'b0, ("%s: extra detection record %0d: %h", where, index, record[63:0]))
        end
        mismatches++;
      end else if (record[63:0] !== case_expected[index]) begin
        if (mismatches < 4) begin
          `CHECK(1'b0, ("%s: detection record %0d is %h, expected %h", where, index, record[63:0],
                        case_expected[index]))
        end
        mismatches++;
      end
      index++;
    end
    frame_ends_queued = frame_ends_queued - 1;
    `CHECK(index >= case_detections(),
           ("%s: %0d detection records, expected %0d", where, index, case_detections()))
    core_frames = core_frames + 1;
    `CHECK(record[63:0] === expected_frame_end(core_frames),
           ("%s: end-of-frame record %h, expected %h", where, record[63:0], expected_frame_end(core_frames)))
    $display("%s: frame %0d of case %s checked, %0d records", where, core_frames, case_name, index + 1);
  endtask

  // Records of a frame that a core reset cut short must be a prefix of it
  task automatic check_partial_frame(input string where);
    logic [64:0] record;
    int          index;
    index = 0;
    while (records.size() > 0) begin
      record = records.pop_front();
      `CHECK(record[64] === 1'b0, ("%s: end-of-frame record %h of an aborted frame", where, record[63:0]))
      `CHECK(index < case_detections() && record[63:0] === case_expected[index],
             ("%s: record %0d of the aborted frame is %h, expected %h", where, index, record[63:0],
              case_expected[index]))
      index++;
    end
    frame_ends_queued = 0;
  endtask

  task automatic check_no_records(input string where);
    `CHECK(records.size() == 0, ("%s: %0d unexpected record(s), first %h", where, records.size(),
                                 records.size() > 0 ? records[0][63:0] : 64'd0))
    records.delete();
    frame_ends_queued = 0;
  endtask

  // DONE, irq and the frame counters after a frame
  task automatic check_frame_done(input bit irq_enable, input int frame_count);
    logic [31:0] data;
    wait_status(32'h0000_0004, 32'h0000_0004, 50, "frame done");
    read_register(REG_DETECTION_COUNT, data);
    `CHECK(data === 32'(case_detections()),
           ("DETECTION_COUNT %0d, expected %0d", data, case_detections()))
    if (frame_count >= 0) begin
      read_register(REG_FRAME_COUNT, data);
      `CHECK(data === 32'(frame_count), ("FRAME_COUNT %0d, expected %0d", data, frame_count))
    end
    @(posedge clk_cfg);
    `CHECK(irq === irq_enable, ("irq %b after the frame with IRQ_ENABLE %b", irq, irq_enable))
  endtask

  // Throughput targets, which leave out windows that waited
  localparam int WINDOW_CYCLES_LIMIT    = 16;
  localparam int DECISION_LATENCY_LIMIT = 21;

  task automatic check_targets(input string where);
    logic [31:0] interval;
    logic [31:0] latency;
    read_register(REG_WINDOW_INTERVAL, interval);
    read_register(REG_DECISION_LATENCY, latency);
    `CHECK(interval[31:8] === 24'd0 && interval <= 32'(WINDOW_CYCLES_LIMIT),
           ("%s: WINDOW_INTERVAL %0d, limit %0d", where, interval, WINDOW_CYCLES_LIMIT))
    `CHECK(latency[31:8] === 24'd0 && latency <= 32'(DECISION_LATENCY_LIMIT),
           ("%s: DECISION_LATENCY %0d, limit %0d", where, latency, DECISION_LATENCY_LIMIT))
  endtask

  task automatic clear_done();
    write_expect(REG_STATUS, 32'h0000_0004, OKAY);
    check_status(32'd0, 32'h0000_0004, "DONE cleared");
    @(posedge clk_cfg);
    `CHECK(irq === 1'b0, ("irq %b after DONE was cleared", irq))
  endtask

  // One camera frame of the loaded case from an idle, configured block
  task automatic run_frame(input bit irq_enable, input string where);
    arm_set(irq_enable);
    start_pixels(1);
    check_frame(where);
    wait_pixels_done();
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  task automatic check_ports_idle(input bit core, input bit control);
    if (core) begin
      `CHECK(pix_tready === 1'b0 && det_tvalid === 1'b0,
             ("core ports not idle at rst_n assertion (pix_tready %b, det_tvalid %b)", pix_tready, det_tvalid))
    end
    if (control) begin
      `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0 &&
             cfg_bvalid === 1'b0 && cfg_rvalid === 1'b0 && irq === 1'b0,
             ("control ports not idle at rst_cfg_n assertion"))
    end
  endtask

  // Asserts the chosen resets delay_ns from now and releases them
  // length_cycles clk periods later; eight periods is the minimum.
  task automatic reset_pulse(input bit core, input bit control, input real delay_ns, input int length_cycles);
    #(delay_ns);
    if (core) begin
      rst_n       = 1'b0;
      pixel_abort = 1'b1;
      core_frames = 0;
    end
    if (control) begin
      rst_cfg_n = 1'b0;
    end
    if (port_checks) begin
      #(0.2);
      check_ports_idle(core, control);
      #(length_cycles * period_ns - 0.2);
    end else begin
      #(length_cycles * period_ns);
    end
    if (core) begin
      rst_n = 1'b1;
    end
    if (control) begin
      rst_cfg_n = 1'b1;
    end
  endtask

  // Reset at the usual phase, right after the next clk edge
  task automatic reset_now(input bit core, input bit control, input int length_cycles);
    @(posedge clk);
    reset_pulse(core, control, reset_phase_ns, length_cycles);
  endtask

  // Both resets at their minimum length from the start, with random,
  // X-free inputs until shortly before the release. The ports are judged
  // from the second clock edge on, once the reset has acted.
  // scan_en is held high meanwhile, so that the flops behind clock gates
  // are clocked in reset. Verilator applies an asynchronous reset only on
  // its falling edge, and a synchronized reset that starts low has none.
  task automatic start_bench();
    realtime reset_end;

    pix_tdata   = {random_word(), random_word()};
    pix_tvalid  = 1'(random_word());
    pix_tlast   = 1'(random_word());
    pix_tuser   = 1'(random_word());
    cfg_awaddr  = 13'(random_word());
    cfg_awvalid = 1'(random_word());
    cfg_wdata   = random_word();
    cfg_wstrb   = 4'(random_word());
    cfg_wvalid  = 1'(random_word());
    cfg_bready  = 1'(random_word());
    cfg_araddr  = 13'(random_word());
    cfg_arvalid = 1'(random_word());
    cfg_rready  = 1'(random_word());
    scan_en     = 1'b1;
    scan_mode   = 1'b0;
    scan_in     = 8'(random_word());
    det_ready_q = 1'(random_word());
    #(DRIVE_DELAY);

    // Written out without a fork: the sign-off build splits long
    // generated functions and can separate a fork here from its join
    reset_end   = $realtime + 8 * period_ns;
    rst_n       = 1'b0;
    rst_cfg_n   = 1'b0;
    pixel_abort = 1'b1;
    core_frames = 0;
    clk_wait(2);
    port_checks = 1'b1;
    clk_wait(3);
    #(DRIVE_DELAY);
    pix_tvalid  = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b0;
    cfg_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'd0;
    #(reset_end - $realtime);
    rst_n       = 1'b1;
    rst_cfg_n   = 1'b1;
    pixel_abort = 1'b0;
    clk_wait(8);
    records.delete();
    frame_ends_queued = 0;
  endtask

  // Waits out the synchronizers after a reset
  task automatic settle();
    clk_wait(8);
  endtask

  // ----------------------------------------------------------------
  // Test: sustained workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] interval;
    logic [31:0] latency;
    load_case("workload");
    `CHECK(case_workload, ("case workload is not marked as the workload"))
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;
    arm_set(1'b1);
    start_pixels(1);
    wait_status(32'h0000_0002, 32'h0000_0003, 200, "workload start");
    `CHECK(irq === 1'b0, ("irq %b while the frame runs", irq))
    check_frame("workload");
    wait_pixels_done();
    check_frame_done(1'b1, 1);
    read_register(REG_WINDOW_INTERVAL, interval);
    read_register(REG_DECISION_LATENCY, latency);
    $display("FIGURE window_cycles %0d", interval);
    $display("FIGURE decision_latency %0d", latency);
    `CHECK(interval[31:8] === 24'd0 && interval[7:0] !== 8'd0,
           ("WINDOW_INTERVAL %h after a frame with no early reject", interval))
    `CHECK(latency[31:8] === 24'd0 && latency[7:0] !== 8'd0,
           ("DECISION_LATENCY %h after a frame with no early reject", latency))
    check_targets("workload");
    clear_done();
  endtask

  // ----------------------------------------------------------------
  // Test: one case, every record compared
  // ----------------------------------------------------------------

  task automatic clean_traffic();
    pixel_gap_percent = 0;
    sink_mode         = READY_HIGH;
    cfg_random_timing = 1'b0;
  endtask

  // A clean frame is followed by a stalled one. With random traffic the
  // case runs one frame, which has gaps and random timing of its own.
  task automatic test_case(input string name, input bit random_traffic);
    load_case(name);
    if (random_traffic) begin
      pixel_gap_percent  = 20;
      sink_mode          = READY_RANDOM;
      sink_ready_percent = 40 + random_below(50);
      cfg_random_timing  = 1'b1;
    end else begin
      clean_traffic();
    end
    write_case(1'b1, 1'b1);
    check_case_config(name);
    run_frame(1'b1, name);
    check_frame_done(1'b1, core_frames);
    check_targets(name);
    clear_done();

    if (!random_traffic) begin
      run_stalled_frame(name);
    end
  endtask

  // Cases that need no clean frame run only the stalled one
  task automatic test_case_stalled(input string name);
    load_case(name);
    clean_traffic();
    write_case(1'b1, 1'b1);
    check_case_config(name);
    run_stalled_frame(name);
  endtask

  // Gaps in both streams, a bursty sink and random AXI4-Lite timing
  task automatic run_stalled_frame(input string name);
    pixel_gap_percent  = 10 + random_below(30);
    sink_mode          = READY_BURSTS;
    cfg_random_timing  = 1'b1;
    run_frame(1'b0, {name, ", stalled streams"});
    check_frame_done(1'b0, core_frames);
    check_targets({name, ", stalled streams"});
    clear_done();
  endtask

  // ----------------------------------------------------------------
  // Test: stream behaviour
  // ----------------------------------------------------------------

  task automatic test_stream(input string small_case);
    longint start;

    // two camera frames back to back, the second set armed during the first
    load_case(small_case);
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;
    arm_set(1'b1);
    start_pixels(2);
    wait_status(32'h0000_0002, 32'h0000_0003, 400, "first frame started");
    for (int i = 0; i < CONFIG_REGS; i++) begin
      write_expect(config_address(i), config_other_value(i), OKAY);
    end
    write_case(1'b1, 1'b0);
    arm_set(1'b1);
    check_status(32'h0000_0003, 32'h0000_0003, "second set armed during the first frame");
    check_frame("back to back, frame 1");
    check_frame("back to back, frame 2");
    wait_pixels_done();
    check_frame_done(1'b1, 2);
    clear_done();

    // detection stream held off for thousands of cycles
    sink_mode = READY_LOW;
    arm_set(1'b0);
    start = beats_accepted;
    start_pixels(1);
    clk_wait(3000);
    `CHECK(records.size() == 0, ("records taken while det_tready is low"))
    sink_mode          = READY_RANDOM;
    sink_ready_percent = 30;
    check_frame("held back");
    wait_pixels_done();
    `CHECK(beats_accepted - start == longint'(case_levels * case_beats),
           ("%0d beats taken for one frame of %0d", beats_accepted - start, case_levels * case_beats))
    check_frame_done(1'b0, 3);
    clear_done();

    // frame without detections
    sink_mode = READY_HIGH;
    load_case("empty");
    `CHECK(case_records == 1, ("case empty expects %0d records", case_records))
    write_case(1'b1, 1'b1);
    run_frame(1'b1, "empty frame");
    check_frame_done(1'b1, 4);
    clear_done();

    load_case(short_case);
    write_case(1'b1, 1'b1);
    race_done_clear();
  endtask

  // A write of 1 to DONE in each clk_cfg cycle around the frame end. The
  // write starts on a clk_cfg edge, so the offsets step by two clk cycles.
  // DONE may only end up clear if irq showed it set before the write was
  // answered.
  task automatic race_done_clear();
    logic [31:0] status;
    bit          irq_seen;
    bit          cleared;
    for (int offset = 0; offset < 12; offset += 2) begin
      hold_frame_end <= #(DRIVE_DELAY) 1'b1;
      arm_set(1'b1);
      start_pixels(1);
      wait_frame_offered();
      irq_seen = 1'b0;
      cleared  = 1'b0;
      fork
        begin
          clk_wait(4);
          hold_frame_end <= #(DRIVE_DELAY) 1'b0;
        end
        begin
          clk_wait(offset);
          write_expect(REG_STATUS, 32'h0000_0004, OKAY);
          cleared = 1'b1;
        end
        begin
          while (!cleared) begin
            @(posedge clk_cfg);
            if (irq === 1'b1) begin
              irq_seen = 1'b1;
            end
          end
        end
      join
      check_frame($sformatf("DONE cleared %0d cycles around the frame end", offset));
      wait_pixels_done();
      clk_wait(20);
      read_status(status);
      `CHECK(status[STATUS_DONE] === 1'b1 || irq_seen,
             ("a write of DONE %0d cycles around the frame end cleared a DONE that never showed", offset))
      clear_done();
    end
  endtask

  // ----------------------------------------------------------------
  // Test: register access rules
  // ----------------------------------------------------------------

  task automatic test_access(input string small_case);
    logic [31:0] written;
    logic [31:0] returned;
    logic [1:0]  write_result;
    logic [1:0]  read_result;
    bit          write_done;
    bit          read_done;
    longint      write_cycle;
    longint      read_cycle;
    longint      start;
    int          entry;
    logic [31:0] original;

    // identity and reset values
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    check_reset_values("after reset");
    check_status(32'd0, 32'h0000_007F, "STATUS after reset");
    read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DETECTION_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_WINDOW_INTERVAL, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DECISION_LATENCY, 32'd0, 32'hFFFF_FFFF, OKAY);

    // ARM with IN_WIDTH 0 is refused, IRQ_ENABLE is still written
    write_expect(REG_CTRL, 32'h0000_0003, SLVERR);
    read_expect(REG_CTRL, 32'h0000_0002, 32'hFFFF_FFFF, OKAY);
    check_status(32'd0, 32'h0000_0001, "ARM with IN_WIDTH 0");
    write_expect(REG_CTRL, 32'h0000_0000, OKAY);
    `CHECK(irq === 1'b0, ("irq without DONE"))

    // misaligned and unmapped addresses
    for (int offset = 1; offset < 4; offset++) begin
      read_expect(REG_ID + 13'(offset), 32'd0, 32'hFFFF_FFFF, SLVERR);
      write_expect(REG_EARLY_01 + 13'(offset), 32'h1234_5678, SLVERR);
      write_expect(weight_address(5) + 13'(offset), 32'h0000_1234, SLVERR);
      read_expect(weight_address(5) + 13'(offset), 32'd0, 32'hFFFF_FFFF, SLVERR);
    end
    for (int i = 0; i < 10; i++) begin
      read_expect(unmapped_address(i), 32'd0, 32'hFFFF_FFFF, SLVERR);
      write_expect(unmapped_address(i), 32'hFFFF_FFFF, SLVERR);
    end
    check_reset_values("after misaligned and unmapped writes");

    // byte strobes and reserved bits
    write_expect(REG_EARLY_01, 32'h1234_5678, OKAY);
    write_strobe_expect(REG_EARLY_01, 32'hAABB_CCDD, 4'b0101, OKAY);
    read_expect(REG_EARLY_01, 32'h12BB_56DD, 32'hFFFF_FFFF, OKAY);
    write_strobe_expect(REG_LATE_THRESHOLD + 13'd8, 32'h8765_4321, 4'b1000, OKAY);
    read_expect(REG_LATE_THRESHOLD + 13'd8, 32'h8700_0000, 32'hFFFF_FFFF, OKAY);
    write_strobe_expect(REG_EARLY_23, 32'hFFFF_FFFF, 4'b0000, OKAY);
    read_expect(REG_EARLY_23, 32'd0, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_FRAME_SIZE, 32'hFC40_F810, OKAY);
    read_expect(REG_FRAME_SIZE, 32'h0040_0010, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LEVELS, 32'hFFFF_FFF3, OKAY);
    read_expect(REG_LEVELS, 32'h0000_0003, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LATE_CONFIG, 32'hFFFF_FFF8 | 32'd4, OKAY);
    read_expect(REG_LATE_CONFIG, 32'h0000_0004, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd4, 32'hFFFF_2000, OKAY);
    read_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_2000, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_CTRL, 32'hFFFF_FFFE, OKAY);
    read_expect(REG_CTRL, 32'h0000_0002, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_CTRL, 32'h0000_0000, OKAY);

    // fields out of range
    write_expect(REG_FRAME_SIZE, 32'h0040_0010, OKAY);
    for (int i = 0; i < 6; i++) begin
      write_expect(REG_FRAME_SIZE, bad_frame_size(i), SLVERR);
    end
    read_expect(REG_FRAME_SIZE, 32'h0040_0010, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_FRAME_SIZE, 32'h0200_0400, OKAY);
    write_expect(REG_FRAME_SIZE, 32'h0001_0008, OKAY);
    read_expect(REG_FRAME_SIZE, 32'h0001_0008, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LEVELS, 32'd0, SLVERR);
    write_expect(REG_LEVELS, 32'd9, SLVERR);
    write_expect(REG_LEVELS, 32'd8, OKAY);
    read_expect(REG_LEVELS, 32'd8, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LATE_CONFIG, 32'd5, SLVERR);
    read_expect(REG_LATE_CONFIG, 32'd4, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LATE_GROUPS, 32'h3C3C_3C3C, OKAY);
    write_expect(REG_LATE_GROUPS, 32'h3C3C_3C3D, SLVERR);
    write_expect(REG_LATE_GROUPS, 32'h0000_00F1, SLVERR);
    read_expect(REG_LATE_GROUPS, 32'h3C3C_3C3C, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LEVEL_RATIO, 32'h0000_0FFF, SLVERR);
    write_expect(REG_LEVEL_RATIO + 13'd28, 32'h0000_0000, SLVERR);
    read_expect(REG_LEVEL_RATIO, 32'h0000_1000, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd28, 32'h0000_FFFF, OKAY);
    read_expect(REG_LEVEL_RATIO + 13'd28, 32'h0000_FFFF, 32'hFFFF_FFFF, OKAY);

    // ARM against the line store limit: 1024 pixels need a ratio of 0x1415
    write_expect(REG_FRAME_SIZE, 32'h0040_0400, OKAY);
    write_expect(REG_LEVELS, 32'd2, OKAY);
    write_expect(REG_LEVEL_RATIO, 32'h0000_1000, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_1414, OKAY);
    write_expect(REG_CTRL, 32'h0000_0001, SLVERR);
    check_status(32'd0, 32'h0000_0001, "ARM with ratio 0x1414");
    write_expect(REG_LEVEL_RATIO, 32'h0000_1001, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_1000, OKAY);
    write_expect(REG_CTRL, 32'h0000_0001, SLVERR);
    check_status(32'd0, 32'h0000_0001, "ARM with ratio 0x1001 at level 0");
    write_expect(REG_LEVEL_RATIO, 32'h0000_1000, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_1415, OKAY);
    write_expect(REG_LEVEL_RATIO + 13'd8, 32'h0000_1001, OKAY);

    // a valid set: armed, then every configuration write is refused
    write_expect(REG_CTRL, 32'h0000_0003, OKAY);
    check_status(32'h0000_0001, 32'h0000_0003, "set armed");
    write_expect(REG_CTRL, 32'h0000_0001, SLVERR);
    read_expect(REG_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, OKAY);
    check_status(32'h0000_0001, 32'h0000_0001, "ARM while armed");
    write_expect(REG_CTRL, 32'h0000_0002, OKAY);
    read_expect(REG_CTRL, 32'h0000_0002, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_FRAME_SIZE, 32'h0010_0008, SLVERR);
    write_expect(REG_LEVELS, 32'd1, SLVERR);
    write_expect(REG_EARLY_01, 32'h0000_0001, SLVERR);
    write_expect(REG_EARLY_23, 32'h0000_0001, SLVERR);
    write_expect(REG_LATE_CONFIG, 32'd0, SLVERR);
    write_expect(REG_LATE_GROUPS, 32'd0, SLVERR);
    write_expect(REG_LATE_THRESHOLD, 32'd1, SLVERR);
    write_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_1000, SLVERR);
    read_expect(REG_FRAME_SIZE, 32'h0040_0400, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LEVELS, 32'd2, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_EARLY_01, 32'h12BB_56DD, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_EARLY_23, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LATE_CONFIG, 32'd4, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LATE_GROUPS, 32'h3C3C_3C3C, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LATE_THRESHOLD, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LEVEL_RATIO + 13'd4, 32'h0000_1415, 32'hFFFF_FFFF, OKAY);

    // weights are closed while a set is armed
    write_expect(weight_address(1000), 32'h00A5_0123, SLVERR);
    read_expect(weight_address(1000), 32'd0, 32'hFFFF_FFFF, SLVERR);

    // a control reset is the only way to drop an armed set
    reset_now(1'b0, 1'b1, 8);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    check_reset_values("control reset of an armed set");

    // write and read of one register in the same cycle
    for (int trial = 0; trial < 4; trial++) begin
      written = 32'h5A5A_0000 + 32'(trial);
      fork
        begin
          cfg_write(REG_LATE_THRESHOLD + 13'd4, written, 4'hF, write_result, write_done);
          write_cycle = cfg_write_cycle;
        end
        begin
          clk_wait(2 * (trial / 2));
          cfg_read(REG_LATE_THRESHOLD + 13'd4, returned, read_result, read_done);
          read_cycle = cfg_read_cycle;
        end
      join
      `CHECK(write_done && read_done && write_result === OKAY && read_result === OKAY,
             ("simultaneous write and read did not complete with OKAY"))
      if (read_cycle >= write_cycle) begin
        `CHECK(returned === written,
               ("read taken with or after the write returned %h, written %h", returned, written))
      end
    end

    // weights: write, read back, byte strobes
    load_case(small_case);
    write_case(1'b0, 1'b1);
    check_case_weights("weights written");
    entry    = 7;
    original = case_weight(entry);
    write_strobe_expect(weight_address(entry), ~original, 4'b0010, OKAY);
    read_expect(weight_address(entry), {original[31:16], ~original[15:8], original[7:0]},
                32'hFFFF_FFFF, OKAY);
    write_expect(weight_address(entry), original, OKAY);
    read_expect(weight_address(entry), original, 32'hFFFF_FFFF, OKAY);

    // a set committed while the source already offers pixels
    write_case(1'b1, 1'b0);
    start = beats_accepted;
    start_pixels(2);
    clk_wait(200);
    `CHECK(beats_accepted == start, ("pix_tready before a set was armed"))
    check_status(32'd0, 32'h0000_001B, "pixels offered before ARM");
    arm_set(1'b1);
    wait_status(32'h0000_0002, 32'h0000_0003, 400, "frame started");

    // while busy: weights closed, next set armed, configuration frozen
    write_expect(weight_address(entry), ~original, SLVERR);
    read_expect(weight_address(entry), 32'd0, 32'hFFFF_FFFF, SLVERR);
    write_expect(weight_address(3), 32'd0, SLVERR);
    arm_set(1'b1);
    check_status(32'h0000_0003, 32'h0000_0003, "next set armed while busy");
    for (int i = 0; i < CONFIG_REGS; i++) begin
      write_expect(config_address(i), config_other_value(i), SLVERR);
    end
    write_expect(REG_CTRL, 32'h0000_0003, SLVERR);
    write_expect(weight_address(entry), ~original, SLVERR);
    check_case_config("writes while armed and busy");
    check_frame("first frame, accesses while busy");
    check_frame_done(1'b1, 1);

    // irq follows DONE and IRQ_ENABLE
    write_expect(REG_CTRL, 32'h0000_0000, OKAY);
    @(posedge clk_cfg);
    `CHECK(irq === 1'b0, ("irq %b with IRQ_ENABLE clear", irq))
    write_expect(REG_CTRL, 32'h0000_0002, OKAY);
    @(posedge clk_cfg);
    `CHECK(irq === 1'b1, ("irq %b with DONE and IRQ_ENABLE set", irq))
    clear_done();

    check_frame("second frame, armed while busy");
    wait_pixels_done();
    check_frame_done(1'b1, 2);
    clear_done();
    check_case_weights("weight writes while busy");
  endtask

  // ----------------------------------------------------------------
  // Test: illegal pixel input
  // ----------------------------------------------------------------

  task automatic test_illegal(input string small_case);
    load_case(small_case);
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;

    // beats without pix_tuser while a level waits for its first beat
    pixel_stray_beats = 2;
    run_frame(1'b0, "stray beats");
    pixel_stray_beats = 0;
    wait_status(32'h0000_0004, 32'h0000_0006, 50, "frame with stray beats done");
    check_status(32'h0000_0008, 32'h0000_0018, "stray beats");
    clear_status();
    check_status(32'd0, STICKY_BITS, "sticky bits cleared");

    // a missing and an extra pix_tlast, and a late pix_tuser
    pixel_break_last = 1'b1;
    pixel_extra_user = 1'b1;
    run_frame(1'b0, "broken pix_tlast");
    pixel_break_last = 1'b0;
    pixel_extra_user = 1'b0;
    wait_status(32'h0000_0004, 32'h0000_0006, 50, "frame with broken pix_tlast done");
    check_status(32'h0000_0010, 32'h0000_0018, "broken pix_tlast");
    clear_status();

    // a clean frame afterwards sets neither error
    run_frame(1'b0, "clean frame");
    wait_status(32'h0000_0004, 32'h0000_0006, 50, "clean frame done");
    check_status(32'd0, 32'h0000_0018, "clean frame");
    clear_status();
  endtask

  // ----------------------------------------------------------------
  // Test: core reset
  // ----------------------------------------------------------------

  task automatic test_reset_core(input string small_case);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      start;

    load_case(small_case);
    write_case(1'b1, 1'b1);
    sink_mode          = READY_RANDOM;
    sink_ready_percent = 70;

    // long rst_n in mid-frame with the next set armed
    start = beats_accepted;
    arm_set(1'b1);
    start_pixels(1);
    wait_status(32'h0000_0002, 32'h0000_0003, 400, "frame started");
    arm_set(1'b1);
    wait_mid_frame(start);
    fork
      reset_now(1'b1, 1'b0, 120);
      begin
        clk_wait(12);
        wait_status(32'h0000_0061, 32'h0000_0063, 10, "during rst_n");
        cfg_read(weight_address(2), data, response, completed);
        `CHECK(completed && response === SLVERR && data === 32'd0,
               ("weight read in core reset: response %b, data %h", response, data))
        write_expect(weight_address(2), ~case_weight(2), SLVERR);
      end
    join
    check_partial_frame("aborted by rst_n");
    stop_pixels();

    // the kept set runs from the first cycle after the reset
    start_pixels(1);
    check_frame("after rst_n, kept set");
    wait_pixels_done();
    check_frame_done(1'b1, -1);
    check_status(32'h0000_0024, 32'h0000_0067, "after the aborted frame");
    clear_status();
    check_case_weights("weights after rst_n");

    // minimum rst_n in mid-frame with no set armed
    start = beats_accepted;
    arm_set(1'b0);
    start_pixels(1);
    wait_mid_frame(start);
    reset_now(1'b1, 1'b0, 8);
    stop_pixels();
    start = beats_accepted;
    start_pixels(1);
    cfg_read(weight_address(9), data, response, completed);
    `CHECK(completed && ((response === OKAY && data === case_weight(9)) ||
                         (response === SLVERR && data === 32'd0)),
           ("weight read right after rst_n: response %b, data %h", response, data))
    check_partial_frame("aborted by a minimum rst_n");
    check_status(32'h0000_0020, 32'h0000_0023, "after the minimum rst_n");
    clk_wait(300);
    `CHECK(beats_accepted == start, ("pixels taken after rst_n with no set armed"))
    clear_status();
    arm_set(1'b0);
    check_frame("after the minimum rst_n");
    wait_pixels_done();
    wait_status(32'h0000_0004, 32'h0000_0006, 50, "frame after the minimum rst_n");
    clear_status();

    check_core_reset_view();

    load_case(short_case);
    write_case(1'b1, 1'b1);
    race_core_reset_set();
    race_reset_weight(1'b1);

    run_frame(1'b1, "after the core reset races");
    check_frame_done(1'b1, -1);
    clear_status();
  endtask

  // The read is handshaken at the last clk_cfg edge before rst_n rises,
  // so its response comes at the edge where the control domain's view of
  // the core reset releases, and it must still see the core in reset.
  task automatic check_core_reset_view();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      start;
    longint      handshake;

    for (int trial = 0; trial < 2; trial++) begin
      @(posedge clk_cfg);
      start = clk_cycle;
      fork
        reset_pulse(1'b1, 1'b0, reset_phase_ns, 8);
        begin
          clk_wait(5);
          cfg_read((trial == 0) ? REG_STATUS : weight_address(3), data, response, completed);
          handshake = cfg_read_cycle;
        end
      join
      if (handshake - start != 8) begin
        fail_now($sformatf("read handshake %0d clk cycles after the reset start, 8 intended",
                           handshake - start));
      end
      if (trial == 0) begin
        `CHECK(completed && response === OKAY && data[6] === 1'b1 && data[1] === 1'b0,
               ("STATUS read up to the release of the core reset view: response %b, STATUS %h",
                response, data))
      end else begin
        `CHECK(completed && response === SLVERR && data === 32'd0,
               ("weight read up to the release of the core reset view: response %b, data %h",
                response, data))
      end
      check_status(32'd0, 32'h0000_0042, "after the core reset view released");
      read_expect(weight_address(3), case_weight(3), 32'hFFFF_FFFF, OKAY);
    end
  endtask

  // ----------------------------------------------------------------
  // Test: control reset
  // ----------------------------------------------------------------

  task automatic test_reset_control(input string small_case);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      start;

    load_case(small_case);
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;

    // minimum rst_cfg_n in mid-frame, next set armed, access right after
    start = beats_accepted;
    arm_set(1'b1);
    start_pixels(1);
    wait_status(32'h0000_0002, 32'h0000_0003, 400, "frame started");
    arm_set(1'b1);
    wait_mid_frame(start);
    reset_now(1'b0, 1'b1, 8);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    check_reset_values("rst_cfg_n in mid-frame");
    cfg_read(weight_address(4), data, response, completed);
    `CHECK(completed && response === SLVERR && data === 32'd0,
           ("weight read while the frame still runs: response %b, data %h", response, data))
    check_frame("frame across rst_cfg_n");
    wait_pixels_done();
    clk_wait(40);
    check_status(32'd0, 32'h0000_0007, "frame end after rst_cfg_n");
    `CHECK(irq === 1'b0, ("irq after a frame that the control reset dropped"))

    // the armed set was lost with the registers
    load_case(short_case);
    write_case(1'b0, 1'b1);
    start = beats_accepted;
    start_pixels(1);
    clk_wait(300);
    `CHECK(beats_accepted == start, ("pixels taken with no set armed"))
    write_case(1'b1, 1'b0);
    arm_set(1'b1);
    check_frame("after rst_cfg_n");
    wait_pixels_done();
    check_frame_done(1'b1, -1);
    clear_done();

    // idle control reset, write in the first cycle after it
    reset_now(1'b0, 1'b1, 8);
    write_expect(REG_LATE_THRESHOLD + 13'd12, 32'h1357_9BDF, OKAY);
    read_expect(REG_LATE_THRESHOLD + 13'd12, 32'h1357_9BDF, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LATE_THRESHOLD + 13'd12, 32'd0, OKAY);
    check_reset_values("idle rst_cfg_n");
    check_case_weights("weights after rst_cfg_n");

    race_control_reset_frame_end();

    write_case(1'b1, 1'b0);
    run_frame(1'b1, "after the control reset races");
    check_frame_done(1'b1, -1);
    clear_done();
  endtask

  // ----------------------------------------------------------------
  // Test: both resets
  // ----------------------------------------------------------------

  task automatic test_reset_both(input string small_case);
    longint start;
    real    phase;

    // the start-up reset was both at minimum length from a random state
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    check_reset_values("start-up reset");
    load_case(small_case);
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;

    // together in mid-frame
    start = beats_accepted;
    arm_set(1'b1);
    start_pixels(1);
    wait_mid_frame(start);
    reset_now(1'b1, 1'b1, 8);
    stop_pixels();
    start = beats_accepted;
    start_pixels(1);
    check_reset_values("both resets in mid-frame");
    check_partial_frame("aborted by both resets");
    clk_wait(200);
    `CHECK(beats_accepted == start, ("pixels taken after both resets"))
    write_case(1'b1, 1'b0);
    arm_set(1'b1);
    check_frame("after both resets");
    wait_pixels_done();
    check_frame_done(1'b1, -1);
    clear_done();

    // overlapping, control first
    start = beats_accepted;
    arm_set(1'b1);
    start_pixels(1);
    wait_mid_frame(start);
    fork
      reset_now(1'b0, 1'b1, 10);
      begin
        clk_wait(3);
        reset_pulse(1'b1, 1'b0, 0.6 * period_ns, 12);
      end
    join
    stop_pixels();
    check_partial_frame("aborted by overlapping resets");
    check_reset_values("overlapping resets");
    load_case(short_case);
    write_case(1'b1, 1'b1);
    run_frame(1'b1, "after overlapping resets");
    check_frame_done(1'b1, -1);
    clear_done();

    // idle, at every phase against both clocks
    for (int step = 0; step < 8; step++) begin
      phase = (0.1 + 0.8 * (step % 4) / 3.0) * period_ns;
      @(posedge clk_cfg);
      if (step >= 4) begin
        @(posedge clk);
      end
      reset_pulse(1'b1, 1'b1, phase, 8);
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      read_expect(REG_LEVEL_RATIO, 32'h0000_1000, 32'hFFFF_FFFF, OKAY);
      read_expect(weight_address(step), case_weight(step), 32'hFFFF_FFFF, OKAY);
    end
    check_case_weights("weights after both resets");
    write_case(1'b1, 1'b0);
    run_frame(1'b1, "after idle resets");
    check_frame_done(1'b1, -1);
    clear_done();
  endtask

  // ----------------------------------------------------------------
  // Races between a reset and a transfer between the clocks
  // ----------------------------------------------------------------

  // Cycles from presenting the ARM write to the first pixel beat taken
  int arm_latency;

  task automatic measure_arm_latency();
    longint start;
    longint presented;
    start = beats_accepted;
    start_pixels(1);
    clk_wait(20);
    arm_set(1'b0);
    presented = cfg_present_cycle;
    while (beats_accepted == start) begin
      @(posedge clk);
      if (clk_cycle - presented > 2000) begin
        fail_now("no pixel beat taken after ARM");
      end
    end
    arm_latency = int'(last_beat_cycle - presented);
    $display("ARM write to first beat: %0d clk cycles", arm_latency);
    check_frame("ARM latency");
    wait_pixels_done();
    wait_status(32'h0000_0004, 32'h0000_0006, 50, "ARM latency frame done");
    clear_status();
  endtask

  // rst_cfg_n at each clk offset from the ARM write through the set copy
  task automatic race_control_reset_set();
    logic [1:0] response;
    bit         completed;
    longint     mark;
    int         started_in_row;
    int         offset;

    measure_arm_latency();
    started_in_row = 0;
    offset         = 0;
    while (offset <= arm_latency + 16 && started_in_row < 3) begin
      write_case(1'b1, 1'b0);
      start_pixels(1);
      clk_wait(4);
      fork
        cfg_write(REG_CTRL, 32'h0000_0001, 4'hF, response, completed);
        begin
          @(posedge clk_cfg);
          clk_wait(offset);
          reset_pulse(1'b0, 1'b1, reset_phase_ns, 8);
        end
      join
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      check_status(32'd0, 32'h0000_0001, "after rst_cfg_n against the set copy");
      mark = beats_accepted;
      clk_wait(200);
      if (beats_accepted != mark) begin
        // the copy was confirmed before the reset: the frame must be whole
        started_in_row++;
        check_frame($sformatf("rst_cfg_n %0d cycles after ARM, frame kept", offset));
        wait_pixels_done();
        clk_wait(40);
        check_status(32'd0, 32'h0000_0006, "frame that a control reset crossed");
      end else begin
        started_in_row = 0;
        `CHECK(offset > 0 || !completed, ("ARM at offset 0 completed before the reset"))
        stop_pixels();
        check_no_records($sformatf("rst_cfg_n %0d cycles after ARM, frame not started", offset));
        $display("rst_cfg_n %0d cycles after ARM: frame not started", offset);
      end
      offset++;
    end
    `CHECK(started_in_row == 3, ("no frame survived a late control reset"))
  endtask

  // rst_n at each clk offset from the ARM write through the set copy
  task automatic race_core_reset_set();
    logic [31:0] status;
    int          aborted_in_row;
    int          offset;

    measure_arm_latency();
    aborted_in_row = 0;
    offset         = 0;
    while (offset <= arm_latency + 16 && aborted_in_row < 3) begin
      start_pixels(1);
      clk_wait(4);
      fork
        arm_set(1'b0);
        begin
          @(posedge clk_cfg);
          clk_wait(offset);
          reset_pulse(1'b1, 1'b0, reset_phase_ns, 8);
          stop_pixels();
          start_pixels(1);
        end
      join
      settle();
      read_status(status);
      `CHECK(status[STATUS_ARMED] === 1'b1 || status[STATUS_BUSY] === 1'b1 || status[STATUS_ABORTED] === 1'b1,
             ("rst_n %0d cycles after ARM lost the set without ABORTED (STATUS %h)", offset, status))
      check_partial_frame($sformatf("rst_n %0d cycles after ARM", offset));
      if (status[STATUS_ARMED] === 1'b1 || status[STATUS_BUSY] === 1'b1) begin
        aborted_in_row = 0;
        check_frame($sformatf("rst_n %0d cycles after ARM, set kept", offset));
        wait_pixels_done();
        wait_status(32'h0000_0004, 32'h0000_0007, 50, "kept set done");
      end else begin
        aborted_in_row++;
        stop_pixels();
        $display("rst_n %0d cycles after ARM: frame aborted", offset);
      end
      clear_status();
      offset++;
    end
    `CHECK(aborted_in_row == 3, ("no set taken before a late core reset"))
  endtask

  // A reset at each clk offset through a weight write or read
  task automatic race_reset_weight(input bit core);
    logic [31:0] data;
    logic [31:0] original;
    logic [31:0] changed;
    logic [1:0]  response;
    bit          completed;
    bit          write;
    int          entry;
    int          duration;

    // length of one weight write
    original = case_weight(12);
    write_expect(weight_address(12), original, OKAY);
    duration = int'(cfg_response_cycle - cfg_present_cycle);
    $display("weight write: %0d clk cycles", duration);

    for (int offset = 0; offset <= duration + 8; offset++) begin
      entry    = 16 + 4 * (offset % 8) + (offset / 8) % 4;
      write    = (offset % 2) == 0;
      original = case_weight(entry);
      changed  = original ^ 32'h0055_AA55;
      fork
        begin
          if (write) begin
            cfg_write(weight_address(entry), changed, 4'hF, response, completed);
          end else begin
            cfg_read(weight_address(entry), data, response, completed);
          end
        end
        begin
          @(posedge clk_cfg);
          clk_wait(offset);
          reset_pulse(core, !core, reset_phase_ns, 8);
        end
      join
      if (core) begin
        // the control side answers every access
        `CHECK(completed && (response === OKAY || response === SLVERR),
               ("weight access against rst_n at %0d did not complete", offset))
        if (!write) begin
          `CHECK((response === OKAY && data === original) || (response === SLVERR && data === 32'd0),
                 ("weight read against rst_n at %0d: response %b, data %h", offset, response, data))
        end
        settle();
      end
      read_register(weight_address(entry), data);
      if (core && write && response === OKAY) begin
        `CHECK(data === changed, ("weight %0d: %h after a write with OKAY, written %h", entry, data, changed))
      end else if (write) begin
        `CHECK(data === original || data === changed,
               ("weight %0d: %h after a write cut by a reset, was %h, written %h", entry, data, original,
                changed))
      end else begin
        `CHECK(data === original, ("weight %0d: %h after a read cut by a reset, was %h", entry, data, original))
      end
      read_expect(weight_address(entry ^ 1), case_weight(entry ^ 1), 32'hFFFF_FFFF, OKAY);
      read_expect(weight_address(entry ^ 2), case_weight(entry ^ 2), 32'hFFFF_FFFF, OKAY);
      if (data !== original) begin
        write_expect(weight_address(entry), original, OKAY);
      end
    end
    check_case_weights("after the weight access races");
    clear_status();
  endtask

  // rst_cfg_n at each clk offset around the end-of-frame record
  task automatic race_control_reset_frame_end();
    for (int offset = 0; offset < 12; offset++) begin
      write_case(1'b1, 1'b0);
      hold_frame_end <= #(DRIVE_DELAY) 1'b1;
      run_frame_held(offset);
      wait_pixels_done();
      clk_wait(40);
      check_status(32'd0, 32'h0000_0007, $sformatf("rst_cfg_n %0d cycles around the frame end", offset));
    end
    write_case(1'b1, 1'b0);
    hold_frame_end <= #(DRIVE_DELAY) 1'b1;
    arm_set(1'b1);
    start_pixels(1);
    wait_frame_offered();
    clk_wait(20);
    check_status(32'h0000_0002, 32'h0000_0006, "end-of-frame record held");
    hold_frame_end <= #(DRIVE_DELAY) 1'b0;
    check_frame("after the frame end races");
    check_frame_done(1'b1, -1);
    clear_done();
  endtask

  task automatic wait_frame_offered();
    longint start;
    start = clk_cycle;
    while (!(det_tvalid === 1'b1 && det_tlast === 1'b1)) begin
      @(posedge clk);
      if (clk_cycle - start > longint'(frame_timeout)) begin
        fail_now("end-of-frame record never offered");
      end
    end
  endtask

  // Releases the held end-of-frame record five cycles into the fork and
  // resets the control domain offset cycles into it.
  task automatic run_frame_held(input int offset);
    arm_set(1'b1);
    start_pixels(1);
    wait_frame_offered();
    clk_wait(4);
    fork
      begin
        clk_wait(5);
        hold_frame_end <= #(DRIVE_DELAY) 1'b0;
      end
      begin
        clk_wait(offset);
        reset_pulse(1'b0, 1'b1, reset_phase_ns, 8);
      end
    join
    check_frame($sformatf("rst_cfg_n %0d cycles around the frame end", offset));
  endtask

  // ----------------------------------------------------------------
  // Test: control reset against the set copy and weight accesses
  // ----------------------------------------------------------------

  task automatic test_reset_race();
    load_case(short_case);
    write_case(1'b1, 1'b1);
    sink_mode = READY_HIGH;
    race_control_reset_set();
    race_reset_weight(1'b0);
    write_case(1'b1, 1'b0);
    run_frame(1'b1, "after the control reset races");
    check_frame_done(1'b1, -1);
    clear_done();
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    string small_case;

    errors             = 0;
    clk_cycle          = 0;
    watchdog_cycles    = 64'd600_000;
    cfg_random_timing  = 1'b0;
    cfg_reset_count    = 0;
    cfg_present_cycle  = 0;
    cfg_write_cycle    = 0;
    cfg_read_cycle     = 0;
    cfg_response_cycle = 0;
    pixel_busy         = 1'b0;
    pixel_abort        = 1'b0;
    pixel_gap_percent  = 0;
    pixel_stray_beats  = 0;
    pixel_break_last   = 1'b0;
    pixel_extra_user   = 1'b0;
    beats_accepted     = 0;
    last_beat_cycle    = 0;
    sink_mode          = READY_HIGH;
    sink_ready_percent = 100;
    sink_burst_left    = 0;
    sink_burst_high    = 1'b0;
    hold_frame_end     = 1'b0;
    frame_ends_queued  = 0;
    port_checks        = 1'b0;
    record_held        = 1'b0;
    held_data          = 64'd0;
    held_last          = 1'b0;
    core_quiet         = 0;
    control_quiet      = 0;
    core_frames        = 0;
    arm_latency        = 0;
    rst_n              = 1'b1;
    rst_cfg_n          = 1'b1;

    test_name  = "workload";
    seed       = 1;
    small_case = "passes";
    short_case = "tiny";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", small_case));
    void'($value$plusargs("short_case=%s", short_case));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 32'd0) begin
      random_state = 32'h1234_5678;
    end
    // the clock process reads +period_ns first
    #0;
    reset_phase_ns = 0.3 * period_ns;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    start_bench();

    case (test_name)
      "workload":    test_workload();
      "pyramid":     begin
                       test_case("pyramid", 1'b0);
                       test_case_stalled("narrow");
                     end
      "passes":      begin
                       test_case("passes", 1'b0);
                       test_case_stalled("ratios");
                     end
      "late0":       begin
                       test_case("late0", 1'b0);
                       test_case_stalled("scores");
                       test_case_stalled("scores_swapped");
                     end
      "random":      test_case("random", 1'b1);
      "stream":      test_stream(small_case);
      "access":      test_access(small_case);
      "illegal":     test_illegal(short_case);
      "reset_core":  test_reset_core(small_case);
      "reset_cfg":   test_reset_control(small_case);
      "reset_both":  test_reset_both(small_case);
      "reset_race":  test_reset_race();
      default:       fail_now($sformatf("unknown test %s", test_name));
    endcase

    clk_wait(20);
    `CHECK(records.size() == 0, ("%0d record(s) left over at the end", records.size()))
    finish_bench();
  end

endmodule
