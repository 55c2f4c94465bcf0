// ------------------------------------------------------------------
// fulmar_xcheck_tb.sv : four-state check of control outputs in reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fulmar_xcheck_tb;

  logic        clk = 1'b0;
  logic        clk_cfg = 1'b0;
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

  // Clocks
  always #4.348 clk = ~clk;

  always @(posedge clk) begin
    clk_cfg <= ~clk_cfg;
  end

  // Control outputs that must never be unknown once reset has acted
  logic [9:0] control_outputs;

  assign control_outputs = {pix_tready, det_tvalid, det_tlast, cfg_awready, cfg_wready,
                            cfg_bvalid, cfg_arready, cfg_rvalid, irq, |scan_out};

  int errors = 0;

  task automatic check_known(input string phase);
    if ($isunknown(control_outputs)) begin
      $display("XCHECK FAIL %s: control outputs %b", phase, control_outputs);
      errors++;
    end
  endtask

  initial begin
    // Inputs start unknown, as on a real power-up, except the resets
    rst_n       = 1'b0;
    rst_cfg_n   = 1'b0;
    pix_tdata   = 'x;
    pix_tvalid  = 1'b0;
    pix_tlast   = 1'b0;
    pix_tuser   = 1'b0;
    det_tready  = 1'b0;
    cfg_awaddr  = 'x;
    cfg_awvalid = 1'b0;
    cfg_wdata   = 'x;
    cfg_wstrb   = 'x;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    cfg_araddr  = 'x;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 'x;

    // In reset, after the first clock edges
    repeat (8) @(negedge clk);
    check_known("in reset");

    // After release, over the synchronizers and some idle cycles
    rst_n     = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      check_known("after reset");
    end

    // Core reset alone, then control reset alone
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    check_known("core reset");
    rst_n = 1'b1;
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk);
    check_known("control reset");
    rst_cfg_n = 1'b1;
    repeat (16) begin
      @(negedge clk);
      check_known("after both");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
