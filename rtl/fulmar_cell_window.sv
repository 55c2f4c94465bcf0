// ------------------------------------------------------------------
// fulmar_cell_window.sv : cell store, window array and select ports
// ------------------------------------------------------------------

module fulmar_cell_window
  import fulmar_pkg::*;
#(
  parameter int STUMP_UNITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         level_start,
  input  logic                         front_level_end,
  output logic                         level_done,

  input  logic                         acc_valid,
  output logic                         acc_ready,
  input  logic [7:0]                   acc_x,
  input  logic [6:0]                   acc_y,
  input  logic [1:0]                   acc_phase,
  input  logic                         acc_row_end,
  input  logic [CHANNELS*ACC_BITS-1:0] acc_sum,

  output logic                         win_next_ready,
  input  logic                         win_step,
  input  logic                         win_reload,
  output logic                         win_start,
  output logic [7:0]                   win_x,
  output logic [6:0]                   win_y,
  output logic                         win_band_last,
  output logic                         win_level_last,
  input  logic [STUMP_UNITS*9-1:0]     feat_index,
  output logic [STUMP_UNITS*8-1:0]     feat_value
);

  // ----------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------

  logic                  sum_req_valid;
  logic                  sum_req_write;
  logic [1:0]            sum_req_bank;
  logic [8:0]            sum_req_addr;
  logic [63:0]           sum_req_wdata;
  logic [3:0]            bank_busy;
  logic [3:0]            fill_req_valid;
  logic [35:0]           fill_req_addr;
  logic [255:0]          bank_rdata;

  logic                  row_commit;
  logic                  cols_known;
  logic [7:0]            last_col;
  logic                  sum_idle;
  logic                  band_finish;

  logic                  load_start;
  logic [2:0]            load_step;
  logic [7:0]            load_col;
  logic [17:0]           row_slot;
  logic [11:0]           row_bank;
  logic                  load_done;
  logic                  step_shift;
  logic [5:0]            load_shift;
  logic [5:0]            stage_load;

  logic [FEATURES*8-1:0] window;

  // ----------------------------------------------------------------
  // Channel sums
  // ----------------------------------------------------------------

  fulmar_cell_sum u_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .band_finish   (band_finish),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_x         (acc_x),
    .acc_y         (acc_y),
    .acc_phase     (acc_phase),
    .acc_row_end   (acc_row_end),
    .acc_sum       (acc_sum),
    .sum_req_valid (sum_req_valid),
    .sum_req_write (sum_req_write),
    .sum_req_bank  (sum_req_bank),
    .sum_req_addr  (sum_req_addr),
    .sum_req_wdata (sum_req_wdata),
    .bank_rdata    (bank_rdata),
    .row_commit    (row_commit),
    .cols_known    (cols_known),
    .last_col      (last_col),
    .idle          (sum_idle)
  );

  // ----------------------------------------------------------------
  // Cell store
  // ----------------------------------------------------------------

  fulmar_cell_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .sum_req_valid  (sum_req_valid),
    .sum_req_write  (sum_req_write),
    .sum_req_bank   (sum_req_bank),
    .sum_req_addr   (sum_req_addr),
    .sum_req_wdata  (sum_req_wdata),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .bank_rdata     (bank_rdata)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = sum_req_valid & (sum_req_bank == 2'(b));
    end
  end

  // ----------------------------------------------------------------
  // Window sequencing and column loads
  // ----------------------------------------------------------------

  fulmar_window_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .level_start     (level_start),
    .front_level_end (front_level_end),
    .level_done      (level_done),
    .sum_idle        (sum_idle),
    .row_commit      (row_commit),
    .cols_known      (cols_known),
    .last_col        (last_col),
    .band_finish     (band_finish),
    .win_next_ready  (win_next_ready),
    .win_step        (win_step),
    .win_reload      (win_reload),
    .win_start       (win_start),
    .win_x           (win_x),
    .win_y           (win_y),
    .win_band_last   (win_band_last),
    .win_level_last  (win_level_last),
    .load_start      (load_start),
    .load_step       (load_step),
    .load_col        (load_col),
    .row_slot        (row_slot),
    .load_done       (load_done),
    .step_shift      (step_shift)
  );

  fulmar_column_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (load_start),
    .start_step     (load_step),
    .start_col      (load_col),
    .row_slot       (row_slot),
    .bank_busy      (bank_busy),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .row_shift      (load_shift),
    .stage_load     (stage_load),
    .done           (load_done)
  );

  // ----------------------------------------------------------------
  // Window array
  // ----------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < WINDOW_CELLS; r++) begin
      row_bank[r*2 +: 2] = row_slot[r*3 +: 2];
    end
  end

  fulmar_window_array u_array (
    .clk        (clk),
    .scan_en    (scan_en),
    .row_shift  (load_shift | {WINDOW_CELLS{step_shift}}),
    .stage_load (stage_load),
    .row_bank   (row_bank),
    .bank_rdata (bank_rdata),
    .window     (window)
  );

  // ----------------------------------------------------------------
  // Feature select ports
  // ----------------------------------------------------------------

  for (genvar p = 0; p < STUMP_UNITS; p++) begin : g_port
    fulmar_select_port u_port (
      .window (window),
      .index  (feat_index[p*9 +: 9]),
      .value  (feat_value[p*8 +: 8])
    );
  end

endmodule
