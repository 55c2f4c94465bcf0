// ------------------------------------------------------------------
// tb_detection_output.sv : record FIFO under stream backpressure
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

  fulmar_detection_output #(.DEPTH(4)) dut (
    .scan_en (1'b0),
    .*
  );

  always #HALF_PERIOD clk = ~clk;

  // ----------------------------------------------------------------
  // Expected stream
  // ----------------------------------------------------------------

  logic [63:0] expected [$];
  int          errors   = 0;
  int          received = 0;
  int          frames   = 0;
  int          written  = 0;

  always @(posedge clk) begin
    if (rst_n && det_tvalid && det_tready) begin
      received++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL record %0d: %h not expected", received, det_tdata);
      end else begin
        if (det_tdata !== expected[0] || det_tlast !== expected[0][63]) begin
          errors++;
          $display("FAIL record %0d: %h last %b, expected %h", received, det_tdata, det_tlast,
                   expected[0]);
        end
        void'(expected.pop_front());
      end
    end
    if (frame_end_accepted) begin
      frames++;
    end
  end

  task automatic clock_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // ----------------------------------------------------------------
  // Writers
  // ----------------------------------------------------------------

  // One window and its detection, written once there is space
  task automatic write_detection(input logic [7:0] x, input logic [6:0] y, input logic [11:0] score);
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
    written++;
    @(negedge clk);
    detection_write = 1'b0;
  endtask

  task automatic end_frame(input logic [15:0] number);
    @(negedge clk);
    frame_count = number;
    frame_end   = 1'b1;
    expected.push_back({RECORD_FRAME_END, 14'd0, number, 32'(written)});
    written = 0;
    @(negedge clk);
    frame_end = 1'b0;
  endtask

  // Stream ready again until every expected record has left
  task automatic drain(input string where);
    int cycles;

    @(negedge clk);
    det_tready = 1'b1;
    cycles = 0;
    while ((expected.size() != 0 || det_tvalid) && cycles < DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %s: %0d records never left, next %h", where, expected.size(), expected[0]);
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

    // Free-running stream
    write_detection(8'd12, 7'd3, 12'h0a5);
    write_detection(8'd40, 7'd9, 12'hf31);
    end_frame(16'd1);
    drain("frame 1");

    // Stream held while three detections fill the FIFO, so the end of
    // frame record must take the slot kept free for it
    @(negedge clk);
    det_tready = 1'b0;
    write_detection(8'd1, 7'd1, 12'h001);
    write_detection(8'd2, 7'd2, 12'h802);
    write_detection(8'd3, 7'd3, 12'h7ff);
    clock_wait(2);
    if (detection_space) begin
      errors++;
      $display("FAIL frame 2: space left with three records held");
    end
    end_frame(16'd2);
    clock_wait(4);
    drain("frame 2");

    // Stream held with two detections, the end record in slot 2
    @(negedge clk);
    det_tready = 1'b0;
    write_detection(8'd200, 7'd100, 12'h123);
    write_detection(8'd201, 7'd101, 12'h456);
    end_frame(16'd3);
    clock_wait(4);
    drain("frame 3");

    clock_wait(4);
    if (frames != 3) begin
      errors++;
      $display("FAIL %0d frame ends accepted, 3 expected", frames);
    end

    if (errors == 0) begin
      $display("PASS tb_detection_output: 3 frames, %0d records", received);
    end else begin
      $display("FAIL tb_detection_output: %0d errors", errors);
    end
    $finish;
  end

endmodule
