// ------------------------------------------------------------------
// tb_pass_sequencer.sv : pass descriptor hold between levels
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_pass_sequencer;

  localparam int HALF_PERIOD = 4348;
  localparam int LEVEL_LIMIT = 20000;

  // ----------------------------------------------------------------
  // Clock and ports
  // ----------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        level_start = 1'b0;
  logic        setup_done  = 1'b0;
  logic [9:0]  in_height;
  logic [15:0] level_ratio;
  logic        unit_ratio;
  logic [9:0]  out_height;
  logic [8:0]  row_words;
  logic [8:0]  cell_columns;
  logic [9:0]  cell_row_limit;

  logic        word_valid = 1'b1;
  logic        word_take;
  logic        lp_ready   = 1'b1;
  logic        o_ready    = 1'b1;
  logic        acc_credit = 1'b1;
  logic        acc_take;

  logic        read_cycle;
  logic        write_cycle;
  logic [8:0]  slot;
  logic        hr_odd;
  logic        o_odd;
  logic        read_hr_old;
  logic        read_hr_mid;
  logic        read_o_old;
  logic        read_o_mid;
  logic        read_lp;
  logic        write_hr;
  logic        write_lp;
  logic        write_o;

  logic        tag_valid;
  logic        tag_hr_top;
  logic        tag_hr_bottom;
  logic        tag_lp_write;
  logic        tag_o_valid;
  logic        tag_virtual;
  logic [3:0]  tag_fy;
  logic        tag_g_valid;
  logic        tag_g_top;
  logic        tag_g_flush;
  logic        tag_first;
  logic        tag_last;
  logic        tag_acc;
  logic        tag_row_end;
  logic [7:0]  tag_cx;
  logic [6:0]  tag_cy;
  logic [1:0]  tag_phase;
  logic        passes_done;

  fulmar_pass_sequencer dut (
    .scan_en (1'b0),
    .*
  );

  always #HALF_PERIOD clk = ~clk;

  // ----------------------------------------------------------------
  // Descriptor view and bookkeeping
  // ----------------------------------------------------------------

  typedef struct packed {
    logic       hr_odd;
    logic       o_odd;
    logic       hr_top;
    logic       hr_bottom;
    logic       lp_write;
    logic       o_valid;
    logic       virtual_row;
    logic [3:0] fy;
    logic       g_valid;
    logic       g_top;
    logic       g_flush;
    logic [6:0] cy;
    logic [1:0] phase;
  } descriptor_t;

  descriptor_t descriptor;

  assign descriptor = '{hr_odd, o_odd, tag_hr_top, tag_hr_bottom, tag_lp_write, tag_o_valid,
                        tag_virtual, tag_fy, tag_g_valid, tag_g_top, tag_g_flush, tag_cy, tag_phase};

  int errors = 0;
  int passes = 0;

  always @(posedge clk) begin
    if (read_cycle && tag_first) begin
      passes <= passes + 1;
    end
  end

  task automatic clock_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // The descriptor must keep its value over a stretch without a plan step
  task automatic expect_hold(input descriptor_t held, input int cycles, input string where);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (descriptor !== held) begin
        errors++;
        $display("FAIL %s: descriptor %h, held %h", where, descriptor, held);
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Levels
  // ----------------------------------------------------------------

  // A pass starts at slot 0, so a descriptor that changes in slot 1 or
  // later was loaded outside its plan step.
  task automatic run_level(input int number);
    descriptor_t previous;
    int          cycles;
    int          first_pass;

    first_pass = passes;
    @(negedge clk);
    level_start = 1'b1;
    @(negedge clk);
    level_start = 1'b0;
    clock_wait(3);
    @(negedge clk);
    setup_done = 1'b1;
    @(negedge clk);
    setup_done = 1'b0;

    cycles = 0;
    previous = descriptor;
    while (!passes_done && cycles < LEVEL_LIMIT) begin
      @(posedge clk);
      #1;
      if (slot != 9'd0 && descriptor !== previous) begin
        errors++;
        $display("FAIL level %0d: descriptor %h changed in slot %0d", number, descriptor, slot);
      end
      previous = descriptor;
      cycles++;
    end
    if (!passes_done) begin
      errors++;
      $display("FAIL level %0d: no end of passes in %0d cycles", number, LEVEL_LIMIT);
    end else if (passes - first_pass < int'(in_height) + 1) begin
      errors++;
      $display("FAIL level %0d: %0d passes, at least %0d expected", number, passes - first_pass,
               in_height + 1);
    end
  endtask

  initial begin
    descriptor_t level_end;

    // Ten input rows scaled to eight, so every pass kind runs
    in_height      = 10'd10;
    out_height     = 10'd8;
    level_ratio    = 16'h1400;
    unit_ratio     = 1'b0;
    row_words      = 9'd6;
    cell_columns   = 9'd5;
    cell_row_limit = 10'd8;

    clock_wait(4);
    rst_n = 1'b1;
    clock_wait(2);

    run_level(1);
    level_end = descriptor;
    expect_hold(level_end, 16, "after the passes of level 1");

    // Next level started but not yet set up
    @(negedge clk);
    level_start = 1'b1;
    @(negedge clk);
    level_start = 1'b0;
    expect_hold(level_end, 16, "level 2 before its setup");

    run_level(2);
    expect_hold(descriptor, 16, "after the passes of level 2");

    if (errors == 0) begin
      $display("PASS tb_pass_sequencer: 2 levels, %0d passes", passes);
    end else begin
      $display("FAIL tb_pass_sequencer: %0d errors", errors);
    end
    $finish;
  end

endmodule
