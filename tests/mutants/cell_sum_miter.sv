// ------------------------------------------------------------------
// cell_sum_miter.sv : clean against changed cell sum
// ------------------------------------------------------------------

module cell_sum_miter (
  input logic         rst_n,
  input logic         level_start,
  input logic         band_finish,
  input logic         acc_valid,
  input logic [7:0]   acc_x,
  input logic [6:0]   acc_y,
  input logic [1:0]   acc_phase,
  input logic         acc_row_end,
  input logic [87:0]  acc_sum,
  input logic [255:0] bank_rdata
);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  // The clock toggles on every solver step, and the inputs, the reset
  // included, may change in either phase.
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
  // Both copies
  // ----------------------------------------------------------------

  typedef struct packed {
    logic        acc_ready;
    logic        sum_req_valid;
    logic        sum_req_write;
    logic [1:0]  sum_req_bank;
    logic [8:0]  sum_req_addr;
    logic [63:0] sum_req_wdata;
    logic        row_commit;
    logic        cols_known;
    logic [7:0]  last_col;
    logic        idle;
  } outputs_t;

  outputs_t clean;
  outputs_t changed;

  cell_sum_clean u_clean (
    .clk           (clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .band_finish   (band_finish),
    .acc_valid     (acc_valid),
    .acc_ready     (clean.acc_ready),
    .acc_x         (acc_x),
    .acc_y         (acc_y),
    .acc_phase     (acc_phase),
    .acc_row_end   (acc_row_end),
    .acc_sum       (acc_sum),
    .sum_req_valid (clean.sum_req_valid),
    .sum_req_write (clean.sum_req_write),
    .sum_req_bank  (clean.sum_req_bank),
    .sum_req_addr  (clean.sum_req_addr),
    .sum_req_wdata (clean.sum_req_wdata),
    .bank_rdata    (bank_rdata),
    .row_commit    (clean.row_commit),
    .cols_known    (clean.cols_known),
    .last_col      (clean.last_col),
    .idle          (clean.idle)
  );

  cell_sum_changed u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .band_finish   (band_finish),
    .acc_valid     (acc_valid),
    .acc_ready     (changed.acc_ready),
    .acc_x         (acc_x),
    .acc_y         (acc_y),
    .acc_phase     (acc_phase),
    .acc_row_end   (acc_row_end),
    .acc_sum       (acc_sum),
    .sum_req_valid (changed.sum_req_valid),
    .sum_req_write (changed.sum_req_write),
    .sum_req_bank  (changed.sum_req_bank),
    .sum_req_addr  (changed.sum_req_addr),
    .sum_req_wdata (changed.sum_req_wdata),
    .bank_rdata    (bank_rdata),
    .row_commit    (changed.row_commit),
    .cols_known    (changed.cols_known),
    .last_col      (changed.last_col),
    .idle          (changed.idle)
  );

  // ----------------------------------------------------------------
  // Equal outputs
  // ----------------------------------------------------------------

  always_comb begin
    assert (clean == changed);
  end

endmodule
