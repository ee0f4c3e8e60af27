// Bank 14 and the network against mutated copies, compared where the engine reads them.
module bank_miter
  import mce_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic                     read_enable,
  input  logic [7:0]               read_address,
  input  logic                     write_valid,
  input  logic [1:0]               write_low,
  input  logic [7:0]               write_address,
  input  logic [31:0]              write_data,
  input  logic                     write_full,
  input  logic                     write_color,
  input  logic                     write_half,
  input  logic                     write_y_odd,
  input  logic                     write_z_odd,

  input  logic                     cmd_valid,
  input  logic                     cmd_prime,
  input  logic                     cmd_color,
  input  logic                     cmd_half,
  input  logic [1:0]               cmd_slot,
  input  logic [3:0]               cmd_y,
  input  logic [3:0]               cmd_z,
  input  logic                     cmd_dump,
  input  logic                     cmd_epoch,
  input  logic [1:0]               cmd_high,
  input  logic [1:0]               cmd_low,
  input  logic [15:0][31:0]        other_data,   // the other banks; entry BANK unused

  input  logic [3:0]               tile_wr_valid,
  input  logic [3:0]               tile_wr_color,
  input  logic [3:0]               tile_wr_half,
  input  logic [3:0][1:0]          tile_wr_slot,
  input  logic [3:0][3:0]          tile_wr_y,
  input  logic [3:0][3:0]          tile_wr_z,
  input  logic [3:0][31:0]         tile_wr_data,
  input  logic [3:0][19:0]         tile_de_sum,
  input  logic [3:0][COUNT_BITS-1:0] tile_de_count,
  input  logic                     load_valid,
  input  logic [1:0]               load_high,
  input  logic [1:0]               load_low,
  input  logic [7:0]               load_address,
  input  logic [63:0]              load_data,

  output logic                     differ
);

  localparam int unsigned BANK = 14;

  // Scan is held off, as in every functional run
  localparam logic SCAN_EN = 1'b0;
  localparam logic TEST_MODE = 1'b0;

  typedef struct packed {
    logic                  rd_valid;
    logic                  rd_prime;
    logic                  rd_color;
    logic                  rd_half;
    logic [1:0]            rd_slot;
    logic [3:0]            rd_y;
    logic [3:0]            rd_z;
    logic                  dump_valid;
    logic [3:0]            wr_valid;
    logic [3:0][1:0]       wr_low;
    logic [3:0][7:0]       wr_address;
    logic [3:0][31:0]      wr_data;
    logic [3:0]            wr_full;
    logic [3:0]            wr_color;
    logic [3:0]            wr_half;
    logic [3:0]            wr_y_odd;
    logic [3:0]            wr_z_odd;
    logic [3:0]            de_valid;
    logic [7:0]            de_slot;
    logic [79:0]           de_sum;
    logic [4*COUNT_BITS-1:0] de_count;
  } control_t;

  typedef struct packed {
    logic [3:0][31:0] rd0_data;
    logic [3:0][31:0] rd1_data;
    logic [3:0][31:0] rd2_data;
  } rows_t;

  typedef struct packed {
    logic        epoch;
    logic [63:0] data;
  } dump_t;

  // CORE RESET
  // One synchronizer feeds both copies, as it feeds every bank of the engine
  logic rst_n;

  mce_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (TEST_MODE),
    .rst_n_out (rst_n)
  );

  // BANKS
  logic [31:0] gold_read_data;
  logic [31:0] mutant_read_data;

  mce_bank #(
    .BANK (BANK)
  ) u_gold_bank (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (SCAN_EN),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gold_read_data),
    .write_valid   (write_valid),
    .write_low     (write_low),
    .write_address (write_address),
    .write_data    (write_data),
    .write_full    (write_full),
    .write_color   (write_color),
    .write_half    (write_half),
    .write_y_odd   (write_y_odd),
    .write_z_odd   (write_z_odd)
  );

  mce_bank_mutant #(
    .BANK (BANK)
  ) u_mutant_bank (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (SCAN_EN),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mutant_read_data),
    .write_valid   (write_valid),
    .write_low     (write_low),
    .write_address (write_address),
    .write_data    (write_data),
    .write_full    (write_full),
    .write_color   (write_color),
    .write_half    (write_half),
    .write_y_odd   (write_y_odd),
    .write_z_odd   (write_z_odd)
  );

  logic [15:0][31:0] gold_bank_data;
  logic [15:0][31:0] mutant_bank_data;

  always_comb begin
    gold_bank_data = other_data;
    gold_bank_data[BANK] = gold_read_data;
    mutant_bank_data = other_data;
    mutant_bank_data[BANK] = mutant_read_data;
  end

  // NETWORK
  control_t gold;
  control_t mutant;
  rows_t    gold_rows;
  rows_t    mutant_rows;
  dump_t    gold_dump;
  dump_t    mutant_dump;

  mce_net u_gold_net (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (SCAN_EN),
    .cmd_valid     (cmd_valid),
    .cmd_prime     (cmd_prime),
    .cmd_color     (cmd_color),
    .cmd_half      (cmd_half),
    .cmd_slot      (cmd_slot),
    .cmd_y         (cmd_y),
    .cmd_z         (cmd_z),
    .cmd_dump      (cmd_dump),
    .cmd_epoch     (cmd_epoch),
    .cmd_high      (cmd_high),
    .cmd_low       (cmd_low),
    .bank_data     (gold_bank_data),
    .rd_valid      (gold.rd_valid),
    .rd_prime      (gold.rd_prime),
    .rd_color      (gold.rd_color),
    .rd_half       (gold.rd_half),
    .rd_slot       (gold.rd_slot),
    .rd_y          (gold.rd_y),
    .rd_z          (gold.rd_z),
    .rd0_data      (gold_rows.rd0_data),
    .rd1_data      (gold_rows.rd1_data),
    .rd2_data      (gold_rows.rd2_data),
    .dump_valid    (gold.dump_valid),
    .dump_epoch    (gold_dump.epoch),
    .dump_data     (gold_dump.data),
    .tile_wr_valid (tile_wr_valid),
    .tile_wr_color (tile_wr_color),
    .tile_wr_half  (tile_wr_half),
    .tile_wr_slot  (tile_wr_slot),
    .tile_wr_y     (tile_wr_y),
    .tile_wr_z     (tile_wr_z),
    .tile_wr_data  (tile_wr_data),
    .tile_de_sum   (tile_de_sum),
    .tile_de_count (tile_de_count),
    .load_valid    (load_valid),
    .load_high     (load_high),
    .load_low      (load_low),
    .load_address  (load_address),
    .load_data     (load_data),
    .wr_valid      (gold.wr_valid),
    .wr_low        (gold.wr_low),
    .wr_address    (gold.wr_address),
    .wr_data       (gold.wr_data),
    .wr_full       (gold.wr_full),
    .wr_color      (gold.wr_color),
    .wr_half       (gold.wr_half),
    .wr_y_odd      (gold.wr_y_odd),
    .wr_z_odd      (gold.wr_z_odd),
    .de_valid      (gold.de_valid),
    .de_slot       (gold.de_slot),
    .de_sum        (gold.de_sum),
    .de_count      (gold.de_count)
  );

  mce_net_mutant u_mutant_net (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (SCAN_EN),
    .cmd_valid     (cmd_valid),
    .cmd_prime     (cmd_prime),
    .cmd_color     (cmd_color),
    .cmd_half      (cmd_half),
    .cmd_slot      (cmd_slot),
    .cmd_y         (cmd_y),
    .cmd_z         (cmd_z),
    .cmd_dump      (cmd_dump),
    .cmd_epoch     (cmd_epoch),
    .cmd_high      (cmd_high),
    .cmd_low       (cmd_low),
    .bank_data     (mutant_bank_data),
    .rd_valid      (mutant.rd_valid),
    .rd_prime      (mutant.rd_prime),
    .rd_color      (mutant.rd_color),
    .rd_half       (mutant.rd_half),
    .rd_slot       (mutant.rd_slot),
    .rd_y          (mutant.rd_y),
    .rd_z          (mutant.rd_z),
    .rd0_data      (mutant_rows.rd0_data),
    .rd1_data      (mutant_rows.rd1_data),
    .rd2_data      (mutant_rows.rd2_data),
    .dump_valid    (mutant.dump_valid),
    .dump_epoch    (mutant_dump.epoch),
    .dump_data     (mutant_dump.data),
    .tile_wr_valid (tile_wr_valid),
    .tile_wr_color (tile_wr_color),
    .tile_wr_half  (tile_wr_half),
    .tile_wr_slot  (tile_wr_slot),
    .tile_wr_y     (tile_wr_y),
    .tile_wr_z     (tile_wr_z),
    .tile_wr_data  (tile_wr_data),
    .tile_de_sum   (tile_de_sum),
    .tile_de_count (tile_de_count),
    .load_valid    (load_valid),
    .load_high     (load_high),
    .load_low      (load_low),
    .load_address  (load_address),
    .load_data     (load_data),
    .wr_valid      (mutant.wr_valid),
    .wr_low        (mutant.wr_low),
    .wr_address    (mutant.wr_address),
    .wr_data       (mutant.wr_data),
    .wr_full       (mutant.wr_full),
    .wr_color      (mutant.wr_color),
    .wr_half       (mutant.wr_half),
    .wr_y_odd      (mutant.wr_y_odd),
    .wr_z_odd      (mutant.wr_z_odd),
    .de_valid      (mutant.de_valid),
    .de_slot       (mutant.de_slot),
    .de_sum        (mutant.de_sum),
    .de_count      (mutant.de_count)
  );

  // COMPARE
  // The tiles take rows only with rd_valid or rd_prime, and the host takes
  // dump rows only with dump_valid; every other output counts in every cycle.
  logic rows_taken;

  assign rows_taken = gold.rd_valid || gold.rd_prime;
  assign differ = (gold != mutant)
                  || (rows_taken && (gold_rows != mutant_rows))
                  || (gold.dump_valid && (gold_dump != mutant_dump));

endmodule
