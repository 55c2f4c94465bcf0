// ------------------------------------------------------------------
// fulmar_window_control.sv : band and window sequencing of a level
// ------------------------------------------------------------------

module fulmar_window_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        level_start,
  input  logic        front_level_end,
  output logic        level_done,

  input  logic        sum_idle,
  input  logic        row_commit,
  input  logic        cols_known,
  input  logic [7:0]  last_col,
  output logic        band_finish,

  output logic        win_next_ready,
  input  logic        win_step,
  input  logic        win_reload,
  output logic        win_start,
  output logic [7:0]  win_x,
  output logic [6:0]  win_y,
  output logic        win_band_last,
  output logic        win_level_last,

  output logic        load_start,
  output logic [2:0]  load_step,
  output logic [7:0]  load_col,
  output logic [17:0] row_slot,
  input  logic        load_done,
  output logic        step_shift
);

  localparam logic [2:0] STAGE_STEP = 3'd5;
  localparam logic [2:0] BAND_ROWS  = 3'd6;
  localparam logic [2:0] NEXT_ROW   = 3'd7;

  logic       level_active;
  logic       front_seen;
  logic       band_wait;
  logic [2:0] band_rows;
  logic [2:0] band_slot;
  logic       presenting;
  logic       next_pending;
  logic       next_pending_next;
  logic [7:0] next_x;
  logic       ready_flag;

  // ----------------------------------------------------------------
  // Level and band state
  // ----------------------------------------------------------------

  // band_rows counts committed rows from the band's first row, up to 7:
  // six mean the band exists, seven that the next band will exist too.
  // The last window of a band is held back until that is known, either by
  // row wy + 6 or by the level's end, because it carries win_level_last.
  logic       cols_wide;
  logic [7:0] last_x;
  logic       band_exists;
  logic       more_rows;
  logic       front_done;
  logic       last_known;
  logic       next_last;
  logic       next_known;

  assign cols_wide   = cols_known & (last_col >= 8'd5);
  assign last_x      = last_col - 8'd5;
  assign band_exists = cols_wide & (band_rows >= BAND_ROWS);
  assign more_rows   = (band_rows == NEXT_ROW);
  assign front_done  = front_seen & sum_idle;
  assign last_known  = more_rows | front_done;
  assign next_last   = (next_x == last_x);
  assign next_known  = ~next_last | last_known;

  // ----------------------------------------------------------------
  // Window events
  // ----------------------------------------------------------------

  logic step_accept;
  logic band_end;
  logic reload_accept;
  logic band_open;
  logic empty_level;

  assign win_next_ready = ready_flag & load_done;
  assign step_accept    = win_step & win_next_ready;
  assign band_end       = win_step & presenting & win_band_last;
  assign reload_accept  = win_reload & presenting & ~win_step;
  assign band_open      = level_active & band_wait & band_exists;
  assign empty_level    = level_active & band_wait & front_done & ~band_exists;
  assign step_shift     = step_accept;

  // ----------------------------------------------------------------
  // Loader jobs
  // ----------------------------------------------------------------

  // A step stages the column after the new window; a reload or a new band
  // builds the whole window again from its left column.
  always_comb begin
    load_start = band_open | reload_accept | (step_accept & ~next_last);
    load_step  = 3'd0;
    load_col   = 8'd0;
    if (step_accept) begin
      load_step = STAGE_STEP;
      load_col  = next_x + 8'd6;
    end else if (reload_accept) begin
      load_col  = win_x - 8'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      if ({1'b0, band_slot} + 4'(r) >= 4'd7) begin
        row_slot[r*3 +: 3] = 3'({1'b0, band_slot} + 4'(r) - 4'd7);
      end else begin
        row_slot[r*3 +: 3] = band_slot + 3'(r);
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------

  always_comb begin
    next_pending_next = next_pending;
    if (band_open | reload_accept) begin
      next_pending_next = 1'b1;
    end
    if (step_accept & next_last) begin
      next_pending_next = 1'b0;
    end
    if (level_start) begin
      next_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_active   <= 1'b0;
      front_seen     <= 1'b0;
      band_wait      <= 1'b0;
      band_rows      <= 3'd0;
      band_slot      <= 3'd0;
      presenting     <= 1'b0;
      next_pending   <= 1'b0;
      next_x         <= 8'd0;
      ready_flag     <= 1'b0;
      win_start      <= 1'b0;
      win_x          <= 8'd0;
      win_y          <= 7'd0;
      win_band_last  <= 1'b0;
      win_level_last <= 1'b0;
      level_done     <= 1'b0;
      band_finish    <= 1'b0;
    end else begin
      win_start    <= step_accept;
      band_finish  <= band_end;
      level_done   <= 1'b0;
      next_pending <= next_pending_next;
      ready_flag   <= next_pending_next & next_known
                      & ~(step_accept | reload_accept | band_open | band_end | level_start);

      if (level_start) begin
        level_active <= 1'b1;
        front_seen   <= 1'b0;
        band_wait    <= 1'b1;
        band_rows    <= 3'd0;
        band_slot    <= 3'd0;
        presenting   <= 1'b0;
        win_y        <= 7'd0;
      end else begin
        if (front_level_end) begin
          front_seen <= 1'b1;
        end

        if (row_commit & ~more_rows) begin
          band_rows <= band_rows + 3'd1;
        end

        if (band_open) begin
          band_wait <= 1'b0;
          next_x    <= 8'd0;
        end

        if (empty_level) begin
          level_active <= 1'b0;
          band_wait    <= 1'b0;
          level_done   <= 1'b1;
        end

        if (step_accept) begin
          presenting     <= 1'b1;
          win_x          <= next_x;
          win_band_last  <= next_last;
          win_level_last <= next_last & ~more_rows;
          if (!next_last) begin
            next_x <= next_x + 8'd1;
          end
        end else if (band_end) begin
          presenting <= 1'b0;
          if (win_level_last) begin
            level_active <= 1'b0;
            level_done   <= 1'b1;
          end else begin
            // The next band exists, so seven rows were counted here
            band_wait <= 1'b1;
            band_rows <= band_rows - 3'd1;
            band_slot <= (band_slot == 3'd6) ? 3'd0 : band_slot + 3'd1;
            win_y     <= win_y + 7'd1;
          end
        end else if (reload_accept) begin
          presenting <= 1'b0;
          next_x     <= win_x - 8'd1;
        end
      end
    end
  end

endmodule
