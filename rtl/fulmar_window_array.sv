// ------------------------------------------------------------------
// fulmar_window_array.sv : 6 x 6 cell window and column staging
// ------------------------------------------------------------------

module fulmar_window_array
  import fulmar_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [5:0]            row_shift,
  input  logic [5:0]            stage_load,
  input  logic [11:0]           row_bank,
  input  logic [255:0]          bank_rdata,

  output logic [FEATURES*8-1:0] window
);

  localparam int CELL_BITS = CHANNELS * 8;
  localparam int ROW_BITS  = WINDOW_CELLS * CELL_BITS;

  // Every row is a shift register of its own behind its own clock gate, so
  // rows can be loaded independently while a window is built up.
  for (genvar r = 0; r < WINDOW_CELLS; r++) begin : g_row
    logic                 row_clk;
    logic [CELL_BITS-1:0] staged_cell;
    logic [ROW_BITS-1:0]  cells;

    fulmar_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_shift[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    // Bank select after the read data registers of the macros
    always_ff @(posedge clk) begin
      if (stage_load[r]) begin
        staged_cell <= bank_rdata[row_bank[r*2 +: 2]*CELL_BITS +: CELL_BITS];
      end
    end

    // Column 0 is the left edge of the window
    always_ff @(posedge row_clk) begin
      cells <= {staged_cell, cells[ROW_BITS-1:CELL_BITS]};
    end

    assign window[r*ROW_BITS +: ROW_BITS] = cells;
  end

endmodule
