// ------------------------------------------------------------------
// fulmar_pass_sequencer.sv : row passes and word slots of a level
// ------------------------------------------------------------------

module fulmar_pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        level_start,
  input  logic        setup_done,
  input  logic [9:0]  in_height,
  input  logic [15:0] level_ratio,
  input  logic        unit_ratio,
  input  logic [9:0]  out_height,
  input  logic [8:0]  row_words,
  input  logic [8:0]  cell_columns,
  input  logic [9:0]  cell_row_limit,

  input  logic        word_valid,
  output logic        word_take,
  input  logic        lp_ready,
  input  logic        o_ready,
  input  logic        acc_credit,
  output logic        acc_take,

  output logic        read_cycle,
  output logic        write_cycle,
  output logic [8:0]  slot,
  output logic        hr_odd,
  output logic        o_odd,
  output logic        read_hr_old,
  output logic        read_hr_mid,
  output logic        read_o_old,
  output logic        read_o_mid,
  output logic        read_lp,
  output logic        write_hr,
  output logic        write_lp,
  output logic        write_o,

  output logic        tag_valid,
  output logic        tag_hr_top,
  output logic        tag_hr_bottom,
  output logic        tag_lp_write,
  output logic        tag_o_valid,
  output logic        tag_virtual,
  output logic [3:0]  tag_fy,
  output logic        tag_g_valid,
  output logic        tag_g_top,
  output logic        tag_g_flush,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_acc,
  output logic        tag_row_end,
  output logic [7:0]  tag_cx,
  output logic [6:0]  tag_cy,
  output logic [1:0]  tag_phase,

  output logic        passes_done
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_PLAN,
    SEQ_RUN,
    SEQ_DONE
  } seq_state_t;

  // Input row passes, then the pass that interpolates below the last
  // row, then the gradient pass of the last output row
  typedef enum logic [1:0] {
    PASS_ROW,
    PASS_BELOW,
    PASS_GRADIENT
  } pass_kind_t;

  seq_state_t  state_q;
  pass_kind_t  kind_q;
  logic [9:0]  pass_q;
  logic [9:0]  orow_q;
  logic [24:0] sy_q;
  logic [8:0]  slot_q;
  logic        phase_q;

  // ----------------------------------------------------------------
  // Pass plan
  // ----------------------------------------------------------------

  logic [12:0] source_row;
  logic [3:0]  fraction;
  logic        rows_left;
  logic        row_match;
  logic        plan_o;
  logic        plan_g;
  logic        plan_run;
  logic [9:0]  plan_v;
  logic [9:0]  plan_g_row;
  logic        plan_input;
  logic        plan_lp;
  logic        plan_lp_write;
  logic [2:0]  plan_hr_delay;
  logic [2:0]  plan_o_delay;
  logic [2:0]  plan_drain;

  assign source_row = sy_q[24:12];
  assign fraction   = sy_q[11:8];
  assign rows_left  = (orow_q < out_height);

  // Pass p computes Lp[p - 1]. Output row v is made in the pass that
  // computes Lp[y0] when fy is 0, else in the one that computes Lp[y0 + 1].
  assign row_match = (fraction == 4'd0) ? ({3'b000, pass_q} == source_row + 13'd1)
                                        : ({3'b000, pass_q} == source_row + 13'd2);

  always_comb begin
    plan_run = 1'b1;
    plan_o   = 1'b0;
    plan_g   = 1'b0;
    plan_v   = orow_q;
    case (kind_q)
      PASS_ROW: begin
        plan_o = rows_left & row_match;
        plan_g = plan_o & (orow_q != 10'd0);
      end
      PASS_BELOW: begin
        plan_run = rows_left;
        plan_o   = rows_left;
        plan_g   = rows_left & (orow_q != 10'd0);
      end
      default: begin
        plan_run = (out_height[1:0] == 2'd0);
        plan_g   = 1'b1;
        plan_v   = out_height;
      end
    endcase
  end

  assign plan_g_row    = plan_v - 10'd1;
  assign plan_input    = (kind_q == PASS_ROW) & (pass_q != in_height);
  assign plan_lp       = (kind_q == PASS_ROW) & (pass_q != 10'd0);
  assign plan_lp_write = plan_lp & ~unit_ratio;
  assign plan_hr_delay = {2'b01, pass_q[0]};
  assign plan_o_delay  = 3'd5 + {2'b00, plan_v[0]};

  always_comb begin
    plan_drain = 3'd0;
    if (plan_input) begin
      plan_drain = plan_hr_delay;
    end
    if (plan_lp_write) begin
      plan_drain = 3'd5;
    end
    if (plan_o) begin
      plan_drain = plan_o_delay;
    end
  end

  // ----------------------------------------------------------------
  // Pass descriptor
  // ----------------------------------------------------------------

  logic       input_q;
  logic       hr_mid_q;
  logic       hr_old_q;
  logic       lp_q;
  logic       lp_write_q;
  logic       o_q;
  logic       virtual_q;
  logic [3:0] fy_q;
  logic       g_q;
  logic       o_old_q;
  logic       hr_top_q;
  logic       hr_bottom_q;
  logic       g_top_q;
  logic       g_flush_q;
  logic       acc_row_q;
  logic [8:0] g_row_q;
  logic       hr_odd_q;
  logic       o_odd_q;
  logic       dual_q;
  logic [2:0] hr_delay_q;
  logic [2:0] o_delay_q;
  logic [8:0] last_slot_q;

  always_ff @(posedge clk) begin
    if ((state_q == SEQ_PLAN) && plan_run) begin
      input_q     <= plan_input;
      hr_mid_q    <= plan_lp;
      hr_old_q    <= plan_lp & (pass_q != 10'd1);
      lp_q        <= plan_lp;
      lp_write_q  <= plan_lp_write;
      o_q         <= plan_o;
      virtual_q   <= (kind_q == PASS_BELOW);
      fy_q        <= fraction;
      g_q         <= plan_g;
      o_old_q     <= plan_g & (plan_v > 10'd1);
      hr_top_q    <= (pass_q == 10'd1);
      hr_bottom_q <= (pass_q == in_height);
      g_top_q     <= (plan_v == 10'd1);
      g_flush_q   <= (kind_q == PASS_GRADIENT);
      acc_row_q   <= plan_g & (plan_g_row < cell_row_limit);
      g_row_q     <= plan_g_row[8:0];
      hr_odd_q    <= pass_q[0];
      o_odd_q     <= plan_v[0];
      dual_q      <= plan_o | plan_g;
      hr_delay_q  <= plan_hr_delay;
      o_delay_q   <= plan_o_delay;
      last_slot_q <= row_words + {6'b0, plan_drain} - 9'd1;
    end
  end

  // ----------------------------------------------------------------
  // Slot issue
  // ----------------------------------------------------------------

  // A slot handles word `slot` of the pass: its reads in the first cycle
  // and the writes of older words in the second (a single cycle when the
  // pass makes no output row). Slots past the last word only write.
  logic       running;
  logic       real_word;
  logic       need_word;
  logic       need_credit;
  logic [8:0] hr_word;
  logic [8:0] lp_word;
  logic [8:0] o_word;
  logic       hr_due;
  logic       lp_due;
  logic       o_due;
  logic       issue;
  logic       slot_end;
  logic       pass_end;

  assign running     = (state_q == SEQ_RUN);
  assign real_word   = (slot_q < row_words);
  assign need_word   = real_word & input_q;
  assign need_credit = real_word & acc_row_q & (slot_q < cell_columns);

  assign hr_word = slot_q - {6'b0, hr_delay_q};
  assign lp_word = slot_q - 9'd5;
  assign o_word  = slot_q - {6'b0, o_delay_q};
  assign hr_due  = input_q & (slot_q >= {6'b0, hr_delay_q}) & (hr_word < row_words);
  assign lp_due  = lp_write_q & (slot_q >= 9'd5) & (lp_word < row_words);
  assign o_due   = o_q & (slot_q >= {6'b0, o_delay_q}) & (o_word < row_words);

  assign issue = running & ~phase_q &
                 (~need_word | word_valid) &
                 (~need_credit | acc_credit) &
                 (~lp_due | lp_ready) &
                 (~o_due | o_ready);

  assign slot_end = dual_q ? phase_q : issue;
  assign pass_end = slot_end & (slot_q == last_slot_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      slot_q  <= '0;
    end else if (level_start) begin
      phase_q <= 1'b0;
      slot_q  <= '0;
    end else begin
      phase_q <= issue & dual_q;
      if (pass_end) begin
        slot_q <= '0;
      end else if (slot_end) begin
        slot_q <= slot_q + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Pass order
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      kind_q  <= PASS_ROW;
      pass_q  <= '0;
      orow_q  <= '0;
      sy_q    <= '0;
    end else if (level_start) begin
      state_q <= SEQ_IDLE;
      kind_q  <= PASS_ROW;
      pass_q  <= '0;
      orow_q  <= '0;
      sy_q    <= '0;
    end else begin
      case (state_q)
        SEQ_IDLE: begin
          if (setup_done) begin
            state_q <= SEQ_PLAN;
          end
        end
        SEQ_PLAN: begin
          if (plan_run) begin
            state_q <= SEQ_RUN;
          end else if (kind_q == PASS_BELOW) begin
            kind_q <= PASS_GRADIENT;
          end else begin
            state_q <= SEQ_DONE;
          end
        end
        SEQ_RUN: begin
          if (pass_end) begin
            state_q <= SEQ_PLAN;
            if (o_q) begin
              orow_q <= orow_q + 10'd1;
              sy_q   <= sy_q + {9'b0, level_ratio};
            end
            if (kind_q == PASS_GRADIENT) begin
              state_q <= SEQ_DONE;
            end else if (kind_q == PASS_BELOW) begin
              kind_q <= PASS_GRADIENT;
            end else if (pass_q == in_height) begin
              kind_q <= PASS_BELOW;
            end else begin
              pass_q <= pass_q + 10'd1;
            end
          end
        end
        default: begin
          state_q <= SEQ_DONE;
        end
      endcase
    end
  end

  assign passes_done = (state_q == SEQ_DONE);

  // ----------------------------------------------------------------
  // Line store accesses and slot tag
  // ----------------------------------------------------------------

  assign read_cycle  = issue;
  assign write_cycle = slot_end;
  assign slot        = slot_q;
  assign hr_odd      = hr_odd_q;
  assign o_odd       = o_odd_q;
  assign read_hr_old = real_word & hr_old_q;
  assign read_hr_mid = real_word & hr_mid_q;
  assign read_o_old  = real_word & o_old_q;
  assign read_o_mid  = real_word & g_q;
  assign read_lp     = real_word & o_q & (fy_q != 4'd0);
  assign write_hr    = hr_due;
  assign write_lp    = lp_due;
  assign write_o     = o_due;

  assign word_take = slot_end & need_word;
  assign acc_take  = issue & need_credit;

  assign tag_valid     = issue & real_word & (lp_q | o_q | g_q);
  assign tag_hr_top    = hr_top_q;
  assign tag_hr_bottom = hr_bottom_q;
  assign tag_lp_write  = lp_write_q;
  assign tag_o_valid   = o_q;
  assign tag_virtual   = virtual_q;
  assign tag_fy        = fy_q;
  assign tag_g_valid   = g_q;
  assign tag_g_top     = g_top_q;
  assign tag_g_flush   = g_flush_q;
  assign tag_first     = (slot_q == 9'd0);
  assign tag_last      = (slot_q == row_words - 9'd1);
  assign tag_acc       = need_credit;
  assign tag_row_end   = (slot_q == cell_columns - 9'd1);
  assign tag_cx        = slot_q[7:0];
  assign tag_cy        = g_row_q[8:2];
  assign tag_phase     = g_row_q[1:0];

endmodule
