// ------------------------------------------------------------------
// fulmar_feature_path.sv : pixel input, scaler, line store, gradient
// ------------------------------------------------------------------

module fulmar_feature_path
  import fulmar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [63:0]                  pix_tdata,
  input  logic                         pix_tvalid,
  output logic                         pix_tready,
  input  logic                         pix_tlast,
  input  logic                         pix_tuser,

  input  logic                         level_start,
  input  logic [10:0]                  in_width,
  input  logic [9:0]                   in_height,
  input  logic [15:0]                  level_ratio,

  output logic                         acc_valid,
  input  logic                         acc_ready,
  output logic [7:0]                   acc_x,
  output logic [6:0]                   acc_y,
  output logic [1:0]                   acc_phase,
  output logic                         acc_row_end,
  output logic [CHANNELS*ACC_BITS-1:0] acc_sum,

  output logic                         front_level_end,
  output logic                         front_start_error,
  output logic                         front_framing_error
);

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------

  logic path_enable;
  logic path_clk;

  fulmar_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (path_enable),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  // ----------------------------------------------------------------
  // Pixel input and level framing
  // ----------------------------------------------------------------

  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_valid;
  logic        beat_ready;
  logic        setup_done;
  logic        level_drained;
  logic        level_begin;

  fulmar_pixel_input u_pixel_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pix_tdata           (pix_tdata),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .pix_tlast           (pix_tlast),
    .pix_tuser           (pix_tuser),
    .level_start         (level_start),
    .in_width            (in_width),
    .in_height           (in_height),
    .setup_done          (setup_done),
    .level_drained       (level_drained),
    .beat_data           (beat_data),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .level_begin         (level_begin),
    .path_enable         (path_enable),
    .front_level_end     (front_level_end),
    .front_start_error   (front_start_error),
    .front_framing_error (front_framing_error)
  );

  // ----------------------------------------------------------------
  // Level geometry
  // ----------------------------------------------------------------

  logic        unit_ratio;
  logic [10:0] out_width;
  logic [9:0]  out_height;
  logic [8:0]  row_words;
  logic [8:0]  cell_columns;
  logic [9:0]  cell_row_limit;

  fulmar_level_geometry u_geometry (
    .clk            (path_clk),
    .rst_n          (rst_n),
    .level_start    (level_begin),
    .in_width       (in_width),
    .in_height      (in_height),
    .level_ratio    (level_ratio),
    .setup_done     (setup_done),
    .unit_ratio     (unit_ratio),
    .out_width      (out_width),
    .out_height     (out_height),
    .row_words      (row_words),
    .cell_columns   (cell_columns),
    .cell_row_limit (cell_row_limit)
  );

  // ----------------------------------------------------------------
  // Horizontal scaler
  // ----------------------------------------------------------------

  logic [31:0] word_data;
  logic        word_valid;
  logic        word_take;
  logic        horizontal_idle;

  fulmar_scaler_horizontal u_scaler_horizontal (
    .clk         (path_clk),
    .rst_n       (rst_n),
    .level_start (level_begin),
    .level_ratio (level_ratio),
    .out_width   (out_width),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_ready  (word_take),
    .idle        (horizontal_idle)
  );

  // ----------------------------------------------------------------
  // Pass sequencer
  // ----------------------------------------------------------------

  logic        lp_ready;
  logic        o_ready;
  logic        acc_credit;
  logic        acc_take;
  logic        read_cycle;
  logic        write_cycle;
  logic [8:0]  slot;
  logic        hr_odd;
  logic        o_odd;
  logic        read_hr_old;
  logic        read_hr_mid;
  logic        read_o_old;
  logic        read_o_mid;
  logic        read_lp;
  logic        write_hr;
  logic        write_lp;
  logic        write_o;
  logic        tag_valid;
  logic        tag_hr_top;
  logic        tag_hr_bottom;
  logic        tag_lp_write;
  logic        tag_o_valid;
  logic        tag_virtual;
  logic [3:0]  tag_fy;
  logic        tag_g_valid;
  logic        tag_g_top;
  logic        tag_g_flush;
  logic        tag_first;
  logic        tag_last;
  logic        tag_acc;
  logic        tag_row_end;
  logic [7:0]  tag_cx;
  logic [6:0]  tag_cy;
  logic [1:0]  tag_phase;
  logic        passes_done;

  fulmar_pass_sequencer u_sequencer (
    .clk            (path_clk),
    .rst_n          (rst_n),
    .level_start    (level_begin),
    .setup_done     (setup_done),
    .in_height      (in_height),
    .level_ratio    (level_ratio),
    .unit_ratio     (unit_ratio),
    .out_height     (out_height),
    .row_words      (row_words),
    .cell_columns   (cell_columns),
    .cell_row_limit (cell_row_limit),
    .word_valid     (word_valid),
    .word_take      (word_take),
    .lp_ready       (lp_ready),
    .o_ready        (o_ready),
    .acc_credit     (acc_credit),
    .acc_take       (acc_take),
    .read_cycle     (read_cycle),
    .write_cycle    (write_cycle),
    .slot           (slot),
    .hr_odd         (hr_odd),
    .o_odd          (o_odd),
    .read_hr_old    (read_hr_old),
    .read_hr_mid    (read_hr_mid),
    .read_o_old     (read_o_old),
    .read_o_mid     (read_o_mid),
    .read_lp        (read_lp),
    .write_hr       (write_hr),
    .write_lp       (write_lp),
    .write_o        (write_o),
    .tag_valid      (tag_valid),
    .tag_hr_top     (tag_hr_top),
    .tag_hr_bottom  (tag_hr_bottom),
    .tag_lp_write   (tag_lp_write),
    .tag_o_valid    (tag_o_valid),
    .tag_virtual    (tag_virtual),
    .tag_fy         (tag_fy),
    .tag_g_valid    (tag_g_valid),
    .tag_g_top      (tag_g_top),
    .tag_g_flush    (tag_g_flush),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_acc        (tag_acc),
    .tag_row_end    (tag_row_end),
    .tag_cx         (tag_cx),
    .tag_cy         (tag_cy),
    .tag_phase      (tag_phase),
    .passes_done    (passes_done)
  );

  // ----------------------------------------------------------------
  // Line store
  // ----------------------------------------------------------------

  logic        lp_push;
  logic [31:0] lp_word;
  logic        o_push;
  logic [31:0] o_word;
  logic [31:0] hr_old_data;
  logic [31:0] hr_mid_data;
  logic [31:0] o_old_data;
  logic [31:0] o_mid_data;
  logic [31:0] lp_stored_data;

  fulmar_line_store u_line_store (
    .clk            (clk),
    .logic_clk      (path_clk),
    .rst_n          (rst_n),
    .unit_ratio     (unit_ratio),
    .read_cycle     (read_cycle),
    .write_cycle    (write_cycle),
    .slot           (slot),
    .hr_odd         (hr_odd),
    .o_odd          (o_odd),
    .read_hr_old    (read_hr_old),
    .read_hr_mid    (read_hr_mid),
    .read_o_old     (read_o_old),
    .read_o_mid     (read_o_mid),
    .read_lp        (read_lp),
    .write_hr       (write_hr),
    .write_lp       (write_lp),
    .write_o        (write_o),
    .word_take      (word_take),
    .word_data      (word_data),
    .lp_push        (lp_push),
    .lp_word        (lp_word),
    .o_push         (o_push),
    .o_word         (o_word),
    .lp_ready       (lp_ready),
    .o_ready        (o_ready),
    .hr_old_data    (hr_old_data),
    .hr_mid_data    (hr_mid_data),
    .o_old_data     (o_old_data),
    .o_mid_data     (o_mid_data),
    .lp_stored_data (lp_stored_data)
  );

  // ----------------------------------------------------------------
  // Vertical scaler
  // ----------------------------------------------------------------

  logic        grad_valid;
  logic [31:0] grad_old;
  logic [31:0] grad_mid;
  logic [31:0] grad_new;
  logic        grad_first;
  logic        grad_last;
  logic        grad_acc;
  logic        grad_row_end;
  logic [7:0]  grad_cx;
  logic [6:0]  grad_cy;
  logic [1:0]  grad_phase;
  logic        vertical_busy;

  fulmar_scaler_vertical u_scaler_vertical (
    .clk            (path_clk),
    .rst_n          (rst_n),
    .tag_valid      (tag_valid),
    .tag_hr_top     (tag_hr_top),
    .tag_hr_bottom  (tag_hr_bottom),
    .tag_lp_write   (tag_lp_write),
    .tag_o_valid    (tag_o_valid),
    .tag_virtual    (tag_virtual),
    .tag_fy         (tag_fy),
    .tag_g_valid    (tag_g_valid),
    .tag_g_top      (tag_g_top),
    .tag_g_flush    (tag_g_flush),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_acc        (tag_acc),
    .tag_row_end    (tag_row_end),
    .tag_cx         (tag_cx),
    .tag_cy         (tag_cy),
    .tag_phase      (tag_phase),
    .tag_word       (word_data),
    .hr_old_data    (hr_old_data),
    .hr_mid_data    (hr_mid_data),
    .o_old_data     (o_old_data),
    .o_mid_data     (o_mid_data),
    .lp_stored_data (lp_stored_data),
    .lp_push        (lp_push),
    .lp_word        (lp_word),
    .o_push         (o_push),
    .o_word         (o_word),
    .grad_valid     (grad_valid),
    .grad_old       (grad_old),
    .grad_mid       (grad_mid),
    .grad_new       (grad_new),
    .grad_first     (grad_first),
    .grad_last      (grad_last),
    .grad_acc       (grad_acc),
    .grad_row_end   (grad_row_end),
    .grad_cx        (grad_cx),
    .grad_cy        (grad_cy),
    .grad_phase     (grad_phase),
    .busy           (vertical_busy)
  );

  // ----------------------------------------------------------------
  // Gradient and channel sums
  // ----------------------------------------------------------------

  logic        sum_valid;
  logic [39:0] sum_magnitude;
  logic [11:0] sum_bin;
  logic [31:0] sum_luma;
  logic        sum_row_end;
  logic [7:0]  sum_cx;
  logic [6:0]  sum_cy;
  logic [1:0]  sum_phase;
  logic        gradient_busy;
  logic        credits_full;

  fulmar_gradient u_gradient (
    .clk           (path_clk),
    .rst_n         (rst_n),
    .in_valid      (grad_valid),
    .in_old        (grad_old),
    .in_mid        (grad_mid),
    .in_new        (grad_new),
    .in_first      (grad_first),
    .in_last       (grad_last),
    .in_acc        (grad_acc),
    .in_row_end    (grad_row_end),
    .in_cx         (grad_cx),
    .in_cy         (grad_cy),
    .in_phase      (grad_phase),
    .out_valid     (sum_valid),
    .out_magnitude (sum_magnitude),
    .out_bin       (sum_bin),
    .out_luma      (sum_luma),
    .out_row_end   (sum_row_end),
    .out_cx        (sum_cx),
    .out_cy        (sum_cy),
    .out_phase     (sum_phase),
    .busy          (gradient_busy)
  );

  fulmar_channel_sums u_channel_sums (
    .clk              (path_clk),
    .rst_n            (rst_n),
    .in_valid         (sum_valid),
    .in_magnitude     (sum_magnitude),
    .in_bin           (sum_bin),
    .in_luma          (sum_luma),
    .in_row_end       (sum_row_end),
    .in_cx            (sum_cx),
    .in_cy            (sum_cy),
    .in_phase         (sum_phase),
    .credit_take      (acc_take),
    .credit_available (acc_credit),
    .credits_full     (credits_full),
    .acc_valid        (acc_valid),
    .acc_ready        (acc_ready),
    .acc_x            (acc_x),
    .acc_y            (acc_y),
    .acc_phase        (acc_phase),
    .acc_row_end      (acc_row_end),
    .acc_sum          (acc_sum)
  );

  // ----------------------------------------------------------------
  // Level end
  // ----------------------------------------------------------------

  assign level_drained = passes_done & horizontal_idle & ~vertical_busy & ~gradient_busy & credits_full;

endmodule
