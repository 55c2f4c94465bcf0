// ------------------------------------------------------------------
// fulmar_early_sum.sv : early stage sums against their thresholds
// ------------------------------------------------------------------

module fulmar_early_sum #(
  parameter int UNITS = 4
) (
  input  logic               clk,
  input  logic [UNITS*7-1:0] leaves,
  input  logic               accumulate,
  input  logic               first,
  input  logic [1:0]         next_stage,
  input  logic [63:0]        early_threshold,
  input  logic               capture,
  output logic               pass,
  output logic [11:0]        stage_sum
);

  // ----------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------

  // Each stage starts from minus its threshold, so the sign bit of the
  // finished sum is the decision and no compare follows the adder. The
  // start value is registered a cycle ahead to keep the threshold mux
  // and negation out of the adder cycle.
  logic signed [16:0] leaf_total;
  logic signed [16:0] threshold;
  logic signed [16:0] offset_q;
  logic signed [16:0] base;
  logic signed [16:0] total_q;

  always_comb begin
    leaf_total = '0;
    for (int p = 0; p < UNITS; p++) begin
      leaf_total = leaf_total + 17'(signed'(leaves[7*p +: 7]));
    end
  end

  assign threshold = 17'(signed'(early_threshold[16*next_stage +: 16]));

  always_ff @(posedge clk) begin
    offset_q <= -threshold;
  end

  assign base = first ? offset_q : total_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      total_q <= base + leaf_total;
    end
  end

  assign pass = ~total_q[16];

  // ----------------------------------------------------------------
  // Stage 3 sum
  // ----------------------------------------------------------------

  // The plain sum fits in 12 bits, so the low bits of total plus
  // threshold give it exactly.
  always_ff @(posedge clk) begin
    if (capture) begin
      stage_sum <= total_q[11:0] + early_threshold[59:48];
    end
  end

endmodule
