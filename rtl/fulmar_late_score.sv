// ------------------------------------------------------------------
// fulmar_late_score.sv : late stage score and threshold compare
// ------------------------------------------------------------------

module fulmar_late_score #(
  parameter int  UNITS    = 4,
  parameter int  ACC_BITS = 26,
  localparam int SUM_BITS = ACC_BITS + $clog2(UNITS)
) (
  input  logic                      clk,
  input  logic [UNITS*ACC_BITS-1:0] acc,
  input  logic                      load,
  input  logic                      compare,
  input  logic [1:0]                stage,
  input  logic [127:0]              late_threshold,
  output logic [31:0]               score,
  output logic                      pass
);

  // ----------------------------------------------------------------
  // Stage score
  // ----------------------------------------------------------------

  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-1:0] score_q;

  always_comb begin
    total = '0;
    for (int p = 0; p < UNITS; p++) begin
      total = total + SUM_BITS'(signed'(acc[ACC_BITS*p +: ACC_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      score_q <= total;
    end
  end

  assign score = 32'(score_q);

  // ----------------------------------------------------------------
  // Threshold compare
  // ----------------------------------------------------------------

  logic signed [31:0] threshold;

  assign threshold = late_threshold[32*stage +: 32];

  always_ff @(posedge clk) begin
    if (compare) begin
      pass <= $signed(score) >= threshold;
    end
  end

endmodule
