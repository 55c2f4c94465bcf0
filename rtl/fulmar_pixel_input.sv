// ------------------------------------------------------------------
// fulmar_pixel_input.sv : pixel skid buffer and level framing
// ------------------------------------------------------------------

module fulmar_pixel_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  input  logic        level_start,
  input  logic [10:0] in_width,
  input  logic [9:0]  in_height,
  input  logic        setup_done,
  input  logic        level_drained,

  output logic [63:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_valid,
  input  logic        beat_ready,

  output logic        level_begin,
  output logic        path_enable,
  output logic        front_level_end,
  output logic        front_start_error,
  output logic        front_framing_error
);

  typedef enum logic [2:0] {
    LEVEL_IDLE,
    LEVEL_SETUP,
    LEVEL_WAIT_START,
    LEVEL_RUN,
    LEVEL_FINISH
  } level_state_t;

  level_state_t state_q;
  level_state_t state_d;

  logic        ready_q;
  logic        ready_d;
  logic        accept;
  logic        push;
  logic        pop;
  logic        taking;
  logic [6:0]  column_q;
  logic [9:0]  row_q;
  logic [6:0]  last_column;
  logic        row_end;
  logic        level_end;
  logic [1:0]  count_q;
  logic [1:0]  count_d;
  logic        write_q;
  logic        read_q;
  logic [65:0] entry_q [2];
  logic        level_end_q;
  logic        start_error_q;
  logic        framing_error_q;

  // ----------------------------------------------------------------
  // Beat position
  // ----------------------------------------------------------------

  assign last_column = 7'(in_width[10:3] - 8'd1);
  assign row_end     = (column_q == last_column);
  assign level_end   = row_end & (row_q == (in_height - 10'd1));

  assign accept = pix_tvalid & ready_q;
  assign taking = (state_q == LEVEL_RUN) | ((state_q == LEVEL_WAIT_START) & pix_tuser);
  assign push   = accept & taking;
  assign pop    = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      row_q    <= '0;
    end else if (level_begin) begin
      column_q <= '0;
      row_q    <= '0;
    end else if (push) begin
      if (row_end) begin
        column_q <= '0;
        row_q    <= row_q + 10'd1;
      end else begin
        column_q <= column_q + 7'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Level state
  // ----------------------------------------------------------------

  always_comb begin
    state_d = state_q;
    case (state_q)
      LEVEL_IDLE: begin
        if (level_begin) begin
          state_d = LEVEL_SETUP;
        end
      end
      LEVEL_SETUP: begin
        if (setup_done) begin
          state_d = LEVEL_WAIT_START;
        end
      end
      LEVEL_WAIT_START,
      LEVEL_RUN: begin
        if (push) begin
          state_d = level_end ? LEVEL_FINISH : LEVEL_RUN;
        end
      end
      LEVEL_FINISH: begin
        if (level_drained) begin
          state_d = LEVEL_IDLE;
        end
      end
      default: begin
        state_d = LEVEL_IDLE;
      end
    endcase
  end

  // pix_tready comes from a flop: it rises only while the skid has room
  // for the beat that may arrive in the next cycle
  assign count_d = count_q + 2'(push) - 2'(pop);
  assign ready_d = ((state_d == LEVEL_WAIT_START) | (state_d == LEVEL_RUN)) & (count_d != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= LEVEL_IDLE;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      ready_q <= ready_d;
    end
  end

  // A level_start while a level is open is ignored
  assign level_begin = level_start & (state_q == LEVEL_IDLE);
  assign pix_tready  = ready_q;
  assign path_enable = level_begin | (state_q != LEVEL_IDLE);

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      count_q <= count_d;
      if (push) begin
        write_q <= ~write_q;
      end
      if (pop) begin
        read_q <= ~read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= {pix_tdata, row_end, (column_q == 7'd0)};
    end
  end

  assign beat_valid = (count_q != 2'd0);
  assign beat_data  = entry_q[read_q][65:2];
  assign beat_last  = entry_q[read_q][1];
  assign beat_first = entry_q[read_q][0];

  // ----------------------------------------------------------------
  // Status pulses
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_end_q     <= 1'b0;
      start_error_q   <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      level_end_q     <= (state_q == LEVEL_FINISH) & level_drained;
      start_error_q   <= accept & (state_q == LEVEL_WAIT_START) & ~pix_tuser;
      framing_error_q <= push & (pix_tlast != row_end);
    end
  end

  assign front_level_end     = level_end_q;
  assign front_start_error   = start_error_q;
  assign front_framing_error = framing_error_q;

  // A frame width is a whole number of beats
  assert property (@(posedge clk) disable iff (!rst_n) level_begin |-> (in_width[2:0] == 3'd0));

endmodule
