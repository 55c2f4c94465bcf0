// ------------------------------------------------------------------
// fulmar_detection_output.sv : record FIFO and end-of-frame record
// ------------------------------------------------------------------

module fulmar_detection_output
  import fulmar_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  level,
  input  logic [2:0]  late_stages,
  input  logic        win_start,
  input  logic [7:0]  win_x,
  input  logic [6:0]  win_y,
  input  logic [11:0] early_score,
  input  logic [31:0] late_score,
  input  logic        detection_write,
  output logic        detection_space,

  input  logic        frame_end,
  input  logic [15:0] frame_count,
  output logic        frame_leaving,
  output logic        frame_end_accepted,
  output logic [31:0] frame_detections,

  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic        det_tlast
);

  // ----------------------------------------------------------------
  // Window position
  // ----------------------------------------------------------------

  logic [7:0] x_q;
  logic [6:0] y_q;

  always_ff @(posedge clk) begin
    if (win_start) begin
      x_q <= win_x;
      y_q <= win_y;
    end
  end

  // ----------------------------------------------------------------
  // Frame end and detection count
  // ----------------------------------------------------------------

  logic        end_pending_q;
  logic [15:0] frame_q;
  logic [31:0] count_q;
  logic        end_write;
  logic [DEPTH-1:0] full_q;

  assign end_write = end_pending_q & ~full_q[DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending_q <= 1'b0;
    end else if (frame_end) begin
      end_pending_q <= 1'b1;
    end else if (end_write) begin
      end_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      frame_q <= frame_count;
    end
  end

  // The count restarts when the end-of-frame record is written, which
  // follows the frame's last detection and precedes the next frame's first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (end_write) begin
      count_q <= '0;
    end else if (detection_write) begin
      count_q <= count_q + 32'd1;
    end
  end

  // ----------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------

  logic [31:0] score;
  logic [63:0] detection_record;
  logic [63:0] end_record;
  logic [63:0] record;
  logic        push;

  assign score            = (late_stages == 3'd0) ? 32'(signed'(early_score)) : late_score;
  assign detection_record = {RECORD_DETECTION, level, x_q, y_q, 12'd0, score};
  assign end_record       = {RECORD_FRAME_END, 14'd0, frame_q, count_q};
  assign record           = end_write ? end_record : detection_record;
  assign push             = detection_write | end_write;

  // One slot stays free for the end-of-frame record
  assign detection_space = ~full_q[DEPTH-2] & ~end_pending_q;

  // ----------------------------------------------------------------
  // FIFO
  // ----------------------------------------------------------------

  // Records shift towards slot 0, which drives the stream, so the
  // outputs come straight from flops. full_q is a thermometer code.
  logic [63:0]      slot_q [DEPTH];
  logic [DEPTH-1:0] load;
  logic             pop;

  assign pop = full_q[0] & det_tready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic above;
    logic below;

    if (i == DEPTH - 1) begin : g_top
      assign above = 1'b0;
    end else begin : g_inner
      assign above = full_q[i+1];
    end

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = full_q[i-1];
    end

    assign load[i] = push & (pop ? (full_q[i] & ~above) : (~full_q[i] & below));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q[i] <= 1'b0;
      end else if (pop) begin
        full_q[i] <= above | load[i];
      end else begin
        full_q[i] <= full_q[i] | load[i];
      end
    end

    if (i == DEPTH - 1) begin : g_top_data
      always_ff @(posedge clk) begin
        if (load[i]) begin
          slot_q[i] <= record;
        end
      end
    end else begin : g_shift_data
      always_ff @(posedge clk) begin
        if (load[i]) begin
          slot_q[i] <= record;
        end else if (pop) begin
          slot_q[i] <= slot_q[i+1];
        end
      end
    end
  end

  assign det_tdata  = slot_q[0];
  assign det_tvalid = full_q[0];
  assign det_tlast  = full_q[0] & slot_q[0][63];

  // ----------------------------------------------------------------
  // Frame acceptance
  // ----------------------------------------------------------------

  assign frame_leaving = pop & slot_q[0][63];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_accepted <= 1'b0;
      frame_detections   <= '0;
    end else begin
      frame_end_accepted <= frame_leaving;
      if (frame_leaving) begin
        frame_detections <= slot_q[0][31:0];
      end
    end
  end

endmodule
