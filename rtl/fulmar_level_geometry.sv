// ------------------------------------------------------------------
// fulmar_level_geometry.sv : output and cell sizes of a level
// ------------------------------------------------------------------

module fulmar_level_geometry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        level_start,
  input  logic [10:0] in_width,
  input  logic [9:0]  in_height,
  input  logic [15:0] level_ratio,

  output logic        setup_done,
  output logic        unit_ratio,
  output logic [10:0] out_width,
  output logic [9:0]  out_height,
  output logic [8:0]  row_words,
  output logic [8:0]  cell_columns,
  output logic [9:0]  cell_row_limit
);

  logic        busy_q;
  logic        finish_q;
  logic        done_q;
  logic [3:0]  step_q;
  logic [25:0] divisor_q;
  logic [22:0] width_rest_q;
  logic [21:0] height_rest_q;
  logic [10:0] width_quotient_q;
  logic [9:0]  height_quotient_q;
  logic        width_fits;
  logic        height_fits;
  logic [10:0] width_sum;
  logic [9:0]  height_sum;

  // ----------------------------------------------------------------
  // Restoring division
  // ----------------------------------------------------------------

  // ceil(N * 4096 / R) is taken as floor((N * 4096 - 1) / R) + 1, with
  // eleven quotient bits (N * 4096 / R is at most 1024)
  assign width_fits  = ({3'b000, width_rest_q} >= divisor_q);
  assign height_fits = ({4'b0000, height_rest_q} >= divisor_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q   <= 1'b0;
      finish_q <= 1'b0;
      done_q   <= 1'b0;
      step_q   <= '0;
    end else if (level_start) begin
      busy_q   <= 1'b1;
      finish_q <= 1'b0;
      done_q   <= 1'b0;
      step_q   <= 4'd10;
    end else if (busy_q) begin
      step_q <= step_q - 4'd1;
      if (step_q == 4'd0) begin
        busy_q   <= 1'b0;
        finish_q <= 1'b1;
      end
    end else if (finish_q) begin
      finish_q <= 1'b0;
      done_q   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (level_start) begin
      divisor_q         <= {level_ratio, 10'b0};
      width_rest_q      <= {in_width, 12'b0} - 23'd1;
      height_rest_q     <= {in_height, 12'b0} - 22'd1;
      width_quotient_q  <= '0;
      height_quotient_q <= '0;
    end else if (busy_q) begin
      divisor_q         <= {1'b0, divisor_q[25:1]};
      width_quotient_q  <= {width_quotient_q[9:0], width_fits};
      height_quotient_q <= {height_quotient_q[8:0], height_fits};
      if (width_fits) begin
        width_rest_q <= width_rest_q - divisor_q[22:0];
      end
      if (height_fits) begin
        height_rest_q <= height_rest_q - divisor_q[21:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Derived sizes
  // ----------------------------------------------------------------

  assign width_sum  = width_quotient_q + 11'd1;
  assign height_sum = height_quotient_q + 10'd1;

  always_ff @(posedge clk) begin
    if (finish_q) begin
      out_width      <= width_sum;
      out_height     <= height_sum;
      row_words      <= 9'((width_sum + 11'd3) >> 2);
      cell_columns   <= width_sum[10:2];
      cell_row_limit <= {height_sum[9:2], 2'b00};
      unit_ratio     <= (level_ratio == 16'h1000);
    end
  end

  assign setup_done = done_q;

endmodule
