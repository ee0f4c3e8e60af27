// One site lane of the move tile, from proposal to acceptance.
module mce_tile_lane
  import mce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              propose_clk,        // gated stage clocks, R+3 to R+7
  input  logic              energy_clk,
  input  logic              delta_clk,
  input  logic              product_clk,
  input  logic              accept_clk,
  input  logic              update,             // update command in the input register
  input  logic              seed_write,
  input  logic [31:0]       seed,
  input  logic              half,
  input  logic              parity,
  input  logic [31:0]       prev_row,
  input  logic [31:0]       cur_row,
  input  logic [31:0]       next_row,           // rd0, row (y+1, z)
  input  logic [31:0]       below_row,          // rd1, row (y, z-1)
  input  logic [31:0]       above_row,          // rd2, row (y, z+1)
  input  logic [15:0][15:0] coupling,           // J[a][b] at 4a+b
  input  logic [3:0][15:0]  field,
  input  logic [7:0]        beta_negate,        // Booth digits of the product stage's beta
  input  logic [8:0]        beta_one,
  input  logic [7:0]        beta_two,
  output logic [1:0]        accept_species_q,
  output logic              accept_move_q,
  output logic [15:0]       accept_delta_q
);

  localparam logic [3:0] SITE_BASE = 4'(2 * LANE);
  localparam logic [3:0] HALF_STEP = 4'(2 * LANES);

  localparam logic [19:0] ENERGY_BIAS = 20'h90001;   // 1 - 6 * 2^16 - 2 * 2^15 modulo 2^20
  localparam logic [31:0] PRODUCT_BIAS = 32'hAAAB0000;   // -(4^9 - 1) / 3 * 2^16 modulo 2^32

  function automatic logic [1:0] species_at(input logic [31:0] row, input logic [3:0] x);
    species_at = row[{x, 1'b0} +: 2];
  endfunction

  // XORSHIFT STATE
  logic        state_enable;
  logic        state_clk;
  logic [31:0] state_q;
  logic [31:0] state_next;

  assign state_enable = update | seed_write;

  mce_clock_gate u_state_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  mce_xorshift u_xorshift (
    .state      (state_q),
    .next_state (state_next)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= LANE_SEED_BASE + 32'(LANE);
    end else if (seed_write) begin
      state_q <= seed;
    end else begin
      state_q <= state_next;
    end
  end

  // NEIGHBOURS AND PROPOSAL
  logic [3:0]      site;
  logic [1:0]      old_species;
  logic [1:0]      new_species;
  logic [5:0][1:0] neighbours;

  assign site = SITE_BASE + (half ? HALF_STEP : 4'd0) + {3'd0, parity};
  assign old_species = species_at(cur_row, site);
  assign new_species = state_next[1:0];
  assign neighbours[0] = species_at(cur_row, site - 4'd1);
  assign neighbours[1] = species_at(cur_row, site + 4'd1);
  assign neighbours[2] = species_at(prev_row, site);
  assign neighbours[3] = species_at(next_row, site);
  assign neighbours[4] = species_at(below_row, site);
  assign neighbours[5] = species_at(above_row, site);

  // Coupling differences J[s'][k] - J[s][k] for the four neighbour species
  logic [3:0][16:0] coupling_difference;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [15:0] value_new;
      logic [15:0] value_old;
      value_new = coupling[{new_species, 2'(column)}];
      value_old = coupling[{old_species, 2'(column)}];
      coupling_difference[column] = {value_new[15], value_new} - {value_old[15], value_old};
    end
  end

  logic [1:0]       propose_old_q;
  logic [1:0]       propose_new_q;
  logic [5:0][1:0]  propose_neighbours_q;
  logic [6:0]       propose_uniform_q;
  logic [3:0][16:0] propose_coupling_q;

  always_ff @(posedge propose_clk) begin
    propose_old_q <= old_species;
    propose_new_q <= new_species;
    propose_neighbours_q <= neighbours;
    propose_uniform_q <= state_next[31:25];
    propose_coupling_q <= coupling_difference;
  end

  // ENERGY OPERANDS
  // Operands are taken as offset binary, the differences as value + 2^16 and
  // the fields as value + 2^15, with h[s] inverted in place of negated.
  logic [15:0]      field_new;
  logic [15:0]      field_old;
  logic [8:0][19:0] operands;

  assign field_new = field[propose_new_q];
  assign field_old = field[propose_old_q];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic [16:0] value;
      value = propose_coupling_q[propose_neighbours_q[index]];
      operands[index] = {3'd0, ~value[16], value[15:0]};
    end
    operands[6] = {4'd0, ~field_new[15], field_new[14:0]};
    operands[7] = {4'd0, field_old[15], ~field_old[14:0]};
    operands[8] = ENERGY_BIAS;
  end

  // CARRY-SAVE TREE, 9 WORDS TO 2
  // 20 bits hold every energy change exactly, since |dE| < 14 * 2^15 < 2^19.
  logic [5:0][19:0] level1;
  logic [3:0][19:0] level2;
  logic [2:0][19:0] level3;
  logic [1:0][19:0] level4;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    mce_tile_csa u_csa (
      .a     (operands[3*group]),
      .b     (operands[3*group+1]),
      .c     (operands[3*group+2]),
      .sum   (level1[2*group]),
      .carry (level1[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level2
    mce_tile_csa u_csa (
      .a     (level1[3*group]),
      .b     (level1[3*group+1]),
      .c     (level1[3*group+2]),
      .sum   (level2[2*group]),
      .carry (level2[2*group+1])
    );
  end

  mce_tile_csa u_csa_level3 (
    .a     (level2[0]),
    .b     (level2[1]),
    .c     (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );
  assign level3[2] = level2[3];

  mce_tile_csa u_csa_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  logic [19:0] energy_sum_q;
  logic [19:1] energy_carry_q;   // a carry vector has no bit 0
  logic [1:0]  energy_old_q;
  logic [1:0]  energy_new_q;
  logic [6:0]  energy_uniform_q;

  always_ff @(posedge energy_clk) begin
    energy_sum_q <= level4[0];
    energy_carry_q <= level4[1][19:1];
    energy_old_q <= propose_old_q;
    energy_new_q <= propose_new_q;
    energy_uniform_q <= propose_uniform_q;
  end

  // FINAL ADD AND SATURATION
  logic [19:0] energy_total;
  logic        in_range;
  logic [15:0] saturated;

  assign energy_total = energy_sum_q + {energy_carry_q, 1'b0};
  assign in_range = (energy_total[19:15] == 5'b00000) | (energy_total[19:15] == 5'b11111);
  assign saturated = in_range ? energy_total[15:0] : {energy_total[19], {15{~energy_total[19]}}};

  logic [15:0] delta_value_q;
  logic [1:0]  delta_old_q;
  logic [1:0]  delta_new_q;
  logic [6:0]  delta_uniform_q;

  always_ff @(posedge delta_clk) begin
    delta_value_q <= saturated;
    delta_old_q <= energy_old_q;
    delta_new_q <= energy_new_q;
    delta_uniform_q <= energy_uniform_q;
  end

  // BETA PRODUCT
  // Radix-4 Booth digits of the beta come recoded from the tile. Each partial
  // product is kept as offset binary (value + 2^16) and PRODUCT_BIAS removes
  // the nine offsets again modulo 2^32.
  logic [8:0][16:0] partial;
  logic [31:0]      negate_bits;
  logic [31:0]      product;
  logic [15:0]      scaled;

  always_comb begin
    negate_bits = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic [16:0] magnitude;
      magnitude = ({17{beta_one[digit]}} & {delta_value_q[15], delta_value_q}) | ({17{beta_two[digit]}} & {delta_value_q, 1'b0});
      partial[digit] = magnitude ^ {17{beta_negate[digit]}};
      negate_bits[2*digit] = beta_negate[digit];
    end
    partial[8] = {17{beta_one[8]}} & {delta_value_q[15], delta_value_q};
  end

  always_comb begin
    product = PRODUCT_BIAS + negate_bits;
    for (int digit = 0; digit < 9; digit++) begin
      product = product + (32'({~partial[digit][16], partial[digit][15:0]}) << (2 * digit));
    end
  end

  assign scaled = product[31:16];

  logic [15:0] product_scaled_q;
  logic [15:0] product_delta_q;
  logic [1:0]  product_old_q;
  logic [1:0]  product_new_q;
  logic [6:0]  product_uniform_q;

  always_ff @(posedge product_clk) begin
    product_scaled_q <= scaled;
    product_delta_q <= delta_value_q;
    product_old_q <= delta_old_q;
    product_new_q <= delta_new_q;
    product_uniform_q <= delta_uniform_q;
  end

  // ACCEPTANCE
  logic [11:0] threshold;
  logic        accept;

  mce_neglog_rom u_neglog (
    .index (product_uniform_q),
    .value (threshold)
  );

  assign accept = (product_new_q != product_old_q) & ($signed(product_scaled_q) <= $signed({4'd0, threshold}));

  always_ff @(posedge accept_clk) begin
    accept_species_q <= accept ? product_new_q : product_old_q;
    accept_move_q <= accept;
    accept_delta_q <= accept ? product_delta_q : 16'd0;
  end

endmodule
