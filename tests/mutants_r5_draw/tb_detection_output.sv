// ------------------------------------------------------------------
// tb_detection_output.sv : record FIFO with the stream held
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_detection_output;

  import fulmar_pkg::*;

  localparam int HALF_PERIOD = 4348;
  localparam int DRAIN_LIMIT = 40;

  // ----------------------------------------------------------------
  // Clock and ports
  // ----------------------------------------------------------------

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic [2:0]  level           = 3'd2;
  logic [2:0]  late_stages     = 3'd0;
  logic        win_start       = 1'b0;
  logic [7:0]  win_x           = '0;
  logic [6:0]  win_y           = '0;
  logic [11:0] early_score     = '0;
  logic [31:0] late_score      = '0;
  logic        detection_write = 1'b0;
  logic        frame_end       = 1'b0;
  logic [15:0] frame_count     = '0;
  logic        det_tready      = 1'b1;

  logic        detection_space;
  logic        frame_leaving;
  logic        frame_end_accepted;
  logic [31:0] frame_detections;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;

  fulmar_detection_output #(.DEPTH(4)) dut (.*);

  always #HALF_PERIOD clk = ~clk;

  int errors = 0;

  task automatic clock_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic report(input string where, input string what);
    errors++;
    $display("FAIL %s: %s", where, what);
  endtask

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------

  logic [63:0] expected [$];
  int          received  = 0;
  int          accepted  = 0;
  int          in_frame  = 0;

  always @(posedge clk) begin
    if (rst_n && det_tvalid && det_tready) begin
      received++;
      if (expected.size() == 0) begin
        report($sformatf("record %0d", received), $sformatf("%h not expected", det_tdata));
      end else begin
        if (det_tdata !== expected[0] || det_tlast !== expected[0][63]) begin
          report($sformatf("record %0d", received),
                 $sformatf("%h last %b, expected %h", det_tdata, det_tlast, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
    if (frame_end_accepted) begin
      accepted++;
    end
  end

  // ----------------------------------------------------------------
  // Writers
  // ----------------------------------------------------------------

  // A window at (x, y) and its detection, written once there is space
  task automatic detect(input logic [7:0] x, input logic [6:0] y, input logic [11:0] score);
    @(negedge clk);
    win_x     = x;
    win_y     = y;
    win_start = 1'b1;
    @(negedge clk);
    win_start = 1'b0;
    while (!detection_space) begin
      @(negedge clk);
    end
    early_score     = score;
    detection_write = 1'b1;
    expected.push_back({RECORD_DETECTION, level, x, y, 12'd0, 32'(signed'(score))});
    in_frame++;
    @(negedge clk);
    detection_write = 1'b0;
  endtask

  task automatic close_frame(input logic [15:0] number);
    @(negedge clk);
    frame_count = number;
    frame_end   = 1'b1;
    expected.push_back({RECORD_FRAME_END, 14'd0, number, 32'(in_frame)});
    in_frame = 0;
    @(negedge clk);
    frame_end = 1'b0;
  endtask

  task automatic hold_stream;
    @(negedge clk);
    det_tready = 1'b0;
  endtask

  // Stream released until every expected record has left
  task automatic drain(input string where);
    int cycles = 0;

    @(negedge clk);
    det_tready = 1'b1;
    while ((expected.size() != 0 || det_tvalid) && cycles < DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      report(where, $sformatf("%0d records never left, next %h", expected.size(), expected[0]));
      expected.delete();
    end
  endtask

  // ----------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------

  initial begin
    clock_wait(4);
    rst_n = 1'b1;
    clock_wait(2);

    // Stream always ready
    detect(8'd12, 7'd3, 12'h0a5);
    detect(8'd40, 7'd9, 12'hf31);
    close_frame(16'd1);
    drain("frame 1");

    // Three detections fill the FIFO up to the slot kept for the frame's
    // end record, which then has to load the top slot
    hold_stream();
    detect(8'd1, 7'd1, 12'h001);
    detect(8'd2, 7'd2, 12'h802);
    detect(8'd3, 7'd3, 12'h7ff);
    clock_wait(2);
    if (detection_space) begin
      report("frame 2", "space offered with three records held");
    end
    close_frame(16'd2);
    clock_wait(4);
    if (!dut.full_q[3]) begin
      report("frame 2", "end record not held in the top slot");
    end
    drain("frame 2");

    // Two detections held, so the end record takes slot 2
    hold_stream();
    detect(8'd200, 7'd100, 12'h123);
    detect(8'd201, 7'd101, 12'h456);
    close_frame(16'd3);
    clock_wait(4);
    drain("frame 3");

    clock_wait(4);
    if (accepted != 3) begin
      report("frame ends", $sformatf("%0d accepted, 3 expected", accepted));
    end

    if (errors == 0) begin
      $display("PASS tb_detection_output: 3 frames, %0d records", received);
    end else begin
      $display("FAIL tb_detection_output: %0d errors", errors);
    end
    $finish;
  end

endmodule
