// ------------------------------------------------------------------
// word_fifo_order_harness.sv : word FIFO keeps push order
// ------------------------------------------------------------------

module word_fifo_order_harness (
  input logic        rst_n,
  input logic        push,
  input logic [31:0] push_data,
  input logic        pop
);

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
  // FIFO as the scaler uses it
  // ----------------------------------------------------------------

  // Width and depth are set where the proof script reads the FIFO. The
  // ports after count are internal signals brought out by the script.
  logic [31:0] head;
  logic [2:0]  count;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [31:0] entry [4];

  fulmar_feature_fifo u_fifo (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .push                 (push),
    .push_data            (push_data),
    .pop                  (pop),
    .head                 (head),
    .count                (count),
    .write_q              (write_index),
    .read_q               (read_index),
    .\g_entry[0].entry_q  (entry[0]),
    .\g_entry[1].entry_q  (entry[1]),
    .\g_entry[2].entry_q  (entry[2]),
    .\g_entry[3].entry_q  (entry[3])
  );

  // The scaler pushes only with room and pops only a held word
  always_comb begin
    if (rst_n) begin
      assume (!(push && !pop && count == 3'd4));
      assume (!(pop && count == 3'd0));
    end
  end

  // ----------------------------------------------------------------
  // One watched word
  // ----------------------------------------------------------------

  // Pushes and pops are numbered modulo 8, which is unambiguous with at
  // most four words held
  (* anyconst *) logic [2:0] watch;

  logic [2:0]  pushes;
  logic [2:0]  pops;
  logic        watched_held;
  logic [31:0] watched_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes       <= '0;
      pops         <= '0;
      watched_held <= 1'b0;
    end else begin
      pushes <= pushes + 3'(push);
      pops   <= pops + 3'(pop);
      if (push && pushes == watch) begin
        watched_held <= 1'b1;
        watched_word <= push_data;
      end else if (pop && pops == watch) begin
        watched_held <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Claim
  // ----------------------------------------------------------------

  // The pop numbered like a push returns that push's word
  always_comb begin
    if (rst_n) begin
      assert (count == pushes - pops);
      if (pop && pops == watch) begin
        assert (watched_held);
        assert (head == watched_word);
      end
    end
  end

  // ----------------------------------------------------------------
  // Supporting invariants
  // ----------------------------------------------------------------

  logic [2:0] watch_age;

  assign watch_age = watch - pops;

  always_comb begin
    if (rst_n) begin
      assert (count <= 3'd4);
      assert (write_index == pushes[1:0]);
      assert (read_index == pops[1:0]);
      assert (watched_held == (watch_age < count));
      if (watched_held) begin
        assert (entry[watch[1:0]] == watched_word);
      end
    end
  end

endmodule
