// ------------------------------------------------------------------
// fulmar_pkg.sv : shared sizes and record codes
// ------------------------------------------------------------------

package fulmar_pkg;

  // Frame and pyramid
  localparam int MAX_IN_WIDTH   = 1024;
  localparam int MAX_IN_HEIGHT  = 512;
  localparam int MAX_LEVELS     = 8;
  localparam int RATIO_ONE      = 4096;
  localparam int SCALED_WIDTH   = 816;

  // Cells and windows
  localparam int CELL_PIXELS    = 4;
  localparam int CHANNELS       = 8;
  localparam int WINDOW_CELLS   = 6;
  localparam int FEATURES       = WINDOW_CELLS * WINDOW_CELLS * CHANNELS;
  localparam int MAX_CELL_COLS  = MAX_IN_WIDTH / CELL_PIXELS;
  localparam int MAX_CELL_ROWS  = MAX_IN_HEIGHT / CELL_PIXELS;
  localparam int ACC_BITS       = 11;

  // Cascade
  localparam int EARLY_STAGES   = 4;
  localparam int EARLY_STUMPS   = 64;
  localparam int LATE_STAGES    = 4;
  localparam int WEIGHT_ENTRIES = 1024;
  localparam int STUMP_WORDS    = EARLY_STUMPS / 4;

  // Detection records
  localparam logic [1:0] RECORD_DETECTION = 2'b01;
  localparam logic [1:0] RECORD_FRAME_END = 2'b10;

endpackage
