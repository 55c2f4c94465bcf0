// ------------------------------------------------------------------
// fulmar_column_loader.sv : cell store reads for window rows
// ------------------------------------------------------------------

module fulmar_column_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  start_step,
  input  logic [7:0]  start_col,
  input  logic [17:0] row_slot,
  input  logic [3:0]  bank_busy,

  output logic [3:0]  fill_req_valid,
  output logic [35:0] fill_req_addr,

  output logic [5:0]  row_shift,
  output logic [5:0]  stage_load,
  output logic        done
);

  // Each window row reads columns start_col, start_col + 1, ... from its own
  // slot. Steps 0 to 4 shift the row through the staging cell into the
  // array, step 5 leaves its cell staged and step 6 is idle.
  localparam logic [2:0] STAGE_STEP = 3'd5;
  localparam logic [2:0] IDLE_STEP  = 3'd6;
  localparam int         ROWS       = 6;

  logic [ROWS-1:0][2:0] step;
  logic [ROWS-1:0][2:0] step_next;
  logic [ROWS-1:0][7:0] column;
  logic [ROWS-1:0][1:0] row_bank;
  logic [ROWS-1:0]      pending;
  logic [ROWS-1:0]      blocked;
  logic [ROWS-1:0]      issue;
  logic [ROWS-1:0]      issue_last;

  // ----------------------------------------------------------------
  // Bank arbitration, lowest row first
  // ----------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_bank[r] = row_slot[r*3 +: 2];
      pending[r]  = (step[r] != IDLE_STEP);
    end
    for (int r = 0; r < ROWS; r++) begin
      blocked[r] = 1'b0;
      for (int other = 0; other < r; other++) begin
        if (pending[other] && (row_bank[other] == row_bank[r])) begin
          blocked[r] = 1'b1;
        end
      end
      issue[r]      = pending[r] & ~blocked[r] & ~bank_busy[row_bank[r]];
      issue_last[r] = issue[r] & (step[r] == STAGE_STEP);
    end
  end

  always_comb begin
    fill_req_valid = '0;
    fill_req_addr  = '0;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (issue[r] && (row_bank[r] == 2'(b))) begin
          fill_req_valid[b]       = 1'b1;
          fill_req_addr[b*9 +: 9] = fill_req_addr[b*9 +: 9] | {row_slot[r*3 + 2], column[r]};
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Row steps and columns
  // ----------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (start) begin
        step_next[r] = start_step;
      end else if (issue[r]) begin
        step_next[r] = step[r] + 3'd1;
      end else begin
        step_next[r] = step[r];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= {ROWS{IDLE_STEP}};
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (start) begin
        column[r] <= start_col;
      end else if (issue[r]) begin
        column[r] <= column[r] + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read data arrival, three cycles after the request
  // ----------------------------------------------------------------

  logic [ROWS-1:0] land1;
  logic [ROWS-1:0] land2;
  logic [ROWS-1:0] land3;
  logic [ROWS-1:0] last1;
  logic [ROWS-1:0] last2;
  logic [ROWS-1:0] last3;
  logic [ROWS-1:0] shift_q;
  logic [ROWS-1:0] staged;
  logic [ROWS-1:0] staged_next;

  // A row's staged flag clears when its last read is issued, not at the
  // start, so a late arrival from an abandoned fill cannot mark it ready.
  assign staged_next = (staged & ~issue_last) | (land3 & last3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land1   <= '0;
      land2   <= '0;
      land3   <= '0;
      last1   <= '0;
      last2   <= '0;
      last3   <= '0;
      shift_q <= '0;
      staged  <= '0;
      done    <= 1'b0;
    end else begin
      land1   <= issue;
      land2   <= land1;
      land3   <= land2;
      last1   <= issue_last;
      last2   <= last1;
      last3   <= last2;
      shift_q <= land3 & ~last3;
      staged  <= staged_next;
      done    <= (step_next == {ROWS{IDLE_STEP}}) & (&staged_next);
    end
  end

  // A cell shifts into the array one cycle after it lands in staging; the
  // next cell of the row may land on that same edge.
  assign stage_load = land3;
  assign row_shift  = shift_q;

endmodule
