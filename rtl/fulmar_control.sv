// ------------------------------------------------------------------
// fulmar_control.sv : control unit, both clock domains
// ------------------------------------------------------------------

module fulmar_control
  import fulmar_pkg::*;
(
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         scan_mode,
  input  logic         pix_tvalid,

  input  logic [12:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [12:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         irq,

  output logic         core_rst_n,

  output logic         level_start,
  output logic [2:0]   level,
  output logic [10:0]  in_width,
  output logic [9:0]   in_height,
  output logic [15:0]  level_ratio,
  output logic [63:0]  early_threshold,
  output logic [2:0]   late_stages,
  output logic [31:0]  late_groups,
  output logic [127:0] late_threshold,

  input  logic         front_level_end,
  input  logic         front_start_error,
  input  logic         front_framing_error,
  input  logic         level_done,

  output logic         frame_end,
  output logic [15:0]  frame_count,
  input  logic         frame_end_accepted,
  input  logic [31:0]  frame_detections,
  input  logic [7:0]   window_interval,
  input  logic [7:0]   decision_latency,

  output logic         weight_request,
  output logic         weight_write,
  output logic [9:0]   weight_entry,
  output logic [31:0]  weight_wdata,
  output logic [3:0]   weight_strobe,
  input  logic         weight_ack,
  input  logic [31:0]  weight_rdata
);

  // ----------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------

  logic cfg_rst_n;
  logic core_released;
  logic control_released;

  fulmar_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_n)
  );

  fulmar_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // Each domain's view of the other domain's reset
  fulmar_reset_sync u_core_reset_view (
    .clk        (clk_cfg),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_released)
  );

  fulmar_reset_sync u_control_reset_view (
    .clk        (clk),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (control_released)
  );

  // ----------------------------------------------------------------
  // Control domain (clk_cfg)
  // ----------------------------------------------------------------

  logic                      access_start;
  logic                      access_write;
  logic [12:0]               access_address;
  logic [31:0]               access_wdata;
  logic [3:0]                access_strobe;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_rdata;

  logic                      set_armed;
  logic [10:0]               set_in_width;
  logic [9:0]                set_in_height;
  logic [3:0]                set_num_levels;
  logic [MAX_LEVELS*16-1:0]  set_level_ratio;
  logic [63:0]               set_early_threshold;
  logic [2:0]                set_late_stages;
  logic [31:0]               set_late_groups;
  logic [127:0]              set_late_threshold;

  logic                      weight_request_toggle;
  logic                      weight_ack_toggle;
  logic [31:0]               weight_read_data;

  logic                      set_taken_toggle;
  logic                      frame_done_toggle;
  logic                      core_busy;
  logic                      start_error_flag;
  logic                      framing_error_flag;
  logic [31:0]               result_detections;
  logic [7:0]                result_window_interval;
  logic [7:0]                result_decision_latency;

  fulmar_axi_lite u_axi_lite (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  fulmar_registers u_registers (
    .clk                     (clk_cfg),
    .rst_n                   (cfg_rst_n),
    .core_released           (core_released),
    .access_start            (access_start),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_wdata            (access_wdata),
    .access_strobe           (access_strobe),
    .access_done             (access_done),
    .access_error            (access_error),
    .access_rdata            (access_rdata),
    .irq                     (irq),
    .set_armed               (set_armed),
    .set_in_width            (set_in_width),
    .set_in_height           (set_in_height),
    .set_num_levels          (set_num_levels),
    .set_level_ratio         (set_level_ratio),
    .set_early_threshold     (set_early_threshold),
    .set_late_stages         (set_late_stages),
    .set_late_groups         (set_late_groups),
    .set_late_threshold      (set_late_threshold),
    .weight_request_toggle   (weight_request_toggle),
    .weight_ack_toggle       (weight_ack_toggle),
    .weight_read_data        (weight_read_data),
    .set_taken_toggle        (set_taken_toggle),
    .frame_done_toggle       (frame_done_toggle),
    .core_busy               (core_busy),
    .start_error_flag        (start_error_flag),
    .framing_error_flag      (framing_error_flag),
    .result_frame_count      (frame_count),
    .result_detections       (result_detections),
    .result_window_interval  (result_window_interval),
    .result_decision_latency (result_decision_latency)
  );

  // ----------------------------------------------------------------
  // Core domain (clk)
  // ----------------------------------------------------------------

  // Weight fields come straight from the held AXI4-Lite request, which
  // stays static from the request toggle until the acknowledge toggle.
  fulmar_core_control u_core_control (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .control_released        (control_released),
    .set_armed               (set_armed),
    .pixels_offered          (pix_tvalid),
    .set_in_width            (set_in_width),
    .set_in_height           (set_in_height),
    .set_num_levels          (set_num_levels),
    .set_level_ratio         (set_level_ratio),
    .set_early_threshold     (set_early_threshold),
    .set_late_stages         (set_late_stages),
    .set_late_groups         (set_late_groups),
    .set_late_threshold      (set_late_threshold),
    .weight_request_toggle   (weight_request_toggle),
    .weight_access_write     (access_write),
    .weight_access_entry     (access_address[11:2]),
    .weight_access_wdata     (access_wdata),
    .weight_access_strobe    (access_strobe),
    .weight_ack_toggle       (weight_ack_toggle),
    .weight_read_data        (weight_read_data),
    .set_taken_toggle        (set_taken_toggle),
    .frame_done_toggle       (frame_done_toggle),
    .core_busy               (core_busy),
    .start_error_flag        (start_error_flag),
    .framing_error_flag      (framing_error_flag),
    .result_detections       (result_detections),
    .result_window_interval  (result_window_interval),
    .result_decision_latency (result_decision_latency),
    .level_start             (level_start),
    .level                   (level),
    .in_width                (in_width),
    .in_height               (in_height),
    .level_ratio             (level_ratio),
    .early_threshold         (early_threshold),
    .late_stages             (late_stages),
    .late_groups             (late_groups),
    .late_threshold          (late_threshold),
    .front_level_end         (front_level_end),
    .front_start_error       (front_start_error),
    .front_framing_error     (front_framing_error),
    .level_done              (level_done),
    .frame_end               (frame_end),
    .frame_count             (frame_count),
    .frame_end_accepted      (frame_end_accepted),
    .frame_detections        (frame_detections),
    .window_interval         (window_interval),
    .decision_latency        (decision_latency),
    .weight_request          (weight_request),
    .weight_write            (weight_write),
    .weight_entry            (weight_entry),
    .weight_wdata            (weight_wdata),
    .weight_strobe           (weight_strobe),
    .weight_ack              (weight_ack),
    .weight_rdata            (weight_rdata)
  );

endmodule
