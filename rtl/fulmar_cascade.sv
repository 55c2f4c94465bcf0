// ------------------------------------------------------------------
// fulmar_cascade.sv : weight store, cascades and detection output
// ------------------------------------------------------------------

module fulmar_cascade #(
  parameter int STUMP_UNITS = 4
) (
  input  logic                     clk,
  // The macro wrappers clear their enables synchronously with rst_n
  // verilator lint_off SYNCASYNCNET
  input  logic                     rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                     scan_en,

  input  logic [2:0]               level,
  input  logic [63:0]              early_threshold,
  input  logic [2:0]               late_stages,
  input  logic [31:0]              late_groups,
  input  logic [127:0]             late_threshold,

  input  logic                     win_next_ready,
  output logic                     win_step,
  output logic                     win_reload,
  input  logic                     win_start,
  input  logic [7:0]               win_x,
  input  logic [6:0]               win_y,
  input  logic                     win_band_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     win_level_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic [STUMP_UNITS*9-1:0] feat_index,
  input  logic [STUMP_UNITS*8-1:0] feat_value,

  input  logic                     frame_end,
  input  logic [15:0]              frame_count,
  output logic                     frame_end_accepted,
  output logic [31:0]              frame_detections,
  output logic [7:0]               window_interval,
  output logic [7:0]               decision_latency,

  input  logic                     weight_request,
  input  logic                     weight_write,
  input  logic [9:0]               weight_entry,
  input  logic [31:0]              weight_wdata,
  input  logic [3:0]               weight_strobe,
  output logic                     weight_ack,
  output logic [31:0]              weight_rdata,

  output logic [63:0]              det_tdata,
  output logic                     det_tvalid,
  input  logic                     det_tready,
  output logic                     det_tlast
);

  // Four units read the 64 stumps as 16 words of the two weight macros.
  // Any other count would need the stumps in flops, which is not built.
  if (STUMP_UNITS != 4) begin : g_unit_check
    $fatal(1, "fulmar_cascade supports STUMP_UNITS = 4 only");
  end

  localparam int UNITS    = 4;
  localparam int ACC_BITS = 26;

  // ----------------------------------------------------------------
  // Weight store
  // ----------------------------------------------------------------

  logic         read_valid;
  logic [7:0]   read_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] entries;
  // verilator lint_on UNUSEDSIGNAL

  fulmar_weight_store u_weight_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .entries        (entries),
    .weight_request (weight_request),
    .weight_write   (weight_write),
    .weight_entry   (weight_entry),
    .weight_wdata   (weight_wdata),
    .weight_strobe  (weight_strobe),
    .weight_ack     (weight_ack),
    .weight_rdata   (weight_rdata)
  );

  // ----------------------------------------------------------------
  // Early cascade
  // ----------------------------------------------------------------

  logic [UNITS*7-1:0] leaves;
  logic               early_accumulate;
  logic               early_first;
  logic [1:0]         early_next_stage;
  logic               early_pass;
  logic [11:0]        early_score;
  logic               decision;

  for (genvar p = 0; p < UNITS; p++) begin : g_stump
    fulmar_stump_unit u_stump (
      .clk        (clk),
      .entry      (entries[32*p +: 31]),
      .feat_index (feat_index[9*p +: 9]),
      .feat_value (feat_value[8*p +: 8]),
      .leaf       (leaves[7*p +: 7])
    );
  end

  fulmar_early_sum #(
    .UNITS (UNITS)
  ) u_early_sum (
    .clk             (clk),
    .leaves          (leaves),
    .accumulate      (early_accumulate),
    .first           (early_first),
    .next_stage      (early_next_stage),
    .early_threshold (early_threshold),
    .capture         (decision),
    .pass            (early_pass),
    .stage_sum       (early_score)
  );

  // ----------------------------------------------------------------
  // Late cascade
  // ----------------------------------------------------------------

  logic                      mac_enable;
  logic                      mac_clk;
  logic                      mac_accumulate;
  logic                      mac_restart;
  logic                      mac_use;
  logic [UNITS*ACC_BITS-1:0] mac_acc;
  logic                      score_load;
  logic                      score_compare;
  logic [1:0]                score_stage;
  logic                      score_pass;
  logic [31:0]               late_score;

  fulmar_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (mac_enable),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  for (genvar p = 0; p < UNITS; p++) begin : g_mac
    fulmar_mac_unit #(
      .ACC_BITS (ACC_BITS)
    ) u_mac (
      .gated_clk   (mac_clk),
      .weight      (entries[32*p+16 +: 8]),
      .feat_value  (feat_value[8*p +: 8]),
      .accumulate  (mac_accumulate),
      .restart     (mac_restart),
      .use_product (mac_use),
      .acc         (mac_acc[ACC_BITS*p +: ACC_BITS])
    );
  end

  fulmar_late_score #(
    .UNITS    (UNITS),
    .ACC_BITS (ACC_BITS)
  ) u_late_score (
    .clk            (clk),
    .acc            (mac_acc),
    .load           (score_load),
    .compare        (score_compare),
    .stage          (score_stage),
    .late_threshold (late_threshold),
    .score          (late_score),
    .pass           (score_pass)
  );

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  logic detection_space;
  logic detection_write;
  logic window_enter;
  logic pair_valid;
  logic decision_current;
  logic frame_leaving;

  fulmar_cascade_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .late_stages      (late_stages),
    .late_groups      (late_groups),
    .win_next_ready   (win_next_ready),
    .win_step         (win_step),
    .win_reload       (win_reload),
    .win_start        (win_start),
    .win_band_last    (win_band_last),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .early_accumulate (early_accumulate),
    .early_first      (early_first),
    .early_next_stage (early_next_stage),
    .early_pass       (early_pass),
    .mac_enable       (mac_enable),
    .mac_accumulate   (mac_accumulate),
    .mac_restart      (mac_restart),
    .mac_use          (mac_use),
    .score_load       (score_load),
    .score_compare    (score_compare),
    .score_stage      (score_stage),
    .score_pass       (score_pass),
    .detection_space  (detection_space),
    .detection_write  (detection_write),
    .window_enter     (window_enter),
    .pair_valid       (pair_valid),
    .decision         (decision),
    .decision_current (decision_current)
  );

  // ----------------------------------------------------------------
  // Detection output
  // ----------------------------------------------------------------

  fulmar_detection_output #(
    .DEPTH (4)
  ) u_detection_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .level              (level),
    .late_stages        (late_stages),
    .win_start          (win_start),
    .win_x              (win_x),
    .win_y              (win_y),
    .early_score        (early_score),
    .late_score         (late_score),
    .detection_write    (detection_write),
    .detection_space    (detection_space),
    .frame_end          (frame_end),
    .frame_count        (frame_count),
    .frame_leaving      (frame_leaving),
    .frame_end_accepted (frame_end_accepted),
    .frame_detections   (frame_detections),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tready         (det_tready),
    .det_tlast          (det_tlast)
  );

  // ----------------------------------------------------------------
  // Performance counters
  // ----------------------------------------------------------------

  fulmar_perf_counters u_perf_counters (
    .clk              (clk),
    .rst_n            (rst_n),
    .window_enter     (window_enter),
    .pair_valid       (pair_valid),
    .decision         (decision),
    .decision_current (decision_current),
    .frame_accepted   (frame_leaving),
    .window_interval  (window_interval),
    .decision_latency (decision_latency)
  );

endmodule
