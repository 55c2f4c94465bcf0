// ------------------------------------------------------------------
// tb_cell_sum.sv : ring slot of every cell row
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_cell_sum;
  import fulmar_pkg::*;

  localparam int HALF_PERIOD = 4348;
  localparam int RING_ROWS   = 7;
  localparam int WAIT_LIMIT  = 64;

  // ----------------------------------------------------------------
  // Clock and ports
  // ----------------------------------------------------------------

  logic                         clk         = 1'b0;
  logic                         rst_n       = 1'b0;
  logic                         level_start = 1'b0;
  logic                         band_finish = 1'b0;

  logic                         acc_valid   = 1'b0;
  logic                         acc_ready;
  logic [7:0]                   acc_x       = '0;
  logic [6:0]                   acc_y       = '0;
  logic [1:0]                   acc_phase   = '0;
  logic                         acc_row_end = 1'b0;
  logic [CHANNELS*ACC_BITS-1:0] acc_sum     = '0;

  logic                         sum_req_valid;
  logic                         sum_req_write;
  logic [1:0]                   sum_req_bank;
  logic [8:0]                   sum_req_addr;
  logic [63:0]                  sum_req_wdata;
  logic [255:0]                 bank_rdata  = '0;

  logic                         row_commit;
  logic                         cols_known;
  logic [7:0]                   last_col;
  logic                         idle;

  fulmar_cell_sum dut (
    .scan_en (1'b0),
    .*
  );

  always #HALF_PERIOD clk = ~clk;

  // ----------------------------------------------------------------
  // One transfer of phase 0 and its row word write
  // ----------------------------------------------------------------

  int errors = 0;

  // Phase 0 reads nothing, so the first write after the transfer is the
  // row word, in the bank and address half that the row's ring slot selects.
  task automatic check_row(input int y, input int x);
    int slot;
    int cycles;

    slot = y % RING_ROWS;

    @(negedge clk);
    acc_valid = 1'b1;
    acc_x     = 8'(x);
    acc_y     = 7'(y);
    acc_sum   = {CHANNELS{11'(y + 1)}};
    do @(posedge clk); while (!acc_ready);
    @(negedge clk);
    acc_valid = 1'b0;

    cycles = 0;
    while (!(sum_req_valid && sum_req_write) && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
    end

    if (!(sum_req_valid && sum_req_write)) begin
      errors++;
      $display("FAIL cell row %0d: no write in %0d cycles", y, WAIT_LIMIT);
    end else if (sum_req_bank != 2'(slot) || sum_req_addr != {1'(slot >> 2), 8'(x)}) begin
      errors++;
      $display("FAIL cell row %0d: written to bank %0d address %h, ring slot %0d expected",
               y, sum_req_bank, sum_req_addr, slot);
    end

    wait (idle);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    level_start = 1'b1;
    @(negedge clk);
    level_start = 1'b0;

    // Cell rows 0 to 127, as in a 512-row level
    for (int y = 0; y < 128; y++) begin
      check_row(y, (5 * y + 1) % 256);
    end

    if (errors == 0) begin
      $display("PASS tb_cell_sum: 128 cell rows");
    end else begin
      $display("FAIL tb_cell_sum: %0d errors", errors);
    end
    $finish;
  end

endmodule
