// ------------------------------------------------------------------
// fulmar_channel_sums.sv : four-pixel channel sums and accumulation queue
// ------------------------------------------------------------------

module fulmar_channel_sums
  import fulmar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic [39:0]                  in_magnitude,
  input  logic [11:0]                  in_bin,
  input  logic [31:0]                  in_luma,
  input  logic                         in_row_end,
  input  logic [7:0]                   in_cx,
  input  logic [6:0]                   in_cy,
  input  logic [1:0]                   in_phase,

  input  logic                         credit_take,
  output logic                         credit_available,
  output logic                         credits_full,

  output logic                         acc_valid,
  input  logic                         acc_ready,
  output logic [7:0]                   acc_x,
  output logic [6:0]                   acc_y,
  output logic [1:0]                   acc_phase,
  output logic                         acc_row_end,
  output logic [CHANNELS*ACC_BITS-1:0] acc_sum
);

  // Every word that will produce a transfer takes a credit when its
  // line store reads are issued, so the queue can never overflow
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_BITS  = CHANNELS * ACC_BITS + 18;

  // ----------------------------------------------------------------
  // Sums
  // ----------------------------------------------------------------

  logic [ACC_BITS-1:0]          channel [CHANNELS];
  logic [CHANNELS*ACC_BITS-1:0] sums;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel[c] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      channel[0] = channel[0] + {3'b000, in_luma[8*i +: 8]};
      channel[1] = channel[1] + {1'b0, in_magnitude[10*i +: 10]};
      for (int b = 0; b < 6; b++) begin
        if (in_bin[3*i +: 3] == 3'(b)) begin
          channel[b+2] = channel[b+2] + {1'b0, in_magnitude[10*i +: 10]};
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pack
    assign sums[ACC_BITS*c +: ACC_BITS] = channel[c];
  end

  // ----------------------------------------------------------------
  // Queue and credits
  // ----------------------------------------------------------------

  logic [ENTRY_BITS-1:0] head;
  logic                  pop;
  logic [3:0]            credit_q;
  logic [3:0]            queue_count;

  assign pop = acc_valid & acc_ready;

  fulmar_feature_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({sums, in_row_end, in_cx, in_cy, in_phase}),
    .pop       (pop),
    .head      (head),
    .count     (queue_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'(QUEUE_DEPTH);
    end else begin
      credit_q <= credit_q - 4'(credit_take) + 4'(pop);
    end
  end

  assign acc_valid        = (queue_count != 4'd0);
  assign credit_available = (credit_q != 4'd0);
  assign credits_full     = (credit_q == 4'(QUEUE_DEPTH));

  assign acc_sum     = head[ENTRY_BITS-1 -: CHANNELS*ACC_BITS];
  assign acc_row_end = head[17];
  assign acc_x       = head[16:9];
  assign acc_y       = head[8:2];
  assign acc_phase   = head[1:0];

endmodule
