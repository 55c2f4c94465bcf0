// ------------------------------------------------------------------
// fulmar_mac_unit.sv : late cascade multiply-accumulate unit
// ------------------------------------------------------------------

module fulmar_mac_unit #(
  parameter int ACC_BITS = 26
) (
  input  logic                gated_clk,
  input  logic [7:0]          weight,
  input  logic [7:0]          feat_value,
  input  logic                accumulate,
  input  logic                restart,
  input  logic                use_product,
  output logic [ACC_BITS-1:0] acc
);

  // ----------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------

  logic [7:0]        feature_q;
  logic signed [7:0] weight_q;

  always_ff @(posedge gated_clk) begin
    feature_q <= feat_value;
    weight_q  <= weight;
  end

  // ----------------------------------------------------------------
  // Product
  // ----------------------------------------------------------------

  logic signed [16:0] product_q;

  always_ff @(posedge gated_clk) begin
    product_q <= $signed({1'b0, feature_q}) * weight_q;
  end

  // ----------------------------------------------------------------
  // Accumulate
  // ----------------------------------------------------------------

  logic signed [ACC_BITS-1:0] addend;
  logic signed [ACC_BITS-1:0] base;

  assign addend = use_product ? ACC_BITS'(product_q) : '0;
  assign base   = restart ? '0 : acc;

  always_ff @(posedge gated_clk) begin
    if (accumulate) begin
      acc <= base + addend;
    end
  end

endmodule
