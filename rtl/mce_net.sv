// Neighbour network: bank rows to the tiles' row ports, written rows back to the banks.
module mce_net
  import mce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cmd_valid,         // scheduler command, R-2
  input  logic              cmd_prime,
  input  logic              cmd_color,
  input  logic              cmd_half,
  input  logic [1:0]        cmd_slot,
  input  logic [3:0]        cmd_y,
  input  logic [3:0]        cmd_z,
  input  logic              cmd_dump,
  input  logic              cmd_epoch,
  input  logic [1:0]        cmd_high,
  input  logic [1:0]        cmd_low,

  input  logic [15:0][31:0] bank_data,         // bank read registers, R+1

  output logic              rd_valid,          // tile command, R+1
  output logic              rd_prime,
  output logic              rd_color,
  output logic              rd_half,
  output logic [1:0]        rd_slot,
  output logic [3:0]        rd_y,
  output logic [3:0]        rd_z,
  output logic [3:0][31:0]  rd0_data,
  output logic [3:0][31:0]  rd1_data,
  output logic [3:0][31:0]  rd2_data,

  output logic              dump_valid,        // dump rows, R+2
  output logic              dump_epoch,
  output logic [63:0]       dump_data,

  input  logic [3:0]        tile_wr_valid,     // tile write ports, R+8
  input  logic [3:0]        tile_wr_color,
  input  logic [3:0]        tile_wr_half,
  input  logic [3:0][1:0]   tile_wr_slot,
  input  logic [3:0][3:0]   tile_wr_y,
  input  logic [3:0][3:0]   tile_wr_z,
  input  logic [3:0][31:0]  tile_wr_data,
  input  logic [3:0][19:0]  tile_de_sum,
  input  logic [3:0][COUNT_BITS-1:0] tile_de_count,

  input  logic              load_valid,        // two rows of a lattice beat
  input  logic [1:0]        load_high,
  input  logic [1:0]        load_low,
  input  logic [7:0]        load_address,
  input  logic [63:0]       load_data,

  output logic [3:0]        wr_valid,          // by bank high index, R+9
  output logic [3:0][1:0]   wr_low,
  output logic [3:0][7:0]   wr_address,
  output logic [3:0][31:0]  wr_data,
  output logic [3:0]        wr_full,
  output logic [3:0]        wr_color,
  output logic [3:0]        wr_half,
  output logic [3:0]        wr_y_odd,
  output logic [3:0]        wr_z_odd,

  output logic [3:0]        de_valid,          // R+9
  output logic [7:0]        de_slot,
  output logic [79:0]       de_sum,
  output logic [4*COUNT_BITS-1:0] de_count
);

  // COMMAND PIPELINE
  // The address stage holds the command while the banks take their
  // addresses (R-1), the array stage while the macros read (R).
  logic       address_valid_q;
  logic       address_prime_q;
  logic       address_dump_q;
  logic       address_epoch_q;
  logic       address_color_q;
  logic       address_half_q;
  logic [1:0] address_slot_q;
  logic [3:0] address_y_q;
  logic [3:0] address_z_q;
  logic [1:0] address_high_q;
  logic [1:0] address_low_q;

  logic       array_valid_q;
  logic       array_prime_q;
  logic       array_dump_q;
  logic       array_epoch_q;
  logic       array_color_q;
  logic       array_half_q;
  logic [1:0] array_slot_q;
  logic [3:0] array_y_q;
  logic [3:0] array_z_q;
  logic [1:0] array_high_q;
  logic [1:0] array_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      address_prime_q <= 1'b0;
      address_dump_q <= 1'b0;
      array_valid_q <= 1'b0;
      array_prime_q <= 1'b0;
      array_dump_q <= 1'b0;
    end else begin
      address_valid_q <= cmd_valid;
      address_prime_q <= cmd_prime;
      address_dump_q <= cmd_dump;
      array_valid_q <= address_valid_q;
      array_prime_q <= address_prime_q;
      array_dump_q <= address_dump_q;
    end
  end

  always_ff @(posedge clk) begin
    address_epoch_q <= cmd_epoch;
    address_color_q <= cmd_color;
    address_half_q <= cmd_half;
    address_slot_q <= cmd_slot;
    address_y_q <= cmd_y;
    address_z_q <= cmd_z;
    address_high_q <= cmd_high;
    address_low_q <= cmd_low;
    array_epoch_q <= address_epoch_q;
    array_color_q <= address_color_q;
    array_half_q <= address_half_q;
    array_slot_q <= address_slot_q;
    array_y_q <= address_y_q;
    array_z_q <= address_z_q;
    array_high_q <= address_high_q;
    array_low_q <= address_low_q;
  end

  // TILE COMMAND AND READ SELECT, R+1
  logic             rd_valid_q;
  logic             rd_prime_q;
  logic             rd_color_q;
  logic             rd_half_q;
  logic [1:0]       rd_slot_q;
  logic [3:0]       rd_y_q;
  logic [3:0]       rd_z_q;
  logic             rd_dump_q;
  logic             rd_epoch_q;
  logic [2:0][3:0][3:0] select_low_q;     // by port and high index, one-hot
  logic [2:0][1:0][1:0] select_cross_q;   // by port and half, one-hot over the half's rows
  logic [3:0][2:0][2:0] select_tile_q;    // by tile and port, one-hot over two own rows and the crossing row

  // High indices by port
  // Even high indices are the north half of the banks, odd ones the south
  // half, and tiles 0 and 1 are the north tiles.
  logic [2:0][1:0]      base_high;        // read by tile 0
  logic [2:0][1:0]      north_cross;      // north row that the south tiles read
  logic [2:0][1:0]      south_cross;      // south row that the north tiles read
  logic [3:0][2:0][1:0] tile_high;        // by tile and port

  always_comb begin
    base_high[0] = array_high_q + 2'd1;
    base_high[1] = array_high_q;
    base_high[2] = array_high_q + (array_prime_q ? 2'd3 : 2'd0);

    for (int p = 0; p < 3; p++) begin
      north_cross[p] = (base_high[p] + 2'd3) & 2'd2;
      south_cross[p] = base_high[p] | 2'd1;
      for (int k = 0; k < TILES; k++) begin
        tile_high[k][p] = 2'(k) + base_high[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_prime_q <= 1'b0;
      rd_dump_q <= 1'b0;
    end else begin
      rd_valid_q <= array_valid_q;
      rd_prime_q <= array_prime_q;
      rd_dump_q <= array_dump_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_color_q <= array_color_q;
    rd_half_q <= array_half_q;
    rd_slot_q <= array_slot_q;
    rd_y_q <= array_y_q;
    rd_z_q <= array_z_q;
    rd_epoch_q <= array_epoch_q;
    for (int h = 0; h < 4; h++) begin
      select_low_q[0][h] <= 4'b0001 << (array_low_q + 2'd2);
      select_low_q[1][h] <= 4'b0001 << (array_low_q + 2'd3);
      select_low_q[2][h] <= 4'b0001 << (array_low_q + 2'd1);
    end
    for (int p = 0; p < 3; p++) begin
      select_cross_q[p][0] <= 2'b01 << north_cross[p][1];
      select_cross_q[p][1] <= 2'b01 << south_cross[p][1];
    end
    for (int k = 0; k < TILES; k++) begin
      for (int p = 0; p < 3; p++) begin
        if (tile_high[k][p][0] == 1'(k / 2)) begin
          select_tile_q[k][p] <= 3'b001 << tile_high[k][p][1];
        end else begin
          select_tile_q[k][p] <= 3'b100;
        end
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_prime = rd_prime_q;
  assign rd_color = rd_color_q;
  assign rd_half = rd_half_q;
  assign rd_slot = rd_slot_q;
  assign rd_y = rd_y_q;
  assign rd_z = rd_z_q;

  // READ SELECT
  // Each half sends the other half's tiles one row per port, so that only 96
  // bits cross the middle of the spine each way. The selects are one-hot, with
  // a copy for every row of 32 multiplexers, so that no select register has to
  // reach more than one row.
  logic [2:0][3:0][31:0] column_data;      // by port and high index
  logic [2:0][1:0][31:0] cross_data;       // by port and sending half
  logic [2:0][3:0][31:0] port_data;        // by port and tile

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      // Bank of each high index
      for (int h = 0; h < 4; h++) begin
        column_data[p][h] = '0;
        for (int l = 0; l < 4; l++) begin
          column_data[p][h] = column_data[p][h] | ({32{select_low_q[p][h][l]}} & bank_data[4 * h + l]);
        end
      end

      // Row crossing from each half
      for (int half = 0; half < 2; half++) begin
        cross_data[p][half] = '0;
        for (int row = 0; row < 2; row++) begin
          cross_data[p][half] = cross_data[p][half] | ({32{select_cross_q[p][half][row]}} & column_data[p][2 * row + half]);
        end
      end

      // Row of each tile
      for (int k = 0; k < TILES; k++) begin
        port_data[p][k] = {32{select_tile_q[k][p][2]}} & cross_data[p][1 - k / 2];
        for (int row = 0; row < 2; row++) begin
          port_data[p][k] = port_data[p][k] | ({32{select_tile_q[k][p][row]}} & column_data[p][2 * row + k / 2]);
        end
      end
    end
  end

  assign rd0_data = port_data[0];
  assign rd1_data = port_data[1];
  assign rd2_data = port_data[2];

  // DUMP ROWS, R+2
  logic        dump_clk;
  logic        dump_valid_q;
  logic        dump_epoch_q;
  logic [63:0] dump_data_q;

  mce_clock_gate u_dump_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rd_dump_q),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      dump_epoch_q <= 1'b0;
    end else begin
      dump_valid_q <= rd_dump_q;
      dump_epoch_q <= rd_epoch_q;
    end
  end

  always_ff @(posedge dump_clk) begin
    dump_data_q <= {port_data[2][1], port_data[1][0]};
  end

  assign dump_valid = dump_valid_q;
  assign dump_epoch = dump_epoch_q;
  assign dump_data = dump_data_q;

  // WRITE SOURCES
  // Tile k writes its row at high index k+slot+y; a lattice beat writes its
  // even row at load_high and its odd row at the next high index.
  localparam int SOURCES = TILES + 2;

  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0][1:0]       source_high;
  logic [SOURCES-1:0][1:0]       source_low;
  logic [SOURCES-1:0][7:0]       source_address;
  logic [SOURCES-1:0][31:0]      source_data;
  logic [SOURCES-1:0]            source_full;
  logic [SOURCES-1:0]            source_color;
  logic [SOURCES-1:0]            source_half;
  logic [SOURCES-1:0]            source_y_odd;
  logic [SOURCES-1:0]            source_z_odd;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      source_valid[k] = tile_wr_valid[k];
      source_high[k] = 2'(k) + tile_wr_slot[k] + tile_wr_y[k][1:0];
      source_low[k] = {tile_wr_y[k][0], 1'b0} + tile_wr_z[k][1:0];
      source_address[k] = {2'(k), tile_wr_slot[k], tile_wr_y[k][3:2], tile_wr_z[k][3:2]};
      source_data[k] = tile_wr_data[k];
      source_full[k] = 1'b0;
      source_color[k] = tile_wr_color[k];
      source_half[k] = tile_wr_half[k];
      source_y_odd[k] = tile_wr_y[k][0];
      source_z_odd[k] = tile_wr_z[k][0];
    end

    for (int row = 0; row < 2; row++) begin
      source_valid[TILES + row] = load_valid;
      source_high[TILES + row] = load_high + 2'(row);
      source_low[TILES + row] = load_low + 2'(2 * row);
      source_address[TILES + row] = load_address;
      source_data[TILES + row] = load_data[32 * row +: 32];
      source_full[TILES + row] = 1'b1;
      source_color[TILES + row] = 1'b0;
      source_half[TILES + row] = 1'b0;
      source_y_odd[TILES + row] = 1'b0;
      source_z_odd[TILES + row] = 1'b0;
    end
  end

  // WRITE SELECT
  // The mapping gives every high index at most one source a cycle, so the
  // select is an OR of the sources that hit it.
  logic [3:0]       next_valid;
  logic [3:0][1:0]  next_low;
  logic [3:0][7:0]  next_address;
  logic [3:0][31:0] next_data;
  logic [3:0]       next_full;
  logic [3:0]       next_color;
  logic [3:0]       next_half;
  logic [3:0]       next_y_odd;
  logic [3:0]       next_z_odd;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      next_valid[h] = 1'b0;
      next_low[h] = '0;
      next_address[h] = '0;
      next_data[h] = '0;
      next_full[h] = 1'b0;
      next_color[h] = 1'b0;
      next_half[h] = 1'b0;
      next_y_odd[h] = 1'b0;
      next_z_odd[h] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (source_valid[source] && (source_high[source] == 2'(h))) begin
          next_valid[h] = 1'b1;
          next_low[h] = next_low[h] | source_low[source];
          next_address[h] = next_address[h] | source_address[source];
          next_data[h] = next_data[h] | source_data[source];
          next_full[h] = next_full[h] | source_full[source];
          next_color[h] = next_color[h] | source_color[source];
          next_half[h] = next_half[h] | source_half[source];
          next_y_odd[h] = next_y_odd[h] | source_y_odd[source];
          next_z_odd[h] = next_z_odd[h] | source_z_odd[source];
        end
      end
    end
  end

  // NETWORK WRITE REGISTERS, R+9
  logic             write_clk;
  logic [3:0]       wr_valid_q;
  logic [3:0][1:0]  wr_low_q;
  logic [3:0][7:0]  wr_address_q;
  logic [3:0][31:0] wr_data_q;
  logic [3:0]       wr_full_q;
  logic [3:0]       wr_color_q;
  logic [3:0]       wr_half_q;
  logic [3:0]       wr_y_odd_q;
  logic [3:0]       wr_z_odd_q;

  mce_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (|next_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= '0;
    end else begin
      wr_valid_q <= next_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_low_q <= next_low;
    wr_address_q <= next_address;
    wr_data_q <= next_data;
    wr_full_q <= next_full;
    wr_color_q <= next_color;
    wr_half_q <= next_half;
    wr_y_odd_q <= next_y_odd;
    wr_z_odd_q <= next_z_odd;
  end

  assign wr_valid = wr_valid_q;
  assign wr_low = wr_low_q;
  assign wr_address = wr_address_q;
  assign wr_data = wr_data_q;
  assign wr_full = wr_full_q;
  assign wr_color = wr_color_q;
  assign wr_half = wr_half_q;
  assign wr_y_odd = wr_y_odd_q;
  assign wr_z_odd = wr_z_odd_q;

  // ENERGY CHANGES, R+9
  logic             energy_clk;
  logic [3:0]       de_valid_q;
  logic [3:0][1:0]  de_slot_q;
  logic [3:0][19:0] de_sum_q;
  logic [3:0][COUNT_BITS-1:0] de_count_q;

  mce_clock_gate u_energy_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (|tile_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_valid_q <= '0;
    end else begin
      de_valid_q <= tile_wr_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    de_slot_q <= tile_wr_slot;
    de_sum_q <= tile_de_sum;
    de_count_q <= tile_de_count;
  end

  assign de_valid = de_valid_q;
  assign de_slot = de_slot_q;
  assign de_sum = de_sum_q;
  assign de_count = de_count_q;

endmodule
