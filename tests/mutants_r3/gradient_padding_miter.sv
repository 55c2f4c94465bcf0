// ------------------------------------------------------------------
// gradient_padding_miter.sv : gradient against row padding
// ------------------------------------------------------------------

module gradient_padding_miter (
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_old,
  input logic [31:0] in_mid,
  input logic [31:0] in_new,
  input logic [23:0] other_old,
  input logic [23:0] other_mid,
  input logic [23:0] other_new,
  input logic        in_first,
  input logic        in_last,
  input logic        in_acc,
  input logic        in_row_end,
  input logic [7:0]  in_cx,
  input logic [6:0]  in_cy,
  input logic [1:0]  in_phase
);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  // The clock toggles on every solver step, so the gate latches see
  // both clock phases and the inputs may change in either.
  logic clk = 1'b0;
  logic [1:0] age = 2'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Reset over the first rising edge, free afterwards
  always_comb begin
    if (age < 2'd3) begin
      assume (!rst_n);
    end
  end

  // ----------------------------------------------------------------
  // Row framing
  // ----------------------------------------------------------------

  // A row's words arrive in order, so the word after a row's last word
  // is the first word of the next row
  logic row_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (in_valid) begin
      row_open <= ~in_last;
    end
  end

  always_comb begin
    if (in_valid && !row_open) begin
      assume (in_first);
    end
  end

  // ----------------------------------------------------------------
  // Words of both copies
  // ----------------------------------------------------------------

  // A row's last word that is summed into no cell ends with a partial
  // cell. Its lanes 1 to 3 may lie past the output width, so the second
  // copy sees other values there. Lane 0 is always a pixel.
  logic        padded;
  logic [31:0] second_old;
  logic [31:0] second_mid;
  logic [31:0] second_new;

  assign padded     = in_valid & in_last & ~in_acc;
  assign second_old = padded ? {other_old, in_old[7:0]} : in_old;
  assign second_mid = padded ? {other_mid, in_mid[7:0]} : in_mid;
  assign second_new = padded ? {other_new, in_new[7:0]} : in_new;

  // ----------------------------------------------------------------
  // Both copies
  // ----------------------------------------------------------------

  // The channel sums take the gradient outputs only with out_valid, so
  // the gradient outputs are compared in those cycles.
  typedef struct packed {
    logic        valid;
    logic [39:0] magnitude;
    logic [11:0] bin;
    logic [31:0] luma;
    logic        row_end;
    logic [7:0]  cx;
    logic [6:0]  cy;
    logic [1:0]  phase;
  } outputs_t;

  outputs_t first;
  outputs_t second;
  logic     first_busy;
  logic     second_busy;

  fulmar_gradient u_first (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_old        (in_old),
    .in_mid        (in_mid),
    .in_new        (in_new),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_acc        (in_acc),
    .in_row_end    (in_row_end),
    .in_cx         (in_cx),
    .in_cy         (in_cy),
    .in_phase      (in_phase),
    .out_valid     (first.valid),
    .out_magnitude (first.magnitude),
    .out_bin       (first.bin),
    .out_luma      (first.luma),
    .out_row_end   (first.row_end),
    .out_cx        (first.cx),
    .out_cy        (first.cy),
    .out_phase     (first.phase),
    .busy          (first_busy)
  );

  fulmar_gradient u_second (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_old        (second_old),
    .in_mid        (second_mid),
    .in_new        (second_new),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_acc        (in_acc),
    .in_row_end    (in_row_end),
    .in_cx         (in_cx),
    .in_cy         (in_cy),
    .in_phase      (in_phase),
    .out_valid     (second.valid),
    .out_magnitude (second.magnitude),
    .out_bin       (second.bin),
    .out_luma      (second.luma),
    .out_row_end   (second.row_end),
    .out_cx        (second.cx),
    .out_cy        (second.cy),
    .out_phase     (second.phase),
    .busy          (second_busy)
  );

  // ----------------------------------------------------------------
  // Equal results
  // ----------------------------------------------------------------

  always_comb begin
    if (rst_n) begin
      assert (first_busy == second_busy);
      assert (first.valid == second.valid);
      if (first.valid) begin
        assert (first == second);
      end
    end
  end

endmodule
