// ------------------------------------------------------------------
// fifo_equiv_miter.sv : revision 2 against revision 3 word FIFO
// ------------------------------------------------------------------

module fifo_equiv_miter #(
  parameter WIDTH = 32,
  parameter DEPTH = 4
) (
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             pop
);

  localparam INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT_BITS = $clog2(DEPTH + 1);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  // The clock toggles on every solver step, so the gate latches see
  // both clock phases and the inputs may change in either.
  logic clk = 1'b0;
  logic [1:0] age = 2'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Reset over the first rising edge, free afterwards
  always_comb begin
    if (age < 2'd3) begin
      assume (!rst_n);
    end
  end

  // ----------------------------------------------------------------
  // Both revisions
  // ----------------------------------------------------------------

  // The ports after count are internal signals brought out by the proof
  // script. Entry e sits at bits WIDTH*e of the entries port.
  logic [WIDTH-1:0]       r2_head,    r3_head;
  logic [COUNT_BITS-1:0]  r2_count,   r3_count;
  logic [INDEX_BITS-1:0]  r2_write,   r3_write;
  logic [INDEX_BITS-1:0]  r2_read,    r3_read;
  logic [WIDTH*DEPTH-1:0] r2_entries, r3_entries;

  fifo_r2 u_r2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (r2_head),
    .count     (r2_count),
    .write_q   (r2_write),
    .read_q    (r2_read),
    .entries   (r2_entries)
  );

  // scan_en is held low, as in the equivalence check of the netlist
  fifo_r3 u_r3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (r3_head),
    .count     (r3_count),
    .write_q   (r3_write),
    .read_q    (r3_read),
    .entries   (r3_entries)
  );

  // ----------------------------------------------------------------
  // Start state
  // ----------------------------------------------------------------

  // The entries have no reset. Both revisions start from the same
  // entries, whose values are free.
  always_comb begin
    if (age == 2'd0) begin
      entries_start: assume (r2_entries == r3_entries);
    end
  end

  // ----------------------------------------------------------------
  // Claim
  // ----------------------------------------------------------------

  always_comb begin
    head_equal:  assert (r2_head == r3_head);
    count_equal: assert (r2_count == r3_count);
  end

  // ----------------------------------------------------------------
  // Supporting invariants
  // ----------------------------------------------------------------

  // Three-bit pointers at DEPTH 5 and 6 could address a missing entry,
  // and the range checks show that they never do
  always_comb begin
    write_equal:   assert (r2_write == r3_write);
    read_equal:    assert (r2_read == r3_read);
    entries_equal: assert (r2_entries == r3_entries);
    write_range:   assert (r2_write <= INDEX_BITS'(DEPTH - 1));
    read_range:    assert (r2_read <= INDEX_BITS'(DEPTH - 1));
  end

endmodule
