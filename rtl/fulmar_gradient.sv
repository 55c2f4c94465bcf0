// ------------------------------------------------------------------
// fulmar_gradient.sv : gradient magnitude and orientation bins
// ------------------------------------------------------------------

module fulmar_gradient (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_old,
  input  logic [31:0] in_mid,
  input  logic [31:0] in_new,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_acc,
  input  logic        in_row_end,
  input  logic [7:0]  in_cx,
  input  logic [6:0]  in_cy,
  input  logic [1:0]  in_phase,

  output logic        out_valid,
  output logic [39:0] out_magnitude,
  output logic [11:0] out_bin,
  output logic [31:0] out_luma,
  output logic        out_row_end,
  output logic [7:0]  out_cx,
  output logic [6:0]  out_cy,
  output logic [1:0]  out_phase,

  output logic        busy
);

  localparam int TAG_BITS = 18;

  // ----------------------------------------------------------------
  // Word held for its right neighbour
  // ----------------------------------------------------------------

  // A word is finished when the next word of its row arrives, or one
  // cycle after it arrives if it is the last of its row
  logic [31:0]         held_mid_q;
  logic [8:0]          held_gy_q [4];
  logic [7:0]          held_left_q;
  logic                held_acc_q;
  logic [TAG_BITS-1:0] held_tag_q;
  logic                flush_q;
  logic                emit;
  logic                emit_acc;
  logic [7:0]          right;
  logic [47:0]         extended;

  assign emit     = (in_valid & ~in_first) | flush_q;
  assign emit_acc = emit & held_acc_q;
  assign right    = flush_q ? held_mid_q[31:24] : in_mid[7:0];
  assign extended = {right, held_mid_q, held_left_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q    <= 1'b0;
      held_acc_q <= 1'b0;
    end else begin
      flush_q <= in_valid & in_last;
      if (in_valid) begin
        held_acc_q <= in_acc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_mid_q  <= in_mid;
      held_left_q <= in_first ? in_mid[7:0] : held_mid_q[31:24];
      held_tag_q  <= {in_row_end, in_cx, in_cy, in_phase};
      for (int i = 0; i < 4; i++) begin
        held_gy_q[i] <= {1'b0, in_new[8*i +: 8]} - {1'b0, in_old[8*i +: 8]};
      end
    end
  end

  // The last word of a row is flushed before the next row can arrive
  assert property (@(posedge clk) disable iff (!rst_n) !(flush_q && in_valid));

  // ----------------------------------------------------------------
  // Central differences
  // ----------------------------------------------------------------

  logic                diff_valid_q;
  logic [8:0]          gx_q [4];
  logic [8:0]          gy_q [4];
  logic [31:0]         luma_q [1:3];
  logic [TAG_BITS-1:0] tag_q  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid_q <= 1'b0;
    end else begin
      diff_valid_q <= emit_acc;
    end
  end

  always_ff @(posedge clk) begin
    luma_q[1] <= held_mid_q;
    tag_q[1]  <= held_tag_q;
    for (int i = 0; i < 4; i++) begin
      gx_q[i] <= {1'b0, extended[8*i+16 +: 8]} - {1'b0, extended[8*i +: 8]};
      gy_q[i] <= held_gy_q[i];
    end
  end

  // ----------------------------------------------------------------
  // Magnitude and folding
  // ----------------------------------------------------------------

  // After folding, b = |gy| and |a| = |gx|, and a is negative when gx and
  // gy are both nonzero with opposite signs
  logic       fold_valid_q;
  logic [9:0] magnitude_q [4];
  logic [7:0] abs_x_q [4];
  logic [7:0] abs_y_q [4];
  logic       negative_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_fold
    logic       x_negative;
    logic       y_negative;
    logic       y_zero;
    logic       x_zero;
    logic [8:0] abs_x;
    logic [8:0] abs_y;
    assign x_negative = gx_q[i][8];
    assign y_negative = gy_q[i][8];
    assign x_zero     = (gx_q[i] == 9'd0);
    assign y_zero     = (gy_q[i] == 9'd0);
    assign abs_x      = x_negative ? (9'd0 - gx_q[i]) : gx_q[i];
    assign abs_y      = y_negative ? (9'd0 - gy_q[i]) : gy_q[i];

    always_ff @(posedge clk) begin
      magnitude_q[i] <= {1'b0, abs_x} + {1'b0, abs_y};
      abs_x_q[i]     <= abs_x[7:0];
      abs_y_q[i]     <= abs_y[7:0];
      negative_q[i]  <= ~y_zero & ~x_zero & (x_negative ^ y_negative);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
    end else begin
      fold_valid_q <= diff_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    luma_q[2] <= luma_q[1];
    tag_q[2]  <= tag_q[1];
  end

  // ----------------------------------------------------------------
  // Orientation bins
  // ----------------------------------------------------------------

  // Edges at 30 and 60 degrees: 64 b < 37 |a| and 64 b < 111 |a|
  logic       bin_valid_q;
  logic [9:0] bin_magnitude_q [4];
  logic [2:0] bin_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_bin
    logic [14:0] scaled_y;
    logic [14:0] low_edge;
    logic [14:0] high_edge;
    logic        below_low;
    logic        below_high;
    logic [2:0]  bin;
    assign scaled_y   = {1'b0, abs_y_q[i], 6'b0};
    assign low_edge   = {2'b00, abs_x_q[i], 5'b0} + {5'b0, abs_x_q[i], 2'b0} + {7'b0, abs_x_q[i]};
    assign high_edge  = {abs_x_q[i], 7'b0} - {3'b000, abs_x_q[i], 4'b0} - {7'b0, abs_x_q[i]};
    assign below_low  = (scaled_y < low_edge);
    assign below_high = (scaled_y < high_edge);

    always_comb begin
      if (negative_q[i]) begin
        bin = below_low ? 3'd5 : (below_high ? 3'd4 : 3'd3);
      end else begin
        bin = below_low ? 3'd0 : (below_high ? 3'd1 : 3'd2);
      end
    end

    always_ff @(posedge clk) begin
      bin_magnitude_q[i] <= magnitude_q[i];
      bin_q[i]           <= bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= fold_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    luma_q[3] <= luma_q[2];
    tag_q[3]  <= tag_q[2];
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign out_valid = bin_valid_q;
  for (genvar i = 0; i < 4; i++) begin : g_out
    assign out_magnitude[10*i +: 10] = bin_magnitude_q[i];
    assign out_bin[3*i +: 3]         = bin_q[i];
  end
  assign out_luma    = luma_q[3];
  assign out_row_end = tag_q[3][17];
  assign out_cx      = tag_q[3][16:9];
  assign out_cy      = tag_q[3][8:2];
  assign out_phase   = tag_q[3][1:0];

  assign busy = flush_q | diff_valid_q | fold_valid_q | bin_valid_q;

endmodule
