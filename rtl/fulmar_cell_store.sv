// ------------------------------------------------------------------
// fulmar_cell_store.sv : four cell store banks and their request mux
// ------------------------------------------------------------------

// Slot s lives in bank s mod 4 at word (s div 4) * 256 + cx, so the
// partial-sum slot 7 shares bank 3 with ring slot 3. While row cy is summed
// in slot (cy mod 7), the band being scanned holds the other six ring slots,
// which leaves at most one band row in the summing bank and at most one in
// bank 3. Summing runs on a fixed four-cycle frame:
//
//   beat  summing request                      column reads
//   0     read  row slot    (phases 1 to 3)    every other bank
//   1     read  slot 7      (phases 1 to 3)    every other bank
//   2     write row slot                       every other bank
//   3     write slot 7      (phases 0 to 2)    every other bank
//
// A bank is never taken by summing in two beats in a row, so every column
// read waits at most one cycle. Summing requests always win.

module fulmar_cell_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sum_req_valid,
  input  logic         sum_req_write,
  input  logic [1:0]   sum_req_bank,
  input  logic [8:0]   sum_req_addr,
  input  logic [63:0]  sum_req_wdata,

  input  logic [3:0]   fill_req_valid,
  input  logic [35:0]  fill_req_addr,

  output logic [255:0] bank_rdata
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       sum_here;
    logic       req_valid;
    logic       req_write;
    logic [8:0] req_addr;

    assign sum_here  = sum_req_valid & (sum_req_bank == 2'(b));
    assign req_valid = sum_here | fill_req_valid[b];
    assign req_write = sum_here & sum_req_write;
    assign req_addr  = sum_here ? sum_req_addr : fill_req_addr[b*9 +: 9];

    fulmar_sram #(
      .WORDS (512),
      .BITS  (64)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (req_valid),
      .req_write (req_write),
      .req_addr  (req_addr),
      .req_wdata (sum_req_wdata),
      .req_mask  (1'b1),
      .rdata     (bank_rdata[b*64 +: 64])
    );
  end

endmodule
