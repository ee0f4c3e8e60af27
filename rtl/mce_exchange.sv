// Exchange unit: replica energy totals, accept counts and temperature swap rounds.
module mce_exchange
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_write,
  input  logic [1:0]   reg_bank,        // 0 BETA, 1 PERM, 2 ETOTAL, 3 XCHG_SEED
  input  logic [3:0]   reg_index,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic [3:0]   de_valid,
  input  logic [7:0]   de_slot,
  input  logic [79:0]  de_sum,
  input  logic [4*mce_pkg::COUNT_BITS-1:0] de_count,
  input  logic         sweep_start,
  input  logic         xchg_start,
  input  logic         round_odd,
  output logic         xchg_done,
  output logic [255:0] beta_data,
  input  logic [3:0]   rec_temp,
  output logic [31:0]  rec_energy,
  output logic [12:0]  rec_accepts,
  output logic [3:0]   rec_replica,
  output logic [14:0]  swap_mask
);

  localparam logic [1:0] BANK_BETA = 2'd0;
  localparam logic [1:0] BANK_PERM = 2'd1;
  localparam logic [1:0] BANK_ENERGY = 2'd2;
  localparam logic [1:0] BANK_SEED = 2'd3;

  // REGISTER WRITES
  logic write_beta;
  logic write_perm;
  logic write_energy;
  logic write_seed;

  assign write_beta = reg_write & (reg_bank == BANK_BETA);
  assign write_perm = reg_write & (reg_bank == BANK_PERM);
  assign write_energy = reg_write & (reg_bank == BANK_ENERGY);
  assign write_seed = reg_write & (reg_bank == BANK_SEED);

  // ENERGY TOTALS AND ACCEPT COUNTS
  // Tiles own disjoint replicas, so each tile has its own adders. A host write
  // to ETOTAL goes through the adder's output mux of its tile.
  logic [31:0] energy [16];
  logic [12:0] accepts [16];
  logic [31:0] tile_energy [4];
  logic [12:0] tile_accepts [4];

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic [1:0]  slot;
    logic [19:0] sum;
    logic        host_write;

    assign slot = de_slot[2*tile +: 2];
    assign sum = de_sum[20*tile +: 20];
    assign host_write = write_energy & (reg_index[3:2] == 2'(tile));
    assign tile_energy[tile] = host_write ? reg_wdata : energy[{2'(tile), slot}] + {{12{sum[19]}}, sum};

    // A sweep's first energy change arrives long after its sweep_start
    assign tile_accepts[tile] = sweep_start ? 13'd0 : accepts[{2'(tile), slot}] + 13'(de_count[mce_pkg::COUNT_BITS*tile +: mce_pkg::COUNT_BITS]);
  end

  for (genvar replica = 0; replica < 16; replica++) begin : g_replica
    logic        hit;
    logic        energy_enable;
    logic        accepts_enable;
    logic        energy_clk;
    logic        accepts_clk;
    logic [31:0] energy_q;
    logic [12:0] accepts_q;

    assign hit = de_valid[replica/4] & (de_slot[2*(replica/4) +: 2] == 2'(replica % 4));
    assign energy_enable = hit | (write_energy & (reg_index == 4'(replica)));
    assign accepts_enable = hit | sweep_start;

    mce_clock_gate u_energy_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (energy_enable),
      .test_enable (scan_en),
      .gated_clk   (energy_clk)
    );

    mce_clock_gate u_accepts_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (accepts_enable),
      .test_enable (scan_en),
      .gated_clk   (accepts_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy_q <= '0;
      end else begin
        energy_q <= tile_energy[replica/4];
      end
    end

    always_ff @(posedge accepts_clk or negedge rst_n) begin
      if (!rst_n) begin
        accepts_q <= '0;
      end else begin
        accepts_q <= tile_accepts[replica/4];
      end
    end

    assign energy[replica] = energy_q;
    assign accepts[replica] = accepts_q;
  end

  // BETAS BY TEMPERATURE
  logic [15:0] beta [16];

  for (genvar temperature = 0; temperature < 16; temperature++) begin : g_beta
    logic        enable;
    logic        beta_clk;
    logic [15:0] beta_q;

    assign enable = write_beta & (reg_index == 4'(temperature));

    mce_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (beta_clk)
    );

    always_ff @(posedge beta_clk or negedge rst_n) begin
      if (!rst_n) begin
        beta_q <= '0;
      end else begin
        beta_q <= reg_wdata[15:0];
      end
    end

    assign beta[temperature] = beta_q;
  end

  // REPLICA OF EACH TEMPERATURE, WRITTEN BELOW
  logic [3:0] perm_q [16];

  // PAIR ISSUE
  // Slots 0 to 7 carry the pairs (t, t+1) with t = 2 * slot + round_odd. A
  // round is one pass over the slots, and so is a refresh of beta_data after a
  // BETA or PERM write, which takes the even pairs and never swaps. A write
  // during a refresh starts it again.
  logic       host_refresh;
  logic       issue_active_q;
  logic       issue_refresh_q;
  logic [2:0] issue_slot_q;
  logic       round_odd_q;
  logic       issue_pair;

  assign host_refresh = write_beta | write_perm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active_q <= 1'b0;
      issue_refresh_q <= 1'b0;
      issue_slot_q <= '0;
      round_odd_q <= 1'b0;
    end else if (xchg_start | host_refresh) begin
      issue_active_q <= 1'b1;
      issue_refresh_q <= host_refresh;
      issue_slot_q <= '0;
      round_odd_q <= xchg_start & round_odd;
    end else if (issue_active_q) begin
      issue_active_q <= (issue_slot_q != 3'd7);
      issue_slot_q <= issue_slot_q + 3'd1;
    end
  end

  // Slot 7 of an odd round would pair temperature 15 with 16
  assign issue_pair = issue_active_q & ~(round_odd_q & (issue_slot_q == 3'd7));

  // EXCHANGE XORSHIFT
  // Advanced once per pair of a round, in increasing t
  logic [31:0] seed_q;
  logic [31:0] seed_next;

  mce_xorshift u_xorshift (
    .state      (seed_q),
    .next_state (seed_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_q <= XCHG_SEED_RESET;
    end else if (write_seed) begin
      seed_q <= reg_wdata;
    end else if (issue_pair & ~issue_refresh_q) begin
      seed_q <= seed_next;
    end
  end

  // PAIR PIPELINE
  logic select_pair_q;
  logic select_refresh_q;
  logic difference_pair_q;
  logic difference_refresh_q;
  logic decide_pair_q;
  logic decide_refresh_q;
  logic decide_last_q;
  logic xchg_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pair_q <= 1'b0;
      select_refresh_q <= 1'b0;
      difference_pair_q <= 1'b0;
      difference_refresh_q <= 1'b0;
      decide_pair_q <= 1'b0;
      decide_refresh_q <= 1'b0;
    end else begin
      select_pair_q <= issue_pair;
      select_refresh_q <= issue_refresh_q;
      difference_pair_q <= select_pair_q;
      difference_refresh_q <= select_refresh_q;
      decide_pair_q <= difference_pair_q;
      decide_refresh_q <= difference_refresh_q;
    end
  end

  logic round_busy;
  logic pair_clk;

  assign round_busy = issue_pair | select_pair_q | difference_pair_q;

  mce_clock_gate u_pair_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (round_busy),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Replicas and betas of the pair. One of t and t+1 is even and the other odd,
  // so each is read from its own half of the temperatures.
  logic [2:0]  even_index;
  logic [2:0]  odd_index;
  logic [3:0]  even_replica;
  logic [3:0]  odd_replica;
  logic [15:0] even_beta;
  logic [15:0] odd_beta;

  assign even_index = issue_slot_q + {2'd0, round_odd_q};
  assign odd_index = issue_slot_q;
  assign even_replica = perm_q[{even_index, 1'b0}];
  assign odd_replica = perm_q[{odd_index, 1'b1}];
  assign even_beta = beta[{even_index, 1'b0}];
  assign odd_beta = beta[{odd_index, 1'b1}];

  logic [2:0]  select_slot_q;
  logic [3:0]  select_low_replica_q;
  logic [3:0]  select_high_replica_q;
  logic [15:0] select_low_beta_q;
  logic [15:0] select_high_beta_q;
  logic [6:0]  select_uniform_q;

  always_ff @(posedge pair_clk) begin
    select_slot_q <= issue_slot_q;
    select_low_replica_q <= round_odd_q ? odd_replica : even_replica;
    select_high_replica_q <= round_odd_q ? even_replica : odd_replica;
    select_low_beta_q <= round_odd_q ? odd_beta : even_beta;
    select_high_beta_q <= round_odd_q ? even_beta : odd_beta;
    select_uniform_q <= seed_next[31:25];
  end

  // Energy and beta differences
  logic [31:0] energy_difference;
  logic        difference_in_range;
  logic [15:0] energy_saturated;

  assign energy_difference = energy[select_low_replica_q] - energy[select_high_replica_q];
  assign difference_in_range = (energy_difference[31:15] == '0) | (energy_difference[31:15] == '1);
  assign energy_saturated = difference_in_range ? energy_difference[15:0] : {energy_difference[31], {15{~energy_difference[31]}}};

  logic [2:0]  difference_slot_q;
  logic [3:0]  difference_low_replica_q;
  logic [3:0]  difference_high_replica_q;
  logic [15:0] difference_low_beta_q;
  logic [15:0] difference_high_beta_q;
  logic [15:0] difference_energy_q;
  logic [16:0] difference_beta_q;
  logic [6:0]  difference_uniform_q;

  always_ff @(posedge pair_clk) begin
    difference_slot_q <= select_slot_q;
    difference_low_replica_q <= select_low_replica_q;
    difference_high_replica_q <= select_high_replica_q;
    difference_low_beta_q <= select_low_beta_q;
    difference_high_beta_q <= select_high_beta_q;
    difference_energy_q <= energy_saturated;
    difference_beta_q <= {1'b0, select_high_beta_q} - {1'b0, select_low_beta_q};
    difference_uniform_q <= select_uniform_q;
  end

  // Product and threshold
  logic signed [31:0] product;
  logic [15:0]        scaled;
  logic [11:0]        threshold;

  // A 17-bit beta difference times a 16-bit energy difference fits 32 bits
  assign product = $signed(difference_beta_q) * $signed(difference_energy_q);
  assign scaled = 16'(product >>> 16);

  mce_neglog_rom u_neglog (
    .index (difference_uniform_q),
    .value (threshold)
  );

  logic [2:0]  decide_slot_q;
  logic [3:0]  decide_low_replica_q;
  logic [3:0]  decide_high_replica_q;
  logic [15:0] decide_low_beta_q;
  logic [15:0] decide_high_beta_q;
  logic [15:0] decide_product_q;
  logic [11:0] decide_threshold_q;

  always_ff @(posedge pair_clk) begin
    decide_slot_q <= difference_slot_q;
    decide_low_replica_q <= difference_low_replica_q;
    decide_high_replica_q <= difference_high_replica_q;
    decide_low_beta_q <= difference_low_beta_q;
    decide_high_beta_q <= difference_high_beta_q;
    decide_product_q <= scaled;
    decide_threshold_q <= threshold;
  end

  // Decision
  logic       swap;
  logic [3:0] decide_low;
  logic [3:0] low_destination;
  logic [3:0] high_destination;

  assign swap = decide_pair_q & ~decide_refresh_q & ($signed(decide_product_q) <= $signed({4'd0, decide_threshold_q}));
  assign decide_low = {decide_slot_q, round_odd_q};
  assign low_destination = swap ? decide_high_replica_q : decide_low_replica_q;
  assign high_destination = swap ? decide_low_replica_q : decide_high_replica_q;

  // PERMUTATION AND SWAP MASK
  // The pairs of a round are disjoint, so a swap never meets a later read of
  // its own temperatures.
  logic [14:0] swap_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int temperature = 0; temperature < 16; temperature++) begin
        perm_q[temperature] <= 4'(temperature);
      end
    end else if (write_perm) begin
      perm_q[reg_index] <= reg_wdata[3:0];
    end else if (swap) begin
      perm_q[decide_low] <= decide_high_replica_q;
      perm_q[decide_low + 4'd1] <= decide_low_replica_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_mask_q <= '0;
    end else if (xchg_start) begin
      swap_mask_q <= '0;
    end else if (swap) begin
      swap_mask_q[decide_low] <= 1'b1;
    end
  end

  // The decision of the last slot writes the last betas
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_last_q <= 1'b0;
      xchg_done_q <= 1'b0;
    end else begin
      decide_last_q <= difference_pair_q & ~difference_refresh_q & (difference_slot_q == (round_odd_q ? 3'd6 : 3'd7));
      xchg_done_q <= decide_last_q;
    end
  end

  assign xchg_done = xchg_done_q;

  // BETAS BY REPLICA
  // Each decided pair writes beta[t] to the replica that ends at t and beta[t+1]
  // to the one at t+1, so beta_data keeps beta[t] at replica perm[t].
  for (genvar replica = 0; replica < 16; replica++) begin : g_beta_data
    logic        low_match;
    logic        high_match;
    logic        enable;
    logic        beta_data_clk;
    logic [15:0] beta_data_q;

    assign low_match = decide_pair_q & (low_destination == 4'(replica));
    assign high_match = decide_pair_q & (high_destination == 4'(replica));
    assign enable = low_match | high_match;

    mce_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (beta_data_clk)
    );

    always_ff @(posedge beta_data_clk or negedge rst_n) begin
      if (!rst_n) begin
        beta_data_q <= '0;
      end else begin
        beta_data_q <= low_match ? decide_low_beta_q : decide_high_beta_q;
      end
    end

    assign beta_data[16*replica +: 16] = beta_data_q;
  end

  // REGISTER READ
  always_comb begin
    case (reg_bank)
      BANK_BETA: reg_rdata = {16'd0, beta[reg_index]};
      BANK_PERM: reg_rdata = {28'd0, perm_q[reg_index]};
      BANK_ENERGY: reg_rdata = energy[reg_index];
      default: reg_rdata = seed_q;
    endcase
  end

  // OBSERVABLE RECORD
  assign rec_replica = perm_q[rec_temp];
  assign rec_energy = energy[rec_replica];
  assign rec_accepts = accepts[rec_replica];
  assign swap_mask = swap_mask_q;

endmodule
