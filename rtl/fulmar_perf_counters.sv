// ------------------------------------------------------------------
// fulmar_perf_counters.sv : window interval and decision latency
// ------------------------------------------------------------------

module fulmar_perf_counters (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       window_enter,
  input  logic       pair_valid,
  input  logic       decision,
  input  logic       decision_current,
  input  logic       frame_accepted,

  output logic [7:0] window_interval,
  output logic [7:0] decision_latency
);

  // ----------------------------------------------------------------
  // Window ages
  // ----------------------------------------------------------------

  // The age of a window is 0 in its win_start cycle. A window keeps its
  // age in the previous slot once the next one has entered, because its
  // stage 3 decision arrives after that.
  logic [7:0] age_current_q;
  logic [7:0] age_previous_q;
  logic [7:0] age_current_next;
  logic [7:0] age_previous_next;

  assign age_current_next  = (age_current_q == 8'd255) ? age_current_q : age_current_q + 8'd1;
  assign age_previous_next = (age_previous_q == 8'd255) ? age_previous_q : age_previous_q + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_current_q  <= '0;
      age_previous_q <= '0;
    end else if (window_enter) begin
      age_current_q  <= '0;
      age_previous_q <= age_current_next;
    end else begin
      age_current_q  <= age_current_next;
      age_previous_q <= age_previous_next;
    end
  end

  // ----------------------------------------------------------------
  // Largest values of the camera frame
  // ----------------------------------------------------------------

  logic [7:0] interval_sample;
  logic [7:0] latency_sample;
  logic [7:0] interval_max_q;
  logic [7:0] latency_max_q;

  assign interval_sample = age_current_next;
  assign latency_sample  = decision_current ? age_current_q : age_previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_max_q <= '0;
    end else if (frame_accepted) begin
      interval_max_q <= '0;
    end else if (window_enter && pair_valid && interval_sample > interval_max_q) begin
      interval_max_q <= interval_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max_q <= '0;
    end else if (frame_accepted) begin
      latency_max_q <= '0;
    end else if (decision && latency_sample > latency_max_q) begin
      latency_max_q <= latency_sample;
    end
  end

  // ----------------------------------------------------------------
  // Frame results
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_interval  <= '0;
      decision_latency <= '0;
    end else if (frame_accepted) begin
      window_interval  <= interval_max_q;
      decision_latency <= latency_max_q;
    end
  end

endmodule
