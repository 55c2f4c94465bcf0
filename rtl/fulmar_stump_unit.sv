// ------------------------------------------------------------------
// fulmar_stump_unit.sv : one early cascade stump a cycle
// ------------------------------------------------------------------

module fulmar_stump_unit (
  input  logic        clk,
  input  logic [30:0] entry,
  output logic [8:0]  feat_index,
  input  logic [7:0]  feat_value,
  output logic [6:0]  leaf
);

  // The select port is driven straight from the weight store register,
  // so select, compare and leaf mux fit in the one cycle.
  logic greater;

  assign feat_index = entry[8:0];
  assign greater    = feat_value > entry[16:9];

  always_ff @(posedge clk) begin
    leaf <= greater ? entry[30:24] : entry[23:17];
  end

endmodule
