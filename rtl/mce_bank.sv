// Site bank: one two-port SRAM with the read and write registers of its channel.
module mce_bank
  import mce_pkg::*;
#(
  parameter int unsigned BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_valid,   // network write register of this high index
  input  logic [1:0]  write_low,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_full,
  input  logic        write_color,
  input  logic        write_half,
  input  logic        write_y_odd,
  input  logic        write_z_odd
);

  localparam logic [1:0] LOW = 2'(BANK % 4);

  // Bit pairs of the sites x = 2j + p with j in LANES*half .. LANES*half + LANES - 1
  function automatic logic [31:0] site_mask(input logic parity, input logic half);
    logic [31:0] mask;
    for (int x = 0; x < 16; x++) begin
      logic hit;
      hit = (1'(x % 2) == parity) && ((x / 2) / LANES == int'(half));
      mask[2 * x +: 2] = {2{hit}};
    end
    return mask;
  endfunction

  // ENABLES
  // read_done_q marks the cycle after the macro's read, in which A_DOUT
  // carries the data that the read register takes.
  logic read_enable_q;
  logic read_done_q;
  logic write_enable_q;
  logic write_enable;

  assign write_enable = write_valid && (write_low == LOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_done_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      read_done_q <= read_enable_q;
      write_enable_q <= write_enable;
    end
  end

  // READ ADDRESS
  logic       read_clk;
  logic [7:0] read_address_q;

  mce_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  // WRITE DATA, MASK AND ADDRESS
  logic        write_clk;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] write_mask_q;

  mce_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
    write_mask_q <= write_full ? '1 : site_mask(write_color ^ write_y_odd ^ write_z_odd, write_half);
  end

  // SRAM
  logic [31:0] sram_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable_q),
    .A_WEN       (1'b0),
    .A_REN       (read_enable_q),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable_q),
    .B_WEN       (write_enable_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (write_mask_q),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ REGISTER
  // The macro's clock-to-output takes most of the period, so nothing but
  // wire lies in front of the register. Its clock is gated instead: it takes
  // A_DOUT at the edge after each read, and the macro holds A_DOUT between
  // reads, so the register holds what it would hold if it took A_DOUT at
  // every edge. The banks read in about 30% of the cycles of the workload.
  logic        data_clk;
  logic [31:0] rd_data_q;

  mce_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data_q <= sram_data;
  end

  assign read_data = rd_data_q;

  // The gated read register holds what an ungated one would: A_DOUT of the
  // edge before
  assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown($past(sram_data)) |-> (rd_data_q == $past(sram_data)));

  // The macro has no conflict handling between its ports
  assert property (@(posedge clk) disable iff (!rst_n)
    (read_enable_q && write_enable_q) |-> (read_address_q != write_address_q));

endmodule
