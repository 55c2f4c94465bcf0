// ------------------------------------------------------------------
// fulmar_sram.sv : single-port SRAM macro wrapper
// ------------------------------------------------------------------

module fulmar_sram #(
  parameter int WORDS      = 256,
  parameter int BITS       = 32,
  parameter int MASK_BYTES = 0,
  localparam int ADDR_BITS = $clog2(WORDS),
  localparam int MASK_BITS = (MASK_BYTES > 0) ? MASK_BYTES : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [BITS-1:0]      req_wdata,
  input  logic [MASK_BITS-1:0] req_mask,
  output logic [BITS-1:0]      rdata
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  // rst_n is used as a synchronous clear here, so a reset that asserts
  // between edges never moves a macro input inside its setup window.
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [BITS-1:0]      din_q;
  logic [MASK_BITS-1:0] mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req_valid;
      wen_q <= req_valid & req_write;
      ren_q <= req_valid & ~req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      addr_q <= req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid & req_write) begin
      din_q <= req_wdata;
    end
  end

  if (MASK_BYTES > 0) begin : g_mask_register
    always_ff @(posedge clk) begin
      if (req_valid & req_write) begin
        mask_q <= req_mask;
      end
    end
  end else begin : g_no_mask_register
    assign mask_q = req_mask;
  end

  // ----------------------------------------------------------------
  // Hold latches, transparent while clk is low
  // ----------------------------------------------------------------

  localparam int LATCHES = 3 + ADDR_BITS + BITS + MASK_BYTES;

  logic [LATCHES-1:0] latch_d;
  logic [LATCHES-1:0] latch_q;

  if (MASK_BYTES > 0) begin : g_mask_latch
    assign latch_d = {mask_q, din_q, addr_q, ren_q, wen_q, men_q};
  end else begin : g_no_mask_latch
    assign latch_d = {din_q, addr_q, ren_q, wen_q, men_q};
  end

  for (genvar i = 0; i < LATCHES; i++) begin : g_latch
    sg13g2_dllrq_1 u_latch (
      .D       (latch_d[i]),
      .GATE_N  (clk),
      .RESET_B (1'b1),
      .Q       (latch_q[i])
    );
  end

  logic                 macro_men;
  logic                 macro_wen;
  logic                 macro_ren;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [BITS-1:0]      macro_din;
  logic [BITS-1:0]      macro_mask;
  logic [BITS-1:0]      macro_dout;

  assign macro_men  = latch_q[0];
  assign macro_wen  = latch_q[1];
  assign macro_ren  = latch_q[2];
  assign macro_addr = latch_q[3 +: ADDR_BITS];
  assign macro_din  = latch_q[3 + ADDR_BITS +: BITS];

  if (MASK_BYTES > 0) begin : g_byte_mask
    for (genvar b = 0; b < BITS; b++) begin : g_bit
      assign macro_mask[b] = latch_q[3 + ADDR_BITS + BITS + (b * MASK_BYTES) / BITS];
    end
  end else begin : g_full_word
    assign macro_mask = '1;
  end

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

  // ----------------------------------------------------------------
  // Read data register at the macro pins
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
