// ------------------------------------------------------------------
// sg13g2_dllrq_1.v : behavioural latch model for RTL simulation
// ------------------------------------------------------------------

module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
