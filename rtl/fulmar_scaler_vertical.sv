// ------------------------------------------------------------------
// fulmar_scaler_vertical.sv : vertical low-pass and resampling
// ------------------------------------------------------------------

module fulmar_scaler_vertical (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tag_valid,
  input  logic        tag_hr_top,
  input  logic        tag_hr_bottom,
  input  logic        tag_lp_write,
  input  logic        tag_o_valid,
  input  logic        tag_virtual,
  input  logic [3:0]  tag_fy,
  input  logic        tag_g_valid,
  input  logic        tag_g_top,
  input  logic        tag_g_flush,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic        tag_acc,
  input  logic        tag_row_end,
  input  logic [7:0]  tag_cx,
  input  logic [6:0]  tag_cy,
  input  logic [1:0]  tag_phase,
  input  logic [31:0] tag_word,

  input  logic [31:0] hr_old_data,
  input  logic [31:0] hr_mid_data,
  input  logic [31:0] o_old_data,
  input  logic [31:0] o_mid_data,
  input  logic [31:0] lp_stored_data,

  output logic        lp_push,
  output logic [31:0] lp_word,
  output logic        o_push,
  output logic [31:0] o_word,

  output logic        grad_valid,
  output logic [31:0] grad_old,
  output logic [31:0] grad_mid,
  output logic [31:0] grad_new,
  output logic        grad_first,
  output logic        grad_last,
  output logic        grad_acc,
  output logic        grad_row_end,
  output logic [7:0]  grad_cx,
  output logic [6:0]  grad_cy,
  output logic [1:0]  grad_phase,

  output logic        busy
);

  // Stage n holds the slot issued n cycles earlier. Read data arrives in
  // stage 3, and the stored Lp row in stage 4.
  localparam int SCALE_BITS = 9;
  localparam int GRAD_BITS  = 24;

  logic [SCALE_BITS-1:0] scale_tag;
  logic [GRAD_BITS-1:0]  grad_tag;

  assign scale_tag = {tag_hr_top, tag_hr_bottom, tag_lp_write, tag_o_valid, tag_virtual, tag_fy};
  assign grad_tag  = {tag_g_valid, tag_g_top, tag_g_flush, tag_first, tag_last, tag_acc,
                      tag_row_end, tag_cx, tag_cy, tag_phase};

  logic                  valid_q [1:6];
  logic [SCALE_BITS-1:0] scale_q [1:6];
  logic [GRAD_BITS-1:0]  grad_q  [1:6];
  logic [31:0]           word_q  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[1] <= tag_valid;
      for (int s = 2; s <= 6; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    scale_q[1] <= scale_tag;
    grad_q[1]  <= grad_tag;
    word_q[1]  <= tag_word;
    for (int s = 2; s <= 6; s++) begin
      scale_q[s] <= scale_q[s-1];
    end
    for (int s = 2; s <= 6; s++) begin
      grad_q[s] <= grad_q[s-1];
    end
    word_q[2] <= word_q[1];
    word_q[3] <= word_q[2];
  end

  // ----------------------------------------------------------------
  // Vertical low-pass (stage 3)
  // ----------------------------------------------------------------

  logic        hr_top;
  logic        hr_bottom;
  logic [31:0] hr_above;
  logic [31:0] hr_below;
  logic [31:0] lowpass;
  logic [31:0] lowpass_q;

  // The row above the first is the first row, the row below the last
  // is the last row
  assign hr_top    = scale_q[3][8];
  assign hr_bottom = scale_q[3][7];
  assign hr_above  = hr_top ? hr_mid_data : hr_old_data;
  assign hr_below  = hr_bottom ? hr_mid_data : word_q[3];

  for (genvar i = 0; i < 4; i++) begin : g_lowpass
    logic [9:0] sum;
    assign sum = {2'b00, hr_above[8*i +: 8]} + {1'b0, hr_mid_data[8*i +: 8], 1'b0} +
                 {2'b00, hr_below[8*i +: 8]} + 10'd2;
    assign lowpass[8*i +: 8] = 8'(sum >> 2);
  end

  always_ff @(posedge clk) begin
    lowpass_q <= lowpass;
  end

  // ----------------------------------------------------------------
  // Vertical resampling (stages 4 and 5)
  // ----------------------------------------------------------------

  logic        virtual_row;
  logic [3:0]  fy4;
  logic [3:0]  fy5;
  logic [31:0] base_row;
  logic [31:0] far_row;
  logic [31:0] base_q;
  logic [8:0]  step_q [4];
  logic [31:0] resampled;
  logic [31:0] resampled_q;

  // With fy = 0 the row is Lp[y0] itself. Below the last source row the
  // stored Lp row is repeated.
  assign virtual_row = scale_q[4][4];
  assign fy4         = scale_q[4][3:0];
  assign fy5         = scale_q[5][3:0];
  assign base_row    = (fy4 == 4'd0) ? lowpass_q : lp_stored_data;
  assign far_row     = virtual_row ? lp_stored_data : lowpass_q;

  always_ff @(posedge clk) begin
    base_q <= base_row;
    for (int i = 0; i < 4; i++) begin
      step_q[i] <= {1'b0, far_row[8*i +: 8]} - {1'b0, base_row[8*i +: 8]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_resample
    logic signed [13:0] product;
    logic signed [13:0] rounded;
    logic        [7:0]  offset;
    assign product = $signed(step_q[i]) * $signed({1'b0, fy5});
    assign rounded = product + 14'sd8;
    assign offset  = 8'(rounded >>> 4);
    assign resampled[8*i +: 8] = base_q[8*i +: 8] + offset;
  end

  always_ff @(posedge clk) begin
    resampled_q <= resampled;
  end

  // ----------------------------------------------------------------
  // Stored output rows for the gradient (stages 3 to 6)
  // ----------------------------------------------------------------

  logic [31:0] o_old_q [4:6];
  logic [31:0] o_mid_q [4:6];

  always_ff @(posedge clk) begin
    o_old_q[4] <= o_old_data;
    o_mid_q[4] <= o_mid_data;
    o_old_q[5] <= o_old_q[4];
    o_mid_q[5] <= o_mid_q[4];
    o_old_q[6] <= o_old_q[5];
    o_mid_q[6] <= o_mid_q[5];
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  logic o_valid6;
  logic g_valid6;
  logic g_top6;
  logic g_flush6;

  assign o_valid6 = scale_q[6][5];
  assign g_valid6 = grad_q[6][23];
  assign g_top6   = grad_q[6][22];
  assign g_flush6 = grad_q[6][21];

  assign lp_push = valid_q[4] & scale_q[4][6];
  assign lp_word = lowpass_q;
  assign o_push  = valid_q[6] & o_valid6;
  assign o_word  = resampled_q;

  assign grad_valid   = valid_q[6] & g_valid6;
  assign grad_mid     = o_mid_q[6];
  assign grad_old     = g_top6 ? o_mid_q[6] : o_old_q[6];
  assign grad_new     = g_flush6 ? o_mid_q[6] : resampled_q;
  assign grad_first   = grad_q[6][20];
  assign grad_last    = grad_q[6][19];
  assign grad_acc     = grad_q[6][18];
  assign grad_row_end = grad_q[6][17];
  assign grad_cx      = grad_q[6][16:9];
  assign grad_cy      = grad_q[6][8:2];
  assign grad_phase   = grad_q[6][1:0];

  assign busy = valid_q[1] | valid_q[2] | valid_q[3] | valid_q[4] | valid_q[5] | valid_q[6];

endmodule
