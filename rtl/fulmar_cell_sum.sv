// ------------------------------------------------------------------
// fulmar_cell_sum.sv : channel sums over four rows into cells
// ------------------------------------------------------------------

module fulmar_cell_sum
  import fulmar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         level_start,
  input  logic                         band_finish,

  input  logic                         acc_valid,
  output logic                         acc_ready,
  input  logic [7:0]                   acc_x,
  input  logic [6:0]                   acc_y,
  input  logic [1:0]                   acc_phase,
  input  logic                         acc_row_end,
  input  logic [CHANNELS*ACC_BITS-1:0] acc_sum,

  output logic                         sum_req_valid,
  output logic                         sum_req_write,
  output logic [1:0]                   sum_req_bank,
  output logic [8:0]                   sum_req_addr,
  output logic [63:0]                  sum_req_wdata,
  input  logic [255:0]                 bank_rdata,

  output logic                         row_commit,
  output logic                         cols_known,
  output logic [7:0]                   last_col,
  output logic                         idle
);

  localparam int SUM_BITS  = 13;
  localparam int LOW_BITS  = 8;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;
  localparam int RING_ROWS = 7;

  // ----------------------------------------------------------------
  // Frame beat and transfer acceptance
  // ----------------------------------------------------------------

  logic [1:0] beat;
  logic       advance;
  logic       accept;
  logic       row_accept;

  assign advance    = (beat == 2'd3);
  assign accept     = acc_valid & acc_ready;
  assign row_accept = accept & (acc_phase == 2'd3) & acc_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  // Ring slot of the cell row, folded with 8 = 1 (mod 7)
  logic [3:0] y_fold;
  logic [3:0] y_fold2;
  logic [2:0] acc_slot;

  always_comb begin
    y_fold  = {1'b0, acc_y[2:0]} + {1'b0, acc_y[5:3]} + {3'b0, acc_y[6]};
    y_fold2 = {1'b0, y_fold[2:0]} + {3'b0, y_fold[3]};
    if (y_fold2 >= 4'd7) begin
      acc_slot = 3'(y_fold2 - 4'd7);
    end else begin
      acc_slot = y_fold2[2:0];
    end
  end

  // ----------------------------------------------------------------
  // Ring occupancy and ready
  // ----------------------------------------------------------------

  // rows_ahead counts rows fully accepted minus bands finished. Row cy may
  // start only while fewer than seven are ahead, so row cy - 7 in the same
  // slot stays until band cy - 7 is finished. A level narrower than a
  // window has no band and is never held.
  logic       in_valid;
  logic       in_valid_next;
  logic [2:0] rows_ahead;
  logic [2:0] rows_ahead_next;
  logic       cols_known_next;
  logic [7:0] last_col_next;
  logic       narrow_next;
  logic       ring_open_next;

  always_comb begin
    in_valid_next   = (in_valid & ~advance) | accept;
    rows_ahead_next = rows_ahead + {2'b0, row_accept} - {2'b0, band_finish};
    cols_known_next = cols_known | (accept & acc_row_end);
    last_col_next   = (accept & acc_row_end) ? acc_x : last_col;
    if (level_start) begin
      rows_ahead_next = 3'd0;
      cols_known_next = 1'b0;
    end
    narrow_next    = cols_known_next & (last_col_next < 8'd5);
    ring_open_next = (rows_ahead_next < 3'(RING_ROWS)) | narrow_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      rows_ahead <= 3'd0;
      cols_known <= 1'b0;
      last_col   <= 8'd0;
      acc_ready  <= 1'b0;
    end else begin
      in_valid   <= in_valid_next;
      rows_ahead <= rows_ahead_next;
      cols_known <= cols_known_next;
      last_col   <= last_col_next;
      acc_ready  <= ~in_valid_next & ring_open_next;
    end
  end

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic [7:0]                   in_x;
  logic [2:0]                   in_slot;
  logic [1:0]                   in_phase;
  logic                         in_row_end;
  logic [CHANNELS*ACC_BITS-1:0] in_sum;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_x       <= acc_x;
      in_slot    <= acc_slot;
      in_phase   <= acc_phase;
      in_row_end <= acc_row_end;
      in_sum     <= acc_sum;
    end
  end

  // ----------------------------------------------------------------
  // Read stage and add stage, one frame each
  // ----------------------------------------------------------------

  logic                         read_valid;
  logic [7:0]                   read_x;
  logic [2:0]                   read_slot;
  logic [1:0]                   read_phase;
  logic                         read_row_end;
  logic [CHANNELS*ACC_BITS-1:0] read_sum;

  logic                         add_valid;
  logic [7:0]                   add_x;
  logic [2:0]                   add_slot;
  logic [1:0]                   add_phase;
  logic                         add_row_end;
  logic [CHANNELS*ACC_BITS-1:0] add_sum;
  logic [63:0]                  add_low;
  logic [CHANNELS*SUM_BITS-1:0] add_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid  <= 1'b0;
    end else if (advance) begin
      read_valid <= in_valid;
      add_valid  <= read_valid;
    end
  end

  // Row slot data of the read stage arrives in beat 3, just as it advances
  always_ff @(posedge clk) begin
    if (advance) begin
      read_x       <= in_x;
      read_slot    <= in_slot;
      read_phase   <= in_phase;
      read_row_end <= in_row_end;
      read_sum     <= in_sum;
      add_x        <= read_x;
      add_slot     <= read_slot;
      add_phase    <= read_phase;
      add_row_end  <= read_row_end;
      add_sum      <= read_sum;
      add_low      <= bank_rdata[read_slot[1:0]*64 +: 64];
    end
  end

  // Phase 0 starts from the rounding constant, so phase 3 only shifts.
  // Slot 7 data of the add stage arrives in beat 0.
  logic [63:0]                  high_rdata;
  logic [CHANNELS*SUM_BITS-1:0] base;
  logic [CHANNELS*SUM_BITS-1:0] total;

  assign high_rdata = bank_rdata[3*64 +: 64];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (add_phase != 2'd0) begin
        base[c*SUM_BITS +: SUM_BITS] = {high_rdata[c*HIGH_BITS +: HIGH_BITS],
                                        add_low[c*LOW_BITS +: LOW_BITS]};
      end else if (c == 0) begin
        base[c*SUM_BITS +: SUM_BITS] = SUM_BITS'(8);
      end else begin
        base[c*SUM_BITS +: SUM_BITS] = SUM_BITS'(16);
      end
      total[c*SUM_BITS +: SUM_BITS] = base[c*SUM_BITS +: SUM_BITS]
                                    + SUM_BITS'(add_sum[c*ACC_BITS +: ACC_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (beat == 2'd0) begin
      add_total <= total;
    end
  end

  // ----------------------------------------------------------------
  // Write words
  // ----------------------------------------------------------------

  logic [63:0] row_word;
  logic [63:0] high_word;

  always_comb begin
    high_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (add_phase != 2'd3) begin
        row_word[c*8 +: 8] = add_total[c*SUM_BITS +: LOW_BITS];
      end else if (c == 0) begin
        row_word[c*8 +: 8] = add_total[c*SUM_BITS + 4 +: 8];
      end else begin
        row_word[c*8 +: 8] = add_total[c*SUM_BITS + 5 +: 8];
      end
      high_word[c*HIGH_BITS +: HIGH_BITS] = add_total[c*SUM_BITS + LOW_BITS +: HIGH_BITS];
    end
  end

  // ----------------------------------------------------------------
  // Store requests by beat
  // ----------------------------------------------------------------

  // The request of the next beat is registered, so the bank arbitration
  // of the column reads starts from flops.
  logic       req_valid_next;
  logic       req_write_next;
  logic [1:0] req_bank_next;
  logic [8:0] req_addr_next;

  always_comb begin
    req_valid_next = 1'b0;
    req_write_next = 1'b0;
    req_bank_next  = 2'd3;
    req_addr_next  = {1'b1, read_x};
    unique case (beat)
      2'd3: begin
        req_valid_next = in_valid & (in_phase != 2'd0);
        req_bank_next  = in_slot[1:0];
        req_addr_next  = {in_slot[2], in_x};
      end
      2'd0: begin
        req_valid_next = read_valid & (read_phase != 2'd0);
      end
      2'd1: begin
        req_valid_next = add_valid;
        req_write_next = 1'b1;
        req_bank_next  = add_slot[1:0];
        req_addr_next  = {add_slot[2], add_x};
      end
      default: begin
        req_valid_next = add_valid & (add_phase != 2'd3);
        req_write_next = 1'b1;
        req_addr_next  = {1'b1, add_x};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_req_valid <= 1'b0;
      sum_req_write <= 1'b0;
      sum_req_bank  <= 2'd0;
    end else begin
      sum_req_valid <= req_valid_next;
      sum_req_write <= req_write_next;
      sum_req_bank  <= req_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    sum_req_addr <= req_addr_next;
  end

  assign sum_req_wdata = (beat == 2'd2) ? row_word : high_word;

  // ----------------------------------------------------------------
  // Row completion
  // ----------------------------------------------------------------

  // A row counts once its last cell write is issued, so a later column
  // read of the same bank sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_commit <= 1'b0;
    end else begin
      row_commit <= (beat == 2'd2) & add_valid & (add_phase == 2'd3) & add_row_end;
    end
  end

  assign idle = ~in_valid & ~read_valid & ~add_valid;

endmodule
