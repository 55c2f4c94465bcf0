// ------------------------------------------------------------------
// fulmar_cascade_control.sv : window sequencing and cascade control
// ------------------------------------------------------------------

module fulmar_cascade_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  late_stages,
  input  logic [31:0] late_groups,

  input  logic        win_next_ready,
  output logic        win_step,
  output logic        win_reload,
  input  logic        win_start,
  input  logic        win_band_last,

  output logic        read_valid,
  output logic [7:0]  read_word,

  output logic        early_accumulate,
  output logic        early_first,
  output logic [1:0]  early_next_stage,
  input  logic        early_pass,

  output logic        mac_enable,
  output logic        mac_accumulate,
  output logic        mac_restart,
  output logic        mac_use,
  output logic        score_load,
  output logic        score_compare,
  output logic [1:0]  score_stage,
  input  logic        score_pass,

  input  logic        detection_space,
  output logic        detection_write,

  output logic        window_enter,
  output logic        pair_valid,
  output logic        decision,
  output logic        decision_current
);

  // Window in the array
  typedef enum logic [2:0] {
    S_IDLE,
    S_EARLY,
    S_LATE,
    S_WRITE,
    S_DONE,
    S_RELOAD
  } state_t;

  typedef enum logic [1:0] {
    STEP_EARLY,
    STEP_BAND_END,
    STEP_REPRESENT
  } step_t;

  state_t      state_q;
  state_t      state_d;
  logic [4:0]  cycle_q;
  logic        rejected_q;
  logic        band_last_q;
  logic        prev_pending_q;
  logic [1:0]  phase_q;
  logic        step_q;
  step_t       step_kind_q;
  logic        reload_q;
  logic        tag_q;
  logic        pair_ok_q;

  logic        early_state;
  logic        rejected;
  logic        loop_run;
  logic        step_next;
  step_t       step_kind_next;
  logic        reload_now;

  // Late sequencer
  logic        late_issue_q;
  logic [7:0]  late_word_q;
  logic [1:0]  late_stage_q;
  logic [7:0]  late_left_q;
  logic        late_first_q;
  logic        late_enter;
  logic        late_kill;
  logic        late_fail;
  logic        late_final_pass;
  logic [1:0]  final_stage;
  logic        late_none;

  assign early_state = (state_q == S_EARLY);
  assign final_stage = late_stages[1:0] - 2'd1;
  assign late_none   = (late_stages == 3'd0);

  // ----------------------------------------------------------------
  // Early stump tokens
  // ----------------------------------------------------------------

  // Window cycle k runs the stumps of word k in the select cycle, sums
  // the leaves in k+1 and, after the fourth stump word of a stage, has
  // the decision in k+2. Stage 3 of a window decides in its cycle 17.
  logic        stump_valid;
  logic        e1_valid_q;
  logic [3:0]  e1_cycle_q;
  logic        e1_tag_q;
  logic        e2_valid_q;
  logic [1:0]  e2_stage_q;
  logic        e2_tag_q;

  assign stump_valid = early_state & ~cycle_q[4] & ~rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
      e1_cycle_q <= '0;
      e1_tag_q   <= 1'b0;
      e2_valid_q <= 1'b0;
      e2_stage_q <= '0;
      e2_tag_q   <= 1'b0;
    end else begin
      e1_valid_q <= stump_valid;
      e1_cycle_q <= cycle_q[3:0];
      e1_tag_q   <= tag_q;
      e2_valid_q <= e1_valid_q & (e1_cycle_q[1:0] == 2'd3);
      e2_stage_q <= e1_cycle_q[3:2];
      e2_tag_q   <= e1_tag_q;
    end
  end

  assign early_accumulate = e1_valid_q;
  assign early_first      = (e1_cycle_q[1:0] == 2'd0);
  assign early_next_stage = cycle_q[3:2];

  // ----------------------------------------------------------------
  // Early decisions
  // ----------------------------------------------------------------

  // A stage 3 decision belongs to the window before the array window
  // when that one has been stepped past, or is being stepped past now.
  logic last_stage;
  logic previous_decision;
  logic current_decision;
  logic current_pass;
  logic current_fail;

  assign last_stage        = (e2_stage_q == 2'd3);
  assign previous_decision = e2_valid_q & last_stage & (prev_pending_q | (step_q & early_state));
  assign current_decision  = e2_valid_q & early_state & ~previous_decision;
  assign current_pass      = current_decision & early_pass & last_stage;
  assign current_fail      = current_decision & ~early_pass;
  assign reload_now        = previous_decision & early_pass;
  assign rejected          = rejected_q | current_fail;

  assign decision         = e2_valid_q & last_stage;
  assign decision_current = (e2_tag_q == tag_q);

  // ----------------------------------------------------------------
  // Prefetch loop
  // ----------------------------------------------------------------

  // Words 0, 1 and 2 are read in turn while a step to an early window
  // is due. A step is taken only in the cycle that reads word 2, so
  // word 0 reaches the register in the new window's win_start cycle.
  logic loop_after;

  assign loop_after = (early_state & (cycle_q >= 5'd13 | rejected))
                    | ((state_q == S_LATE) & ~late_issue_q)
                    | (state_q == S_WRITE)
                    | (state_q == S_DONE);
  assign loop_run   = ((state_q == S_IDLE) & win_next_ready)
                    | (~band_last_q & loop_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (!loop_run || phase_q == 2'd2) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Steps and reload
  // ----------------------------------------------------------------

  logic early_ready;
  logic step_early;
  logic step_band_end;
  logic step_represent;
  logic wait_event;

  assign early_ready = early_state & ~band_last_q & (cycle_q >= 5'd14 | rejected)
                     & ~prev_pending_q & ~current_pass & ~reload_now;

  assign step_early = loop_run & (phase_q == 2'd1) & win_next_ready & ~step_q
                    & ((state_q == S_IDLE) | early_ready | ((state_q == S_DONE) & ~band_last_q));

  // The last window of a band leaves without win_next_ready, and only
  // once it and the window before it are decided and written.
  assign step_band_end = ~step_q & band_last_q & ~prev_pending_q
                       & ((early_state & rejected) | (state_q == S_DONE));

  assign step_represent = (state_q == S_RELOAD) & ~reload_q & win_next_ready & ~step_q;

  assign step_next = step_early | step_band_end | step_represent;

  always_comb begin
    if (step_represent) begin
      step_kind_next = STEP_REPRESENT;
    end else if (step_band_end) begin
      step_kind_next = STEP_BAND_END;
    end else begin
      step_kind_next = STEP_EARLY;
    end
  end

  assign wait_event = loop_run & (phase_q == 2'd1) & ~win_next_ready & ~step_q & early_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q      <= 1'b0;
      step_kind_q <= STEP_EARLY;
      reload_q    <= 1'b0;
    end else begin
      step_q      <= step_next;
      step_kind_q <= step_kind_next;
      reload_q    <= reload_now;
    end
  end

  assign win_step   = step_q;
  assign win_reload = reload_q;

  // ----------------------------------------------------------------
  // Window state
  // ----------------------------------------------------------------

  always_comb begin
    state_d = state_q;
    if (reload_now) begin
      state_d = S_RELOAD;
    end else if (step_q) begin
      case (step_kind_q)
        STEP_EARLY:    state_d = S_EARLY;
        STEP_BAND_END: state_d = S_IDLE;
        default:       state_d = S_LATE;
      endcase
    end else begin
      case (state_q)
        S_EARLY: begin
          if (current_pass) begin
            state_d = S_LATE;
          end
        end
        S_LATE: begin
          if (late_fail) begin
            state_d = S_DONE;
          end else if (late_final_pass) begin
            state_d = S_WRITE;
          end
        end
        S_WRITE: begin
          if (detection_space) begin
            state_d = S_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q    <= '0;
      rejected_q <= 1'b0;
    end else if (step_q) begin
      cycle_q    <= '0;
      rejected_q <= 1'b0;
    end else begin
      if (!cycle_q[4]) begin
        cycle_q <= cycle_q + 5'd1;
      end
      rejected_q <= rejected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_last_q <= 1'b0;
    end else if (win_start) begin
      band_last_q <= win_band_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_pending_q <= 1'b0;
    end else if (previous_decision) begin
      prev_pending_q <= 1'b0;
    end else if (step_q && early_state && !rejected) begin
      prev_pending_q <= 1'b1;
    end
  end

  assign detection_write = (state_q == S_WRITE) & detection_space;

  // ----------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------

  logic early_read;
  logic late_read;

  assign early_read = early_state & (cycle_q <= 5'd12) & ~rejected;
  assign late_read  = (state_q == S_LATE) & late_issue_q & (late_left_q != 8'd0);
  assign read_valid = early_read | loop_run | late_read;

  always_comb begin
    if (loop_run) begin
      read_word = {6'd0, phase_q};
    end else if (late_read) begin
      read_word = late_word_q;
    end else begin
      read_word = {3'd0, cycle_q} + 8'd3;
    end
  end

  // ----------------------------------------------------------------
  // Late sequencer
  // ----------------------------------------------------------------

  // One token a cycle: a group of four pairs, or the end marker of a
  // stage without groups, which reads nothing and scores 0.
  logic       issue;
  logic       token_data;
  logic       token_end;
  logic [1:0] next_stage;

  assign late_enter = (state_d == S_LATE) & (state_q != S_LATE);
  assign issue      = (state_q == S_LATE) & late_issue_q;
  assign token_data = (late_left_q != 8'd0);
  assign token_end  = (late_left_q <= 8'd1);
  assign next_stage = late_stage_q + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_issue_q <= 1'b0;
      late_word_q  <= '0;
      late_stage_q <= '0;
      late_left_q  <= '0;
      late_first_q <= 1'b0;
    end else if (late_enter) begin
      late_issue_q <= ~late_none;
      late_word_q  <= 8'd16;
      late_stage_q <= '0;
      late_left_q  <= late_groups[7:0];
      late_first_q <= 1'b1;
    end else if (late_kill) begin
      late_issue_q <= 1'b0;
    end else if (issue) begin
      if (token_data) begin
        late_word_q <= late_word_q + 8'd1;
      end
      if (!token_end) begin
        late_left_q  <= late_left_q - 8'd1;
        late_first_q <= 1'b0;
      end else if (late_stage_q == final_stage) begin
        late_issue_q <= 1'b0;
      end else begin
        late_stage_q <= next_stage;
        late_left_q  <= late_groups[8*next_stage +: 8];
        late_first_q <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Late tokens
  // ----------------------------------------------------------------

  // t1..t3 follow the weight store latency, p forms the products, m1
  // accumulates, m2 sums the four units, m3 compares and m4 holds the
  // stage result.
  logic [3:1] t_valid_q;
  logic [3:1] t_data_q;
  logic [3:1] t_end_q;
  logic [3:1] t_first_q;
  logic [1:0] t_stage_q [1:3];
  logic       p_valid_q;
  logic       p_data_q;
  logic       p_end_q;
  logic       p_first_q;
  logic [1:0] p_stage_q;
  logic       m1_valid_q;
  logic       m1_data_q;
  logic       m1_end_q;
  logic       m1_first_q;
  logic [1:0] m1_stage_q;
  logic       m2_valid_q;
  logic [1:0] m2_stage_q;
  logic       m3_valid_q;
  logic [1:0] m3_stage_q;
  logic       m4_valid_q;
  logic [1:0] m4_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid_q  <= '0;
      p_valid_q  <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      m3_valid_q <= 1'b0;
      m4_valid_q <= 1'b0;
    end else if (late_kill) begin
      t_valid_q  <= '0;
      p_valid_q  <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      m3_valid_q <= 1'b0;
      m4_valid_q <= 1'b0;
    end else begin
      t_valid_q  <= {t_valid_q[2:1], issue};
      p_valid_q  <= t_valid_q[3];
      m1_valid_q <= p_valid_q;
      m2_valid_q <= m1_valid_q & m1_end_q;
      m3_valid_q <= m2_valid_q;
      m4_valid_q <= m3_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_data_q   <= '0;
      t_end_q    <= '0;
      t_first_q  <= '0;
      t_stage_q  <= '{default: '0};
      p_data_q   <= 1'b0;
      p_end_q    <= 1'b0;
      p_first_q  <= 1'b0;
      p_stage_q  <= '0;
      m1_data_q  <= 1'b0;
      m1_end_q   <= 1'b0;
      m1_first_q <= 1'b0;
      m1_stage_q <= '0;
      m2_stage_q <= '0;
      m3_stage_q <= '0;
      m4_stage_q <= '0;
    end else begin
      t_data_q     <= {t_data_q[2:1], token_data};
      t_end_q      <= {t_end_q[2:1], token_end};
      t_first_q    <= {t_first_q[2:1], late_first_q};
      t_stage_q[1] <= late_stage_q;
      t_stage_q[2] <= t_stage_q[1];
      t_stage_q[3] <= t_stage_q[2];
      p_data_q     <= t_data_q[3];
      p_end_q      <= t_end_q[3];
      p_first_q    <= t_first_q[3];
      p_stage_q    <= t_stage_q[3];
      m1_data_q    <= p_data_q;
      m1_end_q     <= p_end_q;
      m1_first_q   <= p_first_q;
      m1_stage_q   <= p_stage_q;
      m2_stage_q   <= m1_stage_q;
      m3_stage_q   <= m2_stage_q;
      m4_stage_q   <= m3_stage_q;
    end
  end

  assign late_fail       = m4_valid_q & ~score_pass;
  assign late_final_pass = (m4_valid_q & score_pass & (m4_stage_q == final_stage)) | late_none;
  assign late_kill       = late_fail;

  assign mac_enable     = (t_valid_q[3] & t_data_q[3]) | (p_valid_q & p_data_q) | m1_valid_q;
  assign mac_accumulate = m1_valid_q;
  assign mac_restart    = m1_first_q;
  assign mac_use        = m1_data_q;
  assign score_load     = m2_valid_q;
  assign score_compare  = m3_valid_q;
  assign score_stage    = m3_stage_q;

  // ----------------------------------------------------------------
  // Measurement events
  // ----------------------------------------------------------------

  // A pair of windows counts for the window interval only when the
  // earlier one ran its early stages without an early reject, a wait,
  // a reload or late stages, and the later one followed in the band.
  assign window_enter = step_q & (step_kind_q == STEP_EARLY) & ~reload_now;
  assign pair_valid   = pair_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= 1'b0;
    end else if (window_enter) begin
      tag_q <= ~tag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ok_q <= 1'b0;
    end else if (window_enter) begin
      pair_ok_q <= 1'b1;
    end else if (reload_now || (current_fail && !last_stage) || current_pass || wait_event
                 || (step_q && step_kind_q == STEP_BAND_END)) begin
      pair_ok_q <= 1'b0;
    end
  end

endmodule
