// ------------------------------------------------------------------
// fulmar_feature_fifo.sv : small register FIFO of the feature path
// ------------------------------------------------------------------

module fulmar_feature_fifo #(
  parameter int  WIDTH      = 32,
  parameter int  DEPTH      = 4,
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL       = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0] count_q;

  // ----------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == LAST_INDEX) ? '0 : write_q + INDEX_BITS'(1);
      end
      if (pop) begin
        read_q <= (read_q == LAST_INDEX) ? '0 : read_q + INDEX_BITS'(1);
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  assign head  = entry_q[read_q];
  assign count = count_q;

  // Every user throttles its producer, so neither case can occur
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count_q == FULL)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && (count_q == '0)));

endmodule
