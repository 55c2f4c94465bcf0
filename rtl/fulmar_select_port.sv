// ------------------------------------------------------------------
// fulmar_select_port.sv : one feature read port of the window
// ------------------------------------------------------------------

module fulmar_select_port
  import fulmar_pkg::*;
(
  input  logic [FEATURES*8-1:0] window,
  input  logic [8:0]            index,
  output logic [7:0]            value
);

  // The window is laid out in feature order (row, column, channel), so the
  // index selects directly. A balanced mux tree of nine levels takes index
  // bit 0 first; leaves from 288 up are constant zero and fold away.
  localparam int LEAVES = 512;

  logic [LEAVES-1:0][7:0] node;

  always_comb begin
    node = '0;
    for (int f = 0; f < FEATURES; f++) begin
      node[f] = window[f*8 +: 8];
    end
    for (int level = 0; level < 9; level++) begin
      for (int n = 0; n < (LEAVES >> (level + 1)); n++) begin
        node[n] = index[level] ? node[2*n+1] : node[2*n];
      end
    end
    value = node[0];
  end

endmodule
