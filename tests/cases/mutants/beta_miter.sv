// The tile against a mutated copy, compared at the Booth digits of the delta
// stage whenever delta_valid_q is high. The proof script joins the three
// wires below to the copies' registers.
module beta_miter
  import mce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_valid,
  input  logic        rd_prime,
  input  logic        rd_color,
  input  logic        rd_half,
  input  logic [1:0]  rd_slot,
  input  logic [3:0]  rd_y,
  input  logic [3:0]  rd_z,
  input  logic [31:0] rd0_data,
  input  logic [31:0] rd1_data,
  input  logic [31:0] rd2_data,
  input  logic [63:0] beta_data,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        differ,
  // Joined to every write-back output, so that the front end keeps the
  // copies whole; the proof script takes it off the ports again
  output logic [1:0]  kept
);

  // Scan is held off, as in every functional run
  localparam logic       SCAN_EN = 1'b0;
  localparam logic       TEST_MODE = 1'b0;
  localparam logic [3:0] SCAN_IN = 4'd0;

  // Left undriven: joined to u_gold.delta_valid_q and to the digit registers
  // {delta_beta_negate_q, delta_beta_one_q, delta_beta_two_q} of each copy
  wire        gold_valid;
  wire [24:0] gold_digits;
  wire [24:0] mutant_digits;

  logic [64+COUNT_BITS:0] gold_out;
  logic [64+COUNT_BITS:0] mutant_out;

  mce_tile u_gold (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (SCAN_EN),
    .test_mode  (TEST_MODE),
    .scan_in    (SCAN_IN),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data),
    .rd1_data   (rd1_data),
    .rd2_data   (rd2_data),
    .beta_data  (beta_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (gold_out[0]),
    .wr_color   (gold_out[1]),
    .wr_half    (gold_out[2]),
    .wr_slot    (gold_out[4:3]),
    .wr_y       (gold_out[8:5]),
    .wr_z       (gold_out[12:9]),
    .wr_data    (gold_out[44:13]),
    .de_sum     (gold_out[64:45]),
    .de_count   (gold_out[64+COUNT_BITS:65])
  );

  mce_tile_mutant u_mutant (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (SCAN_EN),
    .test_mode  (TEST_MODE),
    .scan_in    (SCAN_IN),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data),
    .rd1_data   (rd1_data),
    .rd2_data   (rd2_data),
    .beta_data  (beta_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (mutant_out[0]),
    .wr_color   (mutant_out[1]),
    .wr_half    (mutant_out[2]),
    .wr_slot    (mutant_out[4:3]),
    .wr_y       (mutant_out[8:5]),
    .wr_z       (mutant_out[12:9]),
    .wr_data    (mutant_out[44:13]),
    .de_sum     (mutant_out[64:45]),
    .de_count   (mutant_out[64+COUNT_BITS:65])
  );

  assign kept = {^gold_out, ^mutant_out};
  assign differ = gold_valid && (gold_digits != mutant_digits);

endmodule
