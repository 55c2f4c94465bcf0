// ------------------------------------------------------------------
// fulmar_line_store.sv : line store macros and access schedule
// ------------------------------------------------------------------

// Rows are kept in slots. Word w of a slot lies in macro (w + r) mod 4
// at address base + w / 4, where r is the rotation of the slot:
//
//   slot    rotation  base at ratio 1.0  base above ratio 1.0
//   Hr 0    0         0                  0
//   Hr 1    1         64                 51
//   O 0     2         128                102
//   O 1     3         192                153
//   Lp      0         --                 204
//
// Input row p is written to Hr slot p mod 2 and output row v to O slot
// v mod 2, each over the row two before it. In a slot handling word j,
// macro (j + k) mod 4 serves offset k:
//
//   cycle            offset 0        offset 1        offset 2        offset 3
//   reads            read Hr 0 (j)   read Hr 1 (j)   read O 0 (j)    read O 1 (j)
//   writes           read Lp (j)     write O (j-dO)  write Hr (j-dH) write Lp (j-5)
//
// A pass with an output row or a gradient row takes both cycles (two
// cycles a word); any other pass has only the reads of Hr and the two
// writes of offsets 2 and 3, in one cycle. The write delays make every
// write land on its fixed offset: dH = 2 + (p mod 2) and dO = 5 + (v mod 2).
// Each macro therefore sees at most one access a cycle, and a row is read
// before it is overwritten. A slot waits until the data of its writes is
// present. After the last word of a pass, slots without reads carry the
// remaining writes, and the next pass starts only when they are done.

