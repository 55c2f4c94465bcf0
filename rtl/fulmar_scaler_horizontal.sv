// ------------------------------------------------------------------
// fulmar_scaler_horizontal.sv : horizontal low-pass and resampling
// ------------------------------------------------------------------

module fulmar_scaler_horizontal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        level_start,
  input  logic [15:0] level_ratio,
  input  logic [10:0] out_width,

  input  logic [63:0] beat_data,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_valid,
  output logic        beat_ready,

  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_ready,

  output logic        idle
);

  // ----------------------------------------------------------------
  // Ratio multiples
  // ----------------------------------------------------------------

  logic [19:0] stride_q [4];

  always_ff @(posedge clk) begin
    if (level_start) begin
      stride_q[0] <= {4'b0, level_ratio};
      stride_q[1] <= {3'b0, level_ratio, 1'b0};
      stride_q[2] <= {4'b0, level_ratio} + {3'b0, level_ratio, 1'b0};
      stride_q[3] <= {2'b0, level_ratio, 2'b0};
    end
  end

  // ----------------------------------------------------------------
  // Horizontal low-pass, one beat behind the input
  // ----------------------------------------------------------------

  logic [63:0] pend_q;
  logic        pend_valid_q;
  logic        pend_last_q;
  logic [7:0]  pend_left_q;
  logic        window_space;
  logic        beat_take;
  logic        lowpass_push;
  logic [7:0]  lowpass_right;
  logic [63:0] lowpass_beat;

  assign beat_ready    = ~pend_valid_q | window_space;
  assign beat_take     = beat_valid & beat_ready;
  assign lowpass_push  = pend_valid_q & window_space & (pend_last_q | beat_valid);
  assign lowpass_right = pend_last_q ? pend_q[63:56] : beat_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_last_q  <= 1'b0;
    end else if (level_start) begin
      pend_valid_q <= 1'b0;
      pend_last_q  <= 1'b0;
    end else begin
      pend_valid_q <= beat_take | (pend_valid_q & ~lowpass_push);
      if (beat_take) begin
        pend_last_q <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      pend_q      <= beat_data;
      pend_left_q <= beat_first ? beat_data[7:0] : pend_q[63:56];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lowpass
    logic [7:0] left;
    logic [7:0] right;
    logic [9:0] sum;
    if (i == 0) begin : g_left_edge
      assign left = pend_left_q;
    end else begin : g_left_inner
      assign left = pend_q[8*i-1 -: 8];
    end
    if (i == 7) begin : g_right_edge
      assign right = lowpass_right;
    end else begin : g_right_inner
      assign right = pend_q[8*i+15 -: 8];
    end
    assign sum = {2'b00, left} + {1'b0, pend_q[8*i +: 8], 1'b0} + {2'b00, right} + 10'd2;
    assign lowpass_beat[8*i +: 8] = 8'(sum >> 2);
  end

  // ----------------------------------------------------------------
  // Low-pass window, three beats
  // ----------------------------------------------------------------

  logic [63:0] window_q [3];
  logic        window_last_q [3];
  logic [1:0]  window_count_q;
  logic [1:0]  window_slot;
  logic        window_pop;

  assign window_space = (window_count_q != 2'd3);
  assign window_slot  = window_count_q - 2'(window_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count_q <= '0;
    end else if (level_start) begin
      window_count_q <= '0;
    end else begin
      window_count_q <= window_count_q + 2'(lowpass_push) - 2'(window_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (lowpass_push && (window_slot == 2'd0)) begin
      window_q[0]      <= lowpass_beat;
      window_last_q[0] <= pend_last_q;
    end else if (window_pop) begin
      window_q[0]      <= window_q[1];
      window_last_q[0] <= window_last_q[1];
    end
    if (lowpass_push && (window_slot == 2'd1)) begin
      window_q[1]      <= lowpass_beat;
      window_last_q[1] <= pend_last_q;
    end else if (window_pop) begin
      window_q[1]      <= window_q[2];
      window_last_q[1] <= window_last_q[2];
    end
    if (lowpass_push && (window_slot == 2'd2)) begin
      window_q[2]      <= lowpass_beat;
      window_last_q[2] <= pend_last_q;
    end
  end

  // ----------------------------------------------------------------
  // Output positions, up to four a cycle
  // ----------------------------------------------------------------

  // position_q is u * R of the next output, relative to the first pixel
  // of the oldest window beat, in 8.12 fixed point
  logic [19:0]  position_q;
  logic [10:0]  produced_q;
  logic         tail_q;
  logic         head_valid;
  logic         next_usable;
  logic [7:0]   top;
  logic         top_last;
  logic [10:0]  remaining;
  logic [19:0]  candidate [5];
  logic [3:0]   available;
  logic [2:0]   take_count;
  logic         emit_allowed;
  logic [19:0]  chosen;
  logic [19:0]  lowered;
  logic [19:0]  lowered_candidate [5];
  logic         row_finish;
  logic         row_close;
  logic [127:0] window_pixels;
  logic [2:0]   word_count;
  logic         batch_valid_q;
  logic         batch_complete_q;
  logic [2:0]   batch_count_q;
  logic [1:0]   batch_lane_q;
  logic [7:0]   batch_a_q [4];
  logic [7:0]   batch_b_q [4];
  logic [3:0]   batch_fx_q [4];

  assign head_valid    = (window_count_q != 2'd0);
  assign next_usable   = window_count_q[1] & ~window_last_q[0];
  assign top           = next_usable ? 8'd15 : 8'd7;
  assign top_last      = next_usable ? window_last_q[1] : window_last_q[0];
  assign remaining     = out_width - produced_q;
  assign window_pixels = {window_q[1], window_q[0]};
  assign emit_allowed  = (word_count + 3'(batch_complete_q) + 3'(lanes_complete_q)) <= 3'd3;

  assign candidate[0] = position_q;
  for (genvar i = 1; i < 5; i++) begin : g_candidate
    assign candidate[i] = position_q + stride_q[i-1];
  end

  // Positions relative to the next beat, used when the oldest beat leaves
  for (genvar i = 0; i < 5; i++) begin : g_lowered
    assign lowered_candidate[i] = candidate[i] - 20'h08000;
  end

  // Near the end of a row a batch stops at the word boundary, so the
  // last outputs of a row never complete two words at once
  for (genvar i = 0; i < 4; i++) begin : g_available
    logic [7:0] index;
    logic       in_row;
    assign index  = candidate[i][19:12];
    assign in_row = (remaining > 11'(i)) &
                    ((remaining > 11'd4) | ({1'b0, produced_q[1:0]} + 3'(i) < 3'd4));
    assign available[i] = head_valid & ~tail_q & in_row &
                          ((index < top) | ((index == top) & top_last));
  end

  always_comb begin
    take_count = 3'd0;
    if (emit_allowed) begin
      if (available[0]) begin
        take_count = 3'd1;
      end
      if (available[1:0] == 2'b11) begin
        take_count = 3'd2;
      end
      if (available[2:0] == 3'b111) begin
        take_count = 3'd3;
      end
      if (available == 4'b1111) begin
        take_count = 3'd4;
      end
    end
  end

  assign chosen     = candidate[take_count];
  assign lowered    = lowered_candidate[take_count];
  assign row_finish = (take_count != 3'd0) & (remaining == 11'(take_count));
  assign window_pop = head_valid & (tail_q | row_finish | (chosen[19:15] != 5'd0));
  assign row_close  = window_pop & window_last_q[0] & (tail_q | row_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      produced_q <= '0;
      tail_q     <= 1'b0;
    end else if (level_start || row_close) begin
      position_q <= '0;
      produced_q <= '0;
      tail_q     <= 1'b0;
    end else begin
      produced_q <= produced_q + 11'(take_count);
      if (row_finish) begin
        tail_q <= 1'b1;
      end
      if (window_pop) begin
        position_q <= lowered;
      end else begin
        position_q <= chosen;
      end
    end
  end

  // Pixel pairs of the candidates. The right neighbour of the last pixel
  // of a row is the pixel itself.
  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic [3:0] left_index;
    logic [3:0] right_index;
    logic       clamp;
    assign left_index  = candidate[i][15:12];
    assign clamp       = (candidate[i][19:12] == top) & top_last;
    assign right_index = clamp ? left_index : left_index + 4'd1;

    always_ff @(posedge clk) begin
      batch_a_q[i]  <= window_pixels[8*left_index +: 8];
      batch_b_q[i]  <= window_pixels[8*right_index +: 8];
      batch_fx_q[i] <= candidate[i][11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_valid_q    <= 1'b0;
      batch_complete_q <= 1'b0;
      batch_count_q    <= '0;
      batch_lane_q     <= '0;
    end else begin
      batch_valid_q    <= (take_count != 3'd0) & ~level_start;
      batch_complete_q <= (take_count != 3'd0) & ~level_start &
                          ((({1'b0, produced_q[1:0]} + take_count) >= 3'd4) | row_finish);
      batch_count_q    <= take_count;
      batch_lane_q     <= produced_q[1:0];
    end
  end

  // ----------------------------------------------------------------
  // Interpolation
  // ----------------------------------------------------------------

  logic [7:0] interpolated_q [4];
  logic       lanes_valid_q;
  logic       lanes_complete_q;
  logic [2:0] lanes_count_q;
  logic [1:0] lanes_first_q;

  for (genvar i = 0; i < 4; i++) begin : g_interpolate
    logic signed [8:0]  difference;
    logic signed [13:0] product;
    logic signed [13:0] rounded;
    logic        [7:0]  offset;
    assign difference = $signed({1'b0, batch_b_q[i]}) - $signed({1'b0, batch_a_q[i]});
    assign product    = difference * $signed({1'b0, batch_fx_q[i]});
    assign rounded    = product + 14'sd8;
    assign offset     = 8'(rounded >>> 4);

    always_ff @(posedge clk) begin
      interpolated_q[i] <= batch_a_q[i] + offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_valid_q    <= 1'b0;
      lanes_complete_q <= 1'b0;
      lanes_count_q    <= '0;
      lanes_first_q    <= '0;
    end else begin
      lanes_valid_q    <= batch_valid_q & ~level_start;
      lanes_complete_q <= batch_complete_q & ~level_start;
      lanes_count_q    <= batch_count_q;
      lanes_first_q    <= batch_lane_q;
    end
  end

  // ----------------------------------------------------------------
  // Word assembly
  // ----------------------------------------------------------------

  logic [7:0]  part_q [4];
  logic [7:0]  lane_update [4];
  logic [31:0] word_push_data;
  logic        word_push;
  logic [3:0]  current_lanes;

  // Lanes at or above the first lane of a batch belong to the word that
  // the batch completes
  assign current_lanes = 4'b1111 << lanes_first_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] source;
    logic       hit;
    assign source            = 2'(lane) - lanes_first_q;
    assign hit               = lanes_valid_q & ({1'b0, source} < lanes_count_q);
    assign lane_update[lane] = hit ? interpolated_q[source] : part_q[lane];
    assign word_push_data[8*lane +: 8] = current_lanes[lane] ? lane_update[lane] : part_q[lane];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      part_q[lane] <= lane_update[lane];
    end
  end

  assign word_push  = lanes_valid_q & lanes_complete_q;
  assign word_valid = (word_count != 3'd0);

  fulmar_feature_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_word_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_push),
    .push_data (word_push_data),
    .pop       (word_valid & word_ready),
    .head      (word_data),
    .count     (word_count)
  );

  assign idle = ~pend_valid_q & (window_count_q == 2'd0) & ~batch_valid_q & ~lanes_valid_q & ~word_valid;

endmodule
