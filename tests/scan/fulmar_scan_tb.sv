// ------------------------------------------------------------------
// fulmar_scan_tb.sv : scan shift test of the routed netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fulmar_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MARGIN     = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * (MAX_LENGTH + MARGIN);

  logic        clk = 1'b0;
  logic        clk_cfg;
  logic        rst_n;
  logic        rst_cfg_n;
  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tlast;
  logic        pix_tuser;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready;
  logic        det_tlast;
  logic [12:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [12:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fulmar dut (.*);

  // ------------------------------------------------------------------
  // Shift clock, 25 MHz on both ports
  // ------------------------------------------------------------------

  always #20 clk = ~clk;

  assign clk_cfg = clk;

  // ------------------------------------------------------------------
  // Expected lengths
  // ------------------------------------------------------------------

  logic [31:0] expected [CHAINS];
  string       lengths_file;
  int          longest;

  task automatic read_lengths();
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths= file of expected chain lengths");
      $fatal(1);
    end

    foreach (expected[chain]) begin
      expected[chain] = 'x;
    end
    $readmemh(lengths_file, expected);

    longest = 0;
    foreach (expected[chain]) begin
      if ($isunknown(expected[chain]) || expected[chain] == 0 || expected[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL %s gives no usable length for chain %0d", lengths_file, chain);
        $fatal(1);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // Cycle c drives stimulus[c] a half period before the rising edge and
  // samples response[c] 5 ns before it, in the low phase, while every
  // lockup latch is transparent. A chain of L stages therefore gives
  // response[c] = stimulus[c - L].
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  int                random_cycles;
  int                level_cycles;
  int                cycles;

  task automatic shift();
    random_cycles = longest + MARGIN;
    level_cycles  = longest + MARGIN;
    cycles        = random_cycles + 2 * level_cycles;

    // Random bits, then all ones, then all zeros
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < random_cycles) begin
        stimulus[cycle] = CHAINS'($urandom);
      end else if (cycle < random_cycles + level_cycles) begin
        stimulus[cycle] = '1;
      end else begin
        stimulus[cycle] = '0;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stimulus[cycle];
      #15;
      response[cycle] = scan_out;
    end
  endtask

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic string phase(int cycle);
    if (cycle < random_cycles) begin
      return "random";
    end
    if (cycle < random_cycles + level_cycles) begin
      return "ones";
    end
    return "zeros";
  endfunction

  // Smallest delay that reproduces the whole stimulus of a chain, or -1
  function automatic int measure(int chain);
    for (int delay = 0; delay < random_cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = response[cycle][chain] === stimulus[cycle - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failed = 0;

  task automatic check(int chain);
    int length = expected[chain];
    int measured = measure(chain);
    int mismatches = 0;
    int unknown = 0;
    int first = -1;

    // Every bit after the chain has filled
    for (int cycle = length; cycle < cycles; cycle++) begin
      logic bit_out = response[cycle][chain];
      if (bit_out !== stimulus[cycle - length][chain]) begin
        mismatches++;
        if ($isunknown(bit_out)) begin
          unknown++;
        end
        if (first < 0) begin
          first = cycle;
        end
      end
    end

    if (mismatches == 0 && measured == length) begin
      $display("chain %0d length %0d ok", chain, measured);
      return;
    end

    failed++;
    if (measured >= 0) begin
      $display("chain %0d length %0d FAIL: scan_out[%0d] repeats scan_in[%0d] after %0d cycles, expected %0d (%s%0d)",
               chain, measured, chain, chain, measured, length, measured > length ? "+" : "-",
               measured > length ? measured - length : length - measured);
    end else begin
      $display("chain %0d length %0d FAIL: no delay below %0d cycles reproduces scan_in[%0d]", chain, length,
               random_cycles, chain);
    end
    if (mismatches != 0) begin
      $display("chain %0d %0d of %0d bits differ, %0d unknown, first at cycle %0d (%s pattern in, %b out)",
               chain, mismatches, cycles - length, unknown, first, phase(first - length),
               response[first][chain]);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    rst_n       = 1'b0;
    rst_cfg_n   = 1'b0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;
    pix_tdata   = '0;
    pix_tvalid  = 1'b0;
    pix_tlast   = 1'b0;
    pix_tuser   = 1'b0;
    det_tready  = 1'b0;
    cfg_awaddr  = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    cfg_araddr  = '0;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;

    read_lengths();

    // Reset pulse, then resets held inactive for the whole shift
    repeat (2) @(negedge clk);
    rst_n     = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2) @(negedge clk);

    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end

    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift check failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