module fulmar_line_store (
  input  logic        clk,
  input  logic        logic_clk,
  input  logic        rst_n,
  input  logic        unit_ratio,

  input  logic        read_cycle,
  input  logic        write_cycle,
  input  logic [8:0]  slot,
  input  logic        hr_odd,
  input  logic        o_odd,
  input  logic        read_hr_old,
  input  logic        read_hr_mid,
  input  logic        read_o_old,
  input  logic        read_o_mid,
  input  logic        read_lp,
  input  logic        write_hr,
  input  logic        write_lp,
  input  logic        write_o,
  input  logic        word_take,
  input  logic [31:0] word_data,

  input  logic        lp_push,
  input  logic [31:0] lp_word,
  input  logic        o_push,
  input  logic [31:0] o_word,
  output logic        lp_ready,
  output logic        o_ready,

  output logic [31:0] hr_old_data,
  output logic [31:0] hr_mid_data,
  output logic [31:0] o_old_data,
  output logic [31:0] o_mid_data,
  output logic [31:0] lp_stored_data
);

  // ----------------------------------------------------------------
  // Write data
  // ----------------------------------------------------------------

  logic [31:0] hr_delay_q [3];
  logic [31:0] hr_write_data;
  logic [31:0] lp_write_data;
  logic [31:0] o_write_data;
  logic        lp_pop;
  logic        o_pop;
  logic [2:0]  lp_count;
  logic [2:0]  o_count;

  // Input words wait here for their write slot, which comes two or
  // three slots after their reads
  always_ff @(posedge logic_clk) begin
    if (write_cycle) begin
      hr_delay_q[0] <= word_take ? word_data : 32'd0;
      hr_delay_q[1] <= hr_delay_q[0];
      hr_delay_q[2] <= hr_delay_q[1];
    end
  end

  assign hr_write_data = hr_odd ? hr_delay_q[2] : hr_delay_q[1];
  assign lp_pop        = write_cycle & write_lp;
  assign o_pop         = write_cycle & write_o;

  fulmar_feature_fifo #(
    .WIDTH (32),
    .DEPTH (5)
  ) u_lp_fifo (
    .clk       (logic_clk),
    .rst_n     (rst_n),
    .push      (lp_push),
    .push_data (lp_word),
    .pop       (lp_pop),
    .head      (lp_write_data),
    .count     (lp_count)
  );

  fulmar_feature_fifo #(
    .WIDTH (32),
    .DEPTH (6)
  ) u_o_fifo (
    .clk       (logic_clk),
    .rst_n     (rst_n),
    .push      (o_push),
    .push_data (o_word),
    .pop       (o_pop),
    .head      (o_write_data),
    .count     (o_count)
  );

  assign lp_ready = (lp_count != 3'd0);
  assign o_ready  = (o_count != 3'd0);

  // ----------------------------------------------------------------
  // Requests by offset
  // ----------------------------------------------------------------

  logic [7:0] base_hr1;
  logic [7:0] base_o0;
  logic [7:0] base_o1;
  logic [7:0] base_o_write;
  logic [7:0] base_hr_write;
  logic [6:0] hr_row;
  logic [6:0] lp_row;
  logic [6:0] o_row;
  logic [6:0] read_row;

  localparam logic [7:0] BASE_LP = 8'd204;

  assign base_hr1      = unit_ratio ? 8'd64  : 8'd51;
  assign base_o0       = unit_ratio ? 8'd128 : 8'd102;
  assign base_o1       = unit_ratio ? 8'd192 : 8'd153;
  assign base_o_write  = o_odd ? base_o1 : base_o0;
  assign base_hr_write = hr_odd ? base_hr1 : 8'd0;
  assign hr_row        = 7'((slot - {7'b0, 1'b1, hr_odd}) >> 2);
  assign lp_row        = 7'((slot - 9'd5) >> 2);
  assign o_row         = 7'((slot - 9'd5 - {8'b0, o_odd}) >> 2);
  assign read_row      = slot[8:2];

  logic        offset_valid [4];
  logic        offset_write [4];
  logic [7:0]  offset_addr  [4];
  logic [31:0] offset_data  [4];

  always_comb begin
    offset_write[0] = 1'b0;
    offset_data[0]  = 32'd0;
    if (read_cycle) begin
      offset_valid[0] = hr_odd ? read_hr_mid : read_hr_old;
      offset_addr[0]  = {1'b0, read_row};
    end else begin
      offset_valid[0] = write_cycle & read_lp;
      offset_addr[0]  = BASE_LP + {1'b0, read_row};
    end

    offset_data[1] = o_write_data;
    if (read_cycle) begin
      offset_valid[1] = hr_odd ? read_hr_old : read_hr_mid;
      offset_write[1] = 1'b0;
      offset_addr[1]  = base_hr1 + {1'b0, read_row};
    end else begin
      offset_valid[1] = write_cycle & write_o;
      offset_write[1] = 1'b1;
      offset_addr[1]  = base_o_write + {1'b0, o_row};
    end

    offset_data[2] = hr_write_data;
    if (write_cycle && write_hr) begin
      offset_valid[2] = 1'b1;
      offset_write[2] = 1'b1;
      offset_addr[2]  = base_hr_write + {1'b0, hr_row};
    end else begin
      offset_valid[2] = read_cycle & (o_odd ? read_o_mid : read_o_old);
      offset_write[2] = 1'b0;
      offset_addr[2]  = base_o0 + {1'b0, read_row};
    end

    offset_data[3] = lp_write_data;
    if (write_cycle && write_lp) begin
      offset_valid[3] = 1'b1;
      offset_write[3] = 1'b1;
      offset_addr[3]  = BASE_LP + {1'b0, lp_row};
    end else begin
      offset_valid[3] = read_cycle & (o_odd ? read_o_old : read_o_mid);
      offset_write[3] = 1'b0;
      offset_addr[3]  = base_o1 + {1'b0, read_row};
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  logic [31:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [1:0] offset;
    assign offset = 2'(m) - slot[1:0];

    fulmar_sram #(
      .WORDS (256),
      .BITS  (32)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (offset_valid[offset]),
      .req_write (offset_write[offset]),
      .req_addr  (offset_addr[offset]),
      .req_wdata (offset_data[offset]),
      .req_mask  (1'b0),
      .rdata     (macro_rdata[m])
    );
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  // The word position and slot parities follow the reads to the cycle
  // in which their data is valid (three cycles, four for Lp)
  logic [3:0] read_tag_q [4];

  always_ff @(posedge logic_clk) begin
    read_tag_q[0] <= {slot[1:0], hr_odd, o_odd};
    read_tag_q[1] <= read_tag_q[0];
    read_tag_q[2] <= read_tag_q[1];
    read_tag_q[3] <= read_tag_q[2];
  end

  logic [1:0]  data_lane;
  logic        data_hr_odd;
  logic        data_o_odd;
  logic [31:0] hr0_data;
  logic [31:0] hr1_data;
  logic [31:0] o0_data;
  logic [31:0] o1_data;

  assign data_lane   = read_tag_q[2][3:2];
  assign data_hr_odd = read_tag_q[2][1];
  assign data_o_odd  = read_tag_q[2][0];
  assign hr0_data    = macro_rdata[data_lane];
  assign hr1_data    = macro_rdata[data_lane + 2'd1];
  assign o0_data     = macro_rdata[data_lane + 2'd2];
  assign o1_data     = macro_rdata[data_lane + 2'd3];

  assign hr_old_data    = data_hr_odd ? hr1_data : hr0_data;
  assign hr_mid_data    = data_hr_odd ? hr0_data : hr1_data;
  assign o_old_data     = data_o_odd ? o1_data : o0_data;
  assign o_mid_data     = data_o_odd ? o0_data : o1_data;
  assign lp_stored_data = macro_rdata[read_tag_q[3][3:2]];

endmodule
