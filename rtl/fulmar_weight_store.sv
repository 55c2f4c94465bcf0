// ------------------------------------------------------------------
// fulmar_weight_store.sv : stump and late pair weight store
// ------------------------------------------------------------------

module fulmar_weight_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_valid,
  input  logic [7:0]   read_word,
  output logic [127:0] entries,

  input  logic         weight_request,
  input  logic         weight_write,
  input  logic [9:0]   weight_entry,
  input  logic [31:0]  weight_wdata,
  input  logic [3:0]   weight_strobe,
  output logic         weight_ack,
  output logic [31:0]  weight_rdata
);

  // ----------------------------------------------------------------
  // Request select
  // ----------------------------------------------------------------

  // A weight access takes the port for its cycle. Accesses only come
  // while no camera frame runs, so no window read is displaced.
  logic [1:0]  req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [63:0] req_wdata;
  logic [7:0]  req_mask;

  always_comb begin
    if (weight_request) begin
      req_valid[0] = ~weight_write | ~weight_entry[1];
      req_valid[1] = ~weight_write | weight_entry[1];
      req_addr     = weight_entry[9:2];
    end else begin
      req_valid    = {2{read_valid}};
      req_addr     = read_word;
    end
  end

  assign req_write = weight_request & weight_write;
  assign req_wdata = {weight_wdata, weight_wdata};
  assign req_mask  = weight_entry[0] ? {weight_strobe, 4'b0000} : {4'b0000, weight_strobe};

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  logic [63:0] rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    fulmar_sram #(
      .WORDS      (256),
      .BITS       (64),
      .MASK_BYTES (8)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (req_valid[m]),
      .req_write (req_write),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .req_mask  (req_mask),
      .rdata     (rdata[m])
    );
  end

  // Entry 4w+p sits in bits 32p+31..32p
  assign entries = {rdata[1], rdata[0]};

  // ----------------------------------------------------------------
  // Access acknowledge
  // ----------------------------------------------------------------

  logic [2:0] access_q;
  logic [1:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
    end else begin
      access_q <= {access_q[1:0], weight_request};
    end
  end

  always_ff @(posedge clk) begin
    if (weight_request) begin
      select_q <= weight_entry[1:0];
    end
  end

  assign weight_ack   = access_q[2];
  assign weight_rdata = entries[32*select_q +: 32];

endmodule
