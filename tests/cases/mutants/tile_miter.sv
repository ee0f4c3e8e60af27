// The tile against a mutated copy, compared at the ports that the interface defines.
module tile_miter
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
  output logic        differ
);

  // Scan is held off, as in every functional run
  localparam logic       SCAN_EN = 1'b0;
  localparam logic       TEST_MODE = 1'b0;
  localparam logic [3:0] SCAN_IN = 4'd0;

  typedef struct packed {
    logic                  valid;
    logic                  color;
    logic                  half;
    logic [1:0]            slot;
    logic [3:0]            y;
    logic [3:0]            z;
    logic [31:0]           data;
    logic [19:0]           sum;
    logic [COUNT_BITS-1:0] count;
  } write_t;

  write_t gold;
  write_t mutant;
  logic [3:0] gold_scan;
  logic [3:0] mutant_scan;

  mce_tile u_gold (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (SCAN_EN),
    .test_mode  (TEST_MODE),
    .scan_in    (SCAN_IN),
    .scan_out   (gold_scan),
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
    .wr_valid   (gold.valid),
    .wr_color   (gold.color),
    .wr_half    (gold.half),
    .wr_slot    (gold.slot),
    .wr_y       (gold.y),
    .wr_z       (gold.z),
    .wr_data    (gold.data),
    .de_sum     (gold.sum),
    .de_count   (gold.count)
  );

  mce_tile_mutant u_mutant (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (SCAN_EN),
    .test_mode  (TEST_MODE),
    .scan_in    (SCAN_IN),
    .scan_out   (mutant_scan),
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
    .wr_valid   (mutant.valid),
    .wr_color   (mutant.color),
    .wr_half    (mutant.half),
    .wr_slot    (mutant.slot),
    .wr_y       (mutant.y),
    .wr_z       (mutant.z),
    .wr_data    (mutant.data),
    .de_sum     (mutant.sum),
    .de_count   (mutant.count)
  );

  // Every write-back field counts only with wr_valid
  assign differ = (gold.valid != mutant.valid) || (gold.valid && (gold != mutant));

  always_comb begin
    assert (!differ);
  end

endmodule
