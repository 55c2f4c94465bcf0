// ------------------------------------------------------------------
// fulmar_core_control.sv : set capture, level sequencing, weight bridge
// ------------------------------------------------------------------

module fulmar_core_control
  import fulmar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       control_released,

  input  logic                       set_armed,
  input  logic                       pixels_offered,
  input  logic [10:0]                set_in_width,
  input  logic [9:0]                 set_in_height,
  input  logic [3:0]                 set_num_levels,
  input  logic [MAX_LEVELS*16-1:0]   set_level_ratio,
  input  logic [63:0]                set_early_threshold,
  input  logic [2:0]                 set_late_stages,
  input  logic [31:0]                set_late_groups,
  input  logic [LATE_STAGES*32-1:0]  set_late_threshold,

  input  logic                       weight_request_toggle,
  input  logic                       weight_access_write,
  input  logic [9:0]                 weight_access_entry,
  input  logic [31:0]                weight_access_wdata,
  input  logic [3:0]                 weight_access_strobe,
  output logic                       weight_ack_toggle,
  output logic [31:0]                weight_read_data,

  output logic                       set_taken_toggle,
  output logic                       frame_done_toggle,
  output logic                       core_busy,
  output logic                       start_error_flag,
  output logic                       framing_error_flag,
  output logic [31:0]                result_detections,
  output logic [7:0]                 result_window_interval,
  output logic [7:0]                 result_decision_latency,

  output logic                       level_start,
  output logic [2:0]                 level,
  output logic [10:0]                in_width,
  output logic [9:0]                 in_height,
  output logic [15:0]                level_ratio,
  output logic [63:0]                early_threshold,
  output logic [2:0]                 late_stages,
  output logic [31:0]                late_groups,
  output logic [LATE_STAGES*32-1:0]  late_threshold,
  input  logic                       front_level_end,
  input  logic                       front_start_error,
  input  logic                       front_framing_error,
  input  logic                       level_done,
  output logic                       frame_end,
  output logic [15:0]                frame_count,
  input  logic                       frame_end_accepted,
  input  logic [31:0]                frame_detections,
  input  logic [7:0]                 window_interval,
  input  logic [7:0]                 decision_latency,
  output logic                       weight_request,
  output logic                       weight_write,
  output logic [9:0]                 weight_entry,
  output logic [31:0]                weight_wdata,
  output logic [3:0]                 weight_strobe,
  input  logic                       weight_ack,
  input  logic [31:0]                weight_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD_FIRST,
    STATE_HOLD_SECOND,
    STATE_LEVEL,
    STATE_FRAME_END,
    STATE_WEIGHT
  } state_t;

  state_t                        state;
  state_t                        state_next;

  logic [3:0]                    num_levels;
  logic [MAX_LEVELS-1:0][15:0]   ratio_copy;
  logic [MAX_LEVELS-1:0][15:0]   set_ratio;

  logic                          set_consumed;
  logic                          frame_owned;
  logic                          weight_owned;
  logic                          request_seen;
  logic                          done_seen;
  logic                          end_seen;
  logic                          start_error_pulse;
  logic                          framing_error_pulse;

  assign set_ratio = set_level_ratio;

  // ----------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------

  logic       armed;
  logic       weight_pending;
  logic       capture;
  logic       weight_start;
  logic       discard;
  logic       confirm;
  logic       level_complete;
  logic       last_level;
  logic       next_level;
  logic       close_frame;
  logic       frame_finish;
  logic       weight_finish;
  logic [2:0] level_next;

  // Every input from the control domain is qualified by its reset state
  assign armed          = control_released & set_armed;
  assign weight_pending = control_released & (weight_request_toggle ^ request_seen);

  // Weight accesses go ahead of a capture. The set is taken only once
  // the first beat of the frame is offered, so until then a control
  // reset still drops an armed set.
  assign weight_start   = (state == STATE_IDLE) & weight_pending;
  assign capture        = (state == STATE_IDLE) & ~weight_pending & armed & ~set_consumed &
                          pixels_offered;
  assign discard        = ((state == STATE_HOLD_FIRST) | (state == STATE_HOLD_SECOND)) &
                          ~control_released;
  assign confirm        = (state == STATE_HOLD_SECOND) & control_released;

  assign level_complete = (state == STATE_LEVEL) & (level_done | done_seen) &
                          (front_level_end | end_seen);
  assign last_level     = {1'b0, level} == num_levels - 4'd1;
  assign next_level     = level_complete & ~last_level;
  assign close_frame    = level_complete & last_level;
  assign frame_finish   = (state == STATE_FRAME_END) & frame_end_accepted;
  assign weight_finish  = (state == STATE_WEIGHT) & weight_ack;
  assign level_next     = confirm ? 3'd0 : level + 3'd1;

  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (weight_start) begin
          state_next = STATE_WEIGHT;
        end else if (capture) begin
          state_next = STATE_HOLD_FIRST;
        end
      end
      STATE_HOLD_FIRST: begin
        state_next = discard ? STATE_IDLE : STATE_HOLD_SECOND;
      end
      STATE_HOLD_SECOND: begin
        state_next = discard ? STATE_IDLE : STATE_LEVEL;
      end
      STATE_LEVEL: begin
        if (close_frame) begin
          state_next = STATE_FRAME_END;
        end
      end
      STATE_FRAME_END: begin
        if (frame_finish) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_WEIGHT: begin
        if (weight_finish) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      set_consumed <= 1'b0;
      core_busy    <= 1'b0;
      level_start  <= 1'b0;
      level        <= '0;
      level_ratio  <= '0;
      done_seen    <= 1'b0;
      end_seen     <= 1'b0;
      frame_end    <= 1'b0;
      frame_count  <= '0;
    end else begin
      state        <= state_next;
      set_consumed <= confirm | (set_consumed & armed);
      core_busy    <= confirm | (core_busy & ~frame_finish);
      level_start  <= confirm | next_level;
      done_seen    <= (state == STATE_LEVEL) & ~level_complete & (done_seen | level_done);
      end_seen     <= (state == STATE_LEVEL) & ~level_complete & (end_seen | front_level_end);
      frame_end    <= close_frame;
      if (confirm | next_level) begin
        level       <= level_next;
        level_ratio <= ratio_copy[level_next];
      end
      if (close_frame) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Set copy
  // ----------------------------------------------------------------

  // The copy is loaded at capture and used only after two cycles in
  // which the control domain stayed out of reset, so a control reset
  // that races the capture never opens a level on a mixed set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_width        <= '0;
      in_height       <= '0;
      num_levels      <= '0;
      ratio_copy      <= '0;
      early_threshold <= '0;
      late_stages     <= '0;
      late_groups     <= '0;
      late_threshold  <= '0;
    end else if (capture) begin
      in_width        <= set_in_width;
      in_height       <= set_in_height;
      num_levels      <= set_num_levels;
      ratio_copy      <= set_ratio;
      early_threshold <= set_early_threshold;
      late_stages     <= set_late_stages;
      late_groups     <= set_late_groups;
      late_threshold  <= set_late_threshold;
    end
  end

  // ----------------------------------------------------------------
  // Weight access
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen     <= 1'b0;
      weight_request   <= 1'b0;
      weight_write     <= 1'b0;
      weight_entry     <= '0;
      weight_wdata     <= '0;
      weight_strobe    <= '0;
      weight_read_data <= '0;
    end else begin
      request_seen   <= control_released & (weight_start ? weight_request_toggle : request_seen);
      weight_request <= weight_start;
      if (weight_start) begin
        weight_write  <= weight_access_write;
        weight_entry  <= weight_access_entry;
        weight_wdata  <= weight_access_wdata;
        weight_strobe <= weight_access_strobe;
      end
      if (weight_finish) begin
        weight_read_data <= weight_rdata;
      end
    end
  end

  // ----------------------------------------------------------------
  // Events to the control domain
  // ----------------------------------------------------------------

  // A frame or weight access that saw a control reset is not reported,
  // and every toggle returns to zero while the control domain is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_owned       <= 1'b0;
      weight_owned      <= 1'b0;
      set_taken_toggle  <= 1'b0;
      frame_done_toggle <= 1'b0;
      weight_ack_toggle <= 1'b0;
    end else begin
      frame_owned       <= control_released & (confirm | frame_owned);
      weight_owned      <= control_released & (weight_start | weight_owned);
      set_taken_toggle  <= control_released & (set_taken_toggle ^ confirm);
      frame_done_toggle <= control_released & (frame_done_toggle ^ (frame_finish & frame_owned));
      weight_ack_toggle <= control_released & (weight_ack_toggle ^ (weight_finish & weight_owned));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_detections       <= '0;
      result_window_interval  <= '0;
      result_decision_latency <= '0;
    end else if (frame_finish) begin
      result_detections       <= frame_detections;
      result_window_interval  <= window_interval;
      result_decision_latency <= decision_latency;
    end
  end

  // Error pulses are stretched to two cycles so that a clk_cfg edge sees them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_error_pulse   <= 1'b0;
      framing_error_pulse <= 1'b0;
      start_error_flag    <= 1'b0;
      framing_error_flag  <= 1'b0;
    end else begin
      start_error_pulse   <= front_start_error;
      framing_error_pulse <= front_framing_error;
      start_error_flag    <= front_start_error | start_error_pulse;
      framing_error_flag  <= front_framing_error | framing_error_pulse;
    end
  end

endmodule
