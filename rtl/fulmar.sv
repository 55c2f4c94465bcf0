// ------------------------------------------------------------------
// fulmar.sv : object detection engine, top level
// ------------------------------------------------------------------

module fulmar
  import fulmar_pkg::*;
#(
  parameter int STUMP_UNITS = 4
) (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic        det_tlast,

  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [12:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------
  // Core-domain signals
  // ----------------------------------------------------------------

  logic         core_rst_n;

  logic         level_start;
  logic [2:0]   level;
  logic [10:0]  in_width;
  logic [9:0]   in_height;
  logic [15:0]  level_ratio;
  logic [63:0]  early_threshold;
  logic [2:0]   late_stages;
  logic [31:0]  late_groups;
  logic [127:0] late_threshold;

  logic         front_level_end;
  logic         front_start_error;
  logic         front_framing_error;
  logic         level_done;

  logic         frame_end;
  logic [15:0]  frame_count;
  logic         frame_end_accepted;
  logic [31:0]  frame_detections;
  logic [7:0]   window_interval;
  logic [7:0]   decision_latency;

  logic         weight_request;
  logic         weight_write;
  logic [9:0]   weight_entry;
  logic [31:0]  weight_wdata;
  logic [3:0]   weight_strobe;
  logic         weight_ack;
  logic [31:0]  weight_rdata;

  logic                          acc_valid;
  logic                          acc_ready;
  logic [7:0]                    acc_x;
  logic [6:0]                    acc_y;
  logic [1:0]                    acc_phase;
  logic                          acc_row_end;
  logic [CHANNELS*ACC_BITS-1:0]  acc_sum;

  logic                          win_next_ready;
  logic                          win_step;
  logic                          win_reload;
  logic                          win_start;
  logic [7:0]                    win_x;
  logic [6:0]                    win_y;
  logic                          win_band_last;
  logic                          win_level_last;
  logic [STUMP_UNITS*9-1:0]      feat_index;
  logic [STUMP_UNITS*8-1:0]      feat_value;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  fulmar_control u_control (
    .clk                 (clk),
    .clk_cfg             (clk_cfg),
    .rst_n               (rst_n),
    .rst_cfg_n           (rst_cfg_n),
    .scan_mode           (scan_mode),
    .pix_tvalid          (pix_tvalid),
    .cfg_awaddr          (cfg_awaddr),
    .cfg_awvalid         (cfg_awvalid),
    .cfg_awready         (cfg_awready),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_wvalid          (cfg_wvalid),
    .cfg_wready          (cfg_wready),
    .cfg_bresp           (cfg_bresp),
    .cfg_bvalid          (cfg_bvalid),
    .cfg_bready          (cfg_bready),
    .cfg_araddr          (cfg_araddr),
    .cfg_arvalid         (cfg_arvalid),
    .cfg_arready         (cfg_arready),
    .cfg_rdata           (cfg_rdata),
    .cfg_rresp           (cfg_rresp),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rready          (cfg_rready),
    .irq                 (irq),
    .core_rst_n          (core_rst_n),
    .level_start         (level_start),
    .level               (level),
    .in_width            (in_width),
    .in_height           (in_height),
    .level_ratio         (level_ratio),
    .early_threshold     (early_threshold),
    .late_stages         (late_stages),
    .late_groups         (late_groups),
    .late_threshold      (late_threshold),
    .front_level_end     (front_level_end),
    .front_start_error   (front_start_error),
    .front_framing_error (front_framing_error),
    .level_done          (level_done),
    .frame_end           (frame_end),
    .frame_count         (frame_count),
    .frame_end_accepted  (frame_end_accepted),
    .frame_detections    (frame_detections),
    .window_interval     (window_interval),
    .decision_latency    (decision_latency),
    .weight_request      (weight_request),
    .weight_write        (weight_write),
    .weight_entry        (weight_entry),
    .weight_wdata        (weight_wdata),
    .weight_strobe       (weight_strobe),
    .weight_ack          (weight_ack),
    .weight_rdata        (weight_rdata)
  );

  // ----------------------------------------------------------------
  // Feature path
  // ----------------------------------------------------------------

  fulmar_feature_path u_feature_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pix_tdata           (pix_tdata),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .pix_tlast           (pix_tlast),
    .pix_tuser           (pix_tuser),
    .level_start         (level_start),
    .in_width            (in_width),
    .in_height           (in_height),
    .level_ratio         (level_ratio),
    .acc_valid           (acc_valid),
    .acc_ready           (acc_ready),
    .acc_x               (acc_x),
    .acc_y               (acc_y),
    .acc_phase           (acc_phase),
    .acc_row_end         (acc_row_end),
    .acc_sum             (acc_sum),
    .front_level_end     (front_level_end),
    .front_start_error   (front_start_error),
    .front_framing_error (front_framing_error)
  );

  // ----------------------------------------------------------------
  // Cell store and window array
  // ----------------------------------------------------------------

  fulmar_cell_window #(
    .STUMP_UNITS (STUMP_UNITS)
  ) u_cell_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .level_start     (level_start),
    .front_level_end (front_level_end),
    .level_done      (level_done),
    .acc_valid       (acc_valid),
    .acc_ready       (acc_ready),
    .acc_x           (acc_x),
    .acc_y           (acc_y),
    .acc_phase       (acc_phase),
    .acc_row_end     (acc_row_end),
    .acc_sum         (acc_sum),
    .win_next_ready  (win_next_ready),
    .win_step        (win_step),
    .win_reload      (win_reload),
    .win_start       (win_start),
    .win_x           (win_x),
    .win_y           (win_y),
    .win_band_last   (win_band_last),
    .win_level_last  (win_level_last),
    .feat_index      (feat_index),
    .feat_value      (feat_value)
  );

  // ----------------------------------------------------------------
  // Cascades, weight store and detection output
  // ----------------------------------------------------------------

  fulmar_cascade #(
    .STUMP_UNITS (STUMP_UNITS)
  ) u_cascade (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .level              (level),
    .early_threshold    (early_threshold),
    .late_stages        (late_stages),
    .late_groups        (late_groups),
    .late_threshold     (late_threshold),
    .win_next_ready     (win_next_ready),
    .win_step           (win_step),
    .win_reload         (win_reload),
    .win_start          (win_start),
    .win_x              (win_x),
    .win_y              (win_y),
    .win_band_last      (win_band_last),
    .win_level_last     (win_level_last),
    .feat_index         (feat_index),
    .feat_value         (feat_value),
    .frame_end          (frame_end),
    .frame_count        (frame_count),
    .frame_end_accepted (frame_end_accepted),
    .frame_detections   (frame_detections),
    .window_interval    (window_interval),
    .decision_latency   (decision_latency),
    .weight_request     (weight_request),
    .weight_write       (weight_write),
    .weight_entry       (weight_entry),
    .weight_wdata       (weight_wdata),
    .weight_strobe      (weight_strobe),
    .weight_ack         (weight_ack),
    .weight_rdata       (weight_rdata),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tready         (det_tready),
    .det_tlast          (det_tlast)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
