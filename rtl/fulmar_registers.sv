// ------------------------------------------------------------------
// fulmar_registers.sv : register file, status and interrupt
// ------------------------------------------------------------------

module fulmar_registers
  import fulmar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_released,

  input  logic                       access_start,
  input  logic                       access_write,
  input  logic [12:0]                access_address,
  input  logic [31:0]                access_wdata,
  input  logic [3:0]                 access_strobe,
  output logic                       access_done,
  output logic                       access_error,
  output logic [31:0]                access_rdata,

  output logic                       irq,

  output logic                       set_armed,
  output logic [10:0]                set_in_width,
  output logic [9:0]                 set_in_height,
  output logic [3:0]                 set_num_levels,
  output logic [MAX_LEVELS*16-1:0]   set_level_ratio,
  output logic [63:0]                set_early_threshold,
  output logic [2:0]                 set_late_stages,
  output logic [31:0]                set_late_groups,
  output logic [LATE_STAGES*32-1:0]  set_late_threshold,

  output logic                       weight_request_toggle,
  input  logic                       weight_ack_toggle,
  input  logic [31:0]                weight_read_data,

  input  logic                       set_taken_toggle,
  input  logic                       frame_done_toggle,
  input  logic                       core_busy,
  input  logic                       start_error_flag,
  input  logic                       framing_error_flag,
  input  logic [15:0]                result_frame_count,
  input  logic [31:0]                result_detections,
  input  logic [7:0]                 result_window_interval,
  input  logic [7:0]                 result_decision_latency
);

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE        = 12'h00C;
  localparam logic [11:0] ADDR_LEVELS            = 12'h010;
  localparam logic [11:0] ADDR_EARLY_THRESHOLD_0 = 12'h014;
  localparam logic [11:0] ADDR_EARLY_THRESHOLD_1 = 12'h018;
  localparam logic [11:0] ADDR_LATE_CONFIG       = 12'h01C;
  localparam logic [11:0] ADDR_LATE_GROUPS       = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT       = 12'h080;
  localparam logic [11:0] ADDR_DETECTION_COUNT   = 12'h084;
  localparam logic [11:0] ADDR_WINDOW_INTERVAL   = 12'h088;
  localparam logic [11:0] ADDR_DECISION_LATENCY  = 12'h08C;

  // LATE_THRESHOLD at 0x030-0x03C, LEVEL_RATIO at 0x040-0x05C
  localparam logic [7:0]  PAGE_LATE_THRESHOLD    = 8'h03;
  localparam logic [6:0]  PAGE_LEVEL_RATIO       = 7'h02;

  localparam logic [31:0] ID_VALUE               = 32'h464D_0001;
  localparam logic [15:0] RATIO_UNITY            = 16'(RATIO_ONE);

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  logic                           irq_enable;
  logic                           armed;
  logic                           busy;
  logic                           done;
  logic                           start_error;
  logic                           framing_error;
  logic                           aborted;

  logic [10:0]                    in_width;
  logic [9:0]                     in_height;
  logic [3:0]                     num_levels;
  logic [63:0]                    early_threshold;
  logic [2:0]                     late_stages;
  logic [31:0]                    late_groups;
  logic [LATE_STAGES-1:0][31:0]   late_threshold;
  logic [MAX_LEVELS-1:0][15:0]    level_ratio;

  logic [15:0]                    frame_count;
  logic [31:0]                    detection_count;
  logic [7:0]                     window_interval;
  logic [7:0]                     decision_latency;

  logic                           taken_seen;
  logic                           done_seen;
  logic                           ack_seen;
  logic                           weight_pending;

  assign set_armed           = armed;
  assign set_in_width        = in_width;
  assign set_in_height       = in_height;
  assign set_num_levels      = num_levels;
  assign set_level_ratio     = level_ratio;
  assign set_early_threshold = early_threshold;
  assign set_late_stages     = late_stages;
  assign set_late_groups     = late_groups;
  assign set_late_threshold  = late_threshold;

  // ----------------------------------------------------------------
  // Decode and read multiplexer
  // ----------------------------------------------------------------

  logic [11:0] offset;
  logic        aligned;
  logic        weight_select;
  logic [1:0]  threshold_index;
  logic [2:0]  ratio_index;

  logic        register_mapped;
  logic        config_select;
  logic [31:0] register_value;

  logic        select_ctrl;
  logic        select_status;
  logic        select_frame_size;
  logic        select_levels;
  logic        select_early_0;
  logic        select_early_1;
  logic        select_late_config;
  logic        select_late_groups;
  logic        select_late_threshold;
  logic        select_level_ratio;

  assign offset          = access_address[11:0];
  assign aligned         = access_address[1:0] == 2'b00;
  assign weight_select   = access_address[12];
  assign threshold_index = offset[3:2];
  assign ratio_index     = offset[4:2];

  assign select_late_threshold = ~weight_select & (offset[11:4] == PAGE_LATE_THRESHOLD);
  assign select_level_ratio    = ~weight_select & (offset[11:5] == PAGE_LEVEL_RATIO);

  always_comb begin
    register_mapped    = ~weight_select;
    register_value     = '0;
    select_ctrl        = 1'b0;
    select_status      = 1'b0;
    select_frame_size  = 1'b0;
    select_levels      = 1'b0;
    select_early_0     = 1'b0;
    select_early_1     = 1'b0;
    select_late_config = 1'b0;
    select_late_groups = 1'b0;

    if (select_late_threshold) begin
      register_value = late_threshold[threshold_index];
    end else if (select_level_ratio) begin
      register_value = {16'h0000, level_ratio[ratio_index]};
    end else begin
      unique case ({weight_select, offset})
        {1'b0, ADDR_ID}: begin
          register_value = ID_VALUE;
        end
        {1'b0, ADDR_CTRL}: begin
          select_ctrl    = 1'b1;
          register_value = {30'h0, irq_enable, 1'b0};
        end
        {1'b0, ADDR_STATUS}: begin
          select_status  = 1'b1;
          register_value = {25'h0, ~core_released, aborted, framing_error, start_error, done,
                            busy & core_released, armed};
        end
        {1'b0, ADDR_FRAME_SIZE}: begin
          select_frame_size = 1'b1;
          register_value    = {6'h00, in_height, 5'h00, in_width};
        end
        {1'b0, ADDR_LEVELS}: begin
          select_levels  = 1'b1;
          register_value = {28'h0, num_levels};
        end
        {1'b0, ADDR_EARLY_THRESHOLD_0}: begin
          select_early_0 = 1'b1;
          register_value = early_threshold[31:0];
        end
        {1'b0, ADDR_EARLY_THRESHOLD_1}: begin
          select_early_1 = 1'b1;
          register_value = early_threshold[63:32];
        end
        {1'b0, ADDR_LATE_CONFIG}: begin
          select_late_config = 1'b1;
          register_value     = {29'h0, late_stages};
        end
        {1'b0, ADDR_LATE_GROUPS}: begin
          select_late_groups = 1'b1;
          register_value     = late_groups;
        end
        {1'b0, ADDR_FRAME_COUNT}: begin
          register_value = {16'h0000, frame_count};
        end
        {1'b0, ADDR_DETECTION_COUNT}: begin
          register_value = detection_count;
        end
        {1'b0, ADDR_WINDOW_INTERVAL}: begin
          register_value = {24'h000000, window_interval};
        end
        {1'b0, ADDR_DECISION_LATENCY}: begin
          register_value = {24'h000000, decision_latency};
        end
        default: begin
          register_mapped = 1'b0;
        end
      endcase
    end
  end

  assign config_select = select_frame_size | select_levels | select_early_0 | select_early_1 |
                         select_late_config | select_late_groups | select_late_threshold |
                         select_level_ratio;

  // ----------------------------------------------------------------
  // Write merge and range checks
  // ----------------------------------------------------------------

  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [9:0]  groups_total;
  logic        frame_size_valid;
  logic        levels_valid;
  logic        late_config_valid;
  logic        late_groups_valid;
  logic        ratio_valid;
  logic        field_valid;

  assign byte_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                      {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign merged    = (register_value & ~byte_mask) | (access_wdata & byte_mask);

  assign groups_total = 10'(merged[7:0]) + 10'(merged[15:8]) + 10'(merged[23:16]) +
                        10'(merged[31:24]);

  assign frame_size_valid  = (merged[10:0] >= 11'd8) & (merged[10:0] <= 11'(MAX_IN_WIDTH)) &
                             (merged[2:0] == 3'b000) & (merged[25:16] != 10'd0) &
                             (merged[25:16] <= 10'(MAX_IN_HEIGHT));
  assign levels_valid      = (merged[3:0] != 4'd0) & (merged[3:0] <= 4'(MAX_LEVELS));
  assign late_config_valid = merged[2:0] <= 3'(LATE_STAGES);
  assign late_groups_valid = groups_total <= 10'((WEIGHT_ENTRIES - EARLY_STUMPS) / 4);
  assign ratio_valid       = merged[15:12] != 4'h0;

  always_comb begin
    field_valid = 1'b1;
    if (select_frame_size) begin
      field_valid = frame_size_valid;
    end
    if (select_levels) begin
      field_valid = levels_valid;
    end
    if (select_late_config) begin
      field_valid = late_config_valid;
    end
    if (select_late_groups) begin
      field_valid = late_groups_valid;
    end
    if (select_level_ratio) begin
      field_valid = ratio_valid;
    end
  end

  // ----------------------------------------------------------------
  // ARM check
  // ----------------------------------------------------------------

  // W * 4096 > 816 * R is compared as W * 256 > 51 * R
  logic [21:0] width_scaled;
  logic        set_fits;

  assign width_scaled = {3'b000, in_width, 8'h00};

  always_comb begin
    set_fits = in_width != 11'd0;
    for (int l = 0; l < MAX_LEVELS; l++) begin
      if ((4'(l) < num_levels) & (level_ratio[l] != RATIO_UNITY) &
          (width_scaled > 22'(level_ratio[l]) * 22'd51)) begin
        set_fits = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Access decision
  // ----------------------------------------------------------------

  logic       write_access;
  logic       register_write;
  logic       config_write;
  logic       ctrl_write;
  logic       arm_request;
  logic       arm_accept;
  logic [3:0] status_clear;
  logic       weight_allowed;
  logic       weight_start;
  logic       immediate_error;

  assign write_access   = access_start & access_write & aligned;
  assign register_write = write_access & register_mapped;
  assign config_write   = register_write & config_select & ~armed & field_valid;
  assign ctrl_write     = register_write & select_ctrl & access_strobe[0];
  assign arm_request    = ctrl_write & access_wdata[0];
  assign arm_accept     = arm_request & ~armed & set_fits;
  assign status_clear   = (register_write & select_status & access_strobe[0]) ?
                          access_wdata[5:2] : 4'b0000;

  assign weight_allowed = ~armed & ~busy & core_released;
  assign weight_start   = access_start & aligned & weight_select & weight_allowed;

  assign immediate_error = ~aligned |
                           (weight_select & ~weight_allowed) |
                           (~weight_select & ~register_mapped) |
                           (access_write & config_select & (armed | ~field_valid)) |
                           (arm_request & ~arm_accept);

  // ----------------------------------------------------------------
  // Events from the core domain
  // ----------------------------------------------------------------

  // Toggles count only while the core is seen out of reset; the copies
  // return to zero with the core toggles so that both ends restart aligned.
  logic taken_event;
  logic done_event;
  logic ack_event;
  logic weight_finish;

  assign taken_event   = core_released & (set_taken_toggle ^ taken_seen);
  assign done_event    = core_released & (frame_done_toggle ^ done_seen);
  assign ack_event     = core_released & (weight_ack_toggle ^ ack_seen);
  assign weight_finish = weight_pending & (ack_event | ~core_released);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_seen            <= 1'b0;
      done_seen             <= 1'b0;
      ack_seen              <= 1'b0;
      weight_pending        <= 1'b0;
      weight_request_toggle <= 1'b0;
    end else begin
      taken_seen            <= core_released & set_taken_toggle;
      done_seen             <= core_released & frame_done_toggle;
      ack_seen              <= core_released & weight_ack_toggle;
      weight_pending        <= weight_start | (weight_pending & ~weight_finish);
      weight_request_toggle <= core_released & (weight_request_toggle ^ weight_start);
    end
  end

  // ----------------------------------------------------------------
  // Access response
  // ----------------------------------------------------------------

  always_comb begin
    if (weight_pending) begin
      access_done  = weight_finish;
      access_error = ~core_released;
      access_rdata = (ack_event & ~access_write) ? weight_read_data : 32'h0;
    end else begin
      access_done  = access_start & ~weight_start;
      access_error = immediate_error;
      access_rdata = (immediate_error | access_write) ? 32'h0 : register_value;
    end
  end

  // ----------------------------------------------------------------
  // Control and status
  // ----------------------------------------------------------------

  logic irq_enable_next;
  logic done_next;

  assign irq_enable_next = ctrl_write ? access_wdata[1] : irq_enable;
  assign done_next       = done_event | (done & ~status_clear[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable    <= 1'b0;
      armed         <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      start_error   <= 1'b0;
      framing_error <= 1'b0;
      aborted       <= 1'b0;
      irq           <= 1'b0;
    end else begin
      irq_enable    <= irq_enable_next;
      armed         <= arm_accept | (armed & ~taken_event);
      busy          <= core_released & core_busy;
      done          <= done_next;
      start_error   <= (core_released & start_error_flag) | (start_error & ~status_clear[1]);
      framing_error <= (core_released & framing_error_flag) | (framing_error & ~status_clear[2]);
      aborted       <= (busy & ~core_released) | (aborted & ~status_clear[3]);
      irq           <= done_next & irq_enable_next;
    end
  end

  // ----------------------------------------------------------------
  // Configuration set
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_width        <= '0;
      in_height       <= '0;
      num_levels      <= 4'd1;
      early_threshold <= '0;
      late_stages     <= '0;
      late_groups     <= '0;
      late_threshold  <= '0;
      level_ratio     <= {MAX_LEVELS{RATIO_UNITY}};
    end else if (config_write) begin
      if (select_frame_size) begin
        in_width  <= merged[10:0];
        in_height <= merged[25:16];
      end
      if (select_levels) begin
        num_levels <= merged[3:0];
      end
      if (select_early_0) begin
        early_threshold[31:0] <= merged;
      end
      if (select_early_1) begin
        early_threshold[63:32] <= merged;
      end
      if (select_late_config) begin
        late_stages <= merged[2:0];
      end
      if (select_late_groups) begin
        late_groups <= merged;
      end
      if (select_late_threshold) begin
        late_threshold[threshold_index] <= merged;
      end
      if (select_level_ratio) begin
        level_ratio[ratio_index] <= merged[15:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame results
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count      <= '0;
      detection_count  <= '0;
      window_interval  <= '0;
      decision_latency <= '0;
    end else if (done_event) begin
      frame_count      <= result_frame_count;
      detection_count  <= result_detections;
      window_interval  <= result_window_interval;
      decision_latency <= result_decision_latency;
    end
  end

endmodule
