// ------------------------------------------------------------------
// fulmar_axi_lite.sv : AXI4-Lite slave for the register file
// ------------------------------------------------------------------

module fulmar_axi_lite (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [12:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic        access_start,
  output logic        access_write,
  output logic [12:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        b_accept;
  logic        r_accept;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [12:0] write_address;
  logic [12:0] read_address;

  logic        write_issued;
  logic        read_issued;
  logic        write_waiting;
  logic        read_waiting;
  logic        issue_write;
  logic        issue_read;
  logic        access_busy;

  // ----------------------------------------------------------------
  // Channel handshakes
  // ----------------------------------------------------------------

  assign aw_accept = cfg_awvalid & cfg_awready;
  assign w_accept  = cfg_wvalid & cfg_wready;
  assign ar_accept = cfg_arvalid & cfg_arready;
  assign b_accept  = cfg_bvalid & cfg_bready;
  assign r_accept  = cfg_rvalid & cfg_rready;

  // A request is held until its response has been taken
  assign aw_held_next = aw_accept | (aw_held & ~b_accept);
  assign w_held_next  = w_accept | (w_held & ~b_accept);
  assign ar_held_next = ar_accept | (ar_held & ~r_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      ar_held     <= ar_held_next;
      cfg_awready <= ~aw_held_next;
      cfg_wready  <= ~w_held_next;
      cfg_arready <= ~ar_held_next;
    end
  end

  // ----------------------------------------------------------------
  // Address and data registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      access_wdata  <= '0;
      access_strobe <= '0;
      read_address  <= '0;
    end else begin
      if (aw_accept) begin
        write_address <= cfg_awaddr;
      end
      if (w_accept) begin
        access_wdata  <= cfg_wdata;
        access_strobe <= cfg_wstrb;
      end
      if (ar_accept) begin
        read_address <= cfg_araddr;
      end
    end
  end

  // ----------------------------------------------------------------
  // Access arbitration
  // ----------------------------------------------------------------

  // A complete write goes ahead of a read that is ready in the same cycle
  assign write_waiting = aw_held & w_held & ~write_issued;
  assign read_waiting  = ar_held & ~read_issued;
  assign issue_write   = ~access_busy & write_waiting;
  assign issue_read    = ~access_busy & ~write_waiting & read_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
      read_issued  <= 1'b0;
      access_busy  <= 1'b0;
      access_start <= 1'b0;
      access_write <= 1'b0;
    end else begin
      write_issued <= issue_write | (write_issued & ~b_accept);
      read_issued  <= issue_read | (read_issued & ~r_accept);
      access_busy  <= issue_write | issue_read | (access_busy & ~access_done);
      access_start <= issue_write | issue_read;
      if (issue_write | issue_read) begin
        access_write <= issue_write;
      end
    end
  end

  assign access_address = access_write ? write_address : read_address;

  // ----------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp  <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp  <= RESP_OKAY;
      cfg_rdata  <= '0;
    end else begin
      cfg_bvalid <= (access_done & access_write) | (cfg_bvalid & ~cfg_bready);
      cfg_rvalid <= (access_done & ~access_write) | (cfg_rvalid & ~cfg_rready);
      if (access_done & access_write) begin
        cfg_bresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (access_done & ~access_write) begin
        cfg_rresp <= access_error ? RESP_SLVERR : RESP_OKAY;
        cfg_rdata <= access_rdata;
      end
    end
  end

endmodule
