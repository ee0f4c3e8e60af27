// Move tile: updates LANES sites a cycle for the four replicas of its slots.
module mce_tile
  import mce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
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
  output logic        wr_valid,
  output logic        wr_color,
  output logic        wr_half,
  output logic [1:0]  wr_slot,
  output logic [3:0]  wr_y,
  output logic [3:0]  wr_z,
  output logic [31:0] wr_data,
  output logic [19:0] de_sum,
  output logic [COUNT_BITS-1:0] de_count
);

  localparam logic LAST_HALF = 1'(HALVES - 1);
  localparam logic [3:0] HALF_STEP = 4'(2 * LANES);

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // RESET
  logic rst_n;

  mce_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // INPUT REGISTERS
  logic        in_rd_valid_q;
  logic        in_rd_prime_q;
  logic        in_rd_color_q;
  logic        in_rd_half_q;
  logic [1:0]  in_rd_slot_q;
  logic [3:0]  in_rd_y_q;
  logic [3:0]  in_rd_z_q;
  logic [31:0] in_rd0_data_q;
  logic [31:0] in_rd1_data_q;
  logic [31:0] in_rd2_data_q;
  logic [63:0] in_beta_data_q;
  logic        in_cfg_valid_q;
  logic [5:0]  in_cfg_addr_q;
  logic [31:0] in_cfg_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_rd_valid_q <= 1'b0;
      in_rd_prime_q <= 1'b0;
      in_cfg_valid_q <= 1'b0;
    end else begin
      in_rd_valid_q <= rd_valid;
      in_rd_prime_q <= rd_prime;
      in_cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_rd_color_q <= rd_color;
    in_rd_half_q <= rd_half;
    in_rd_slot_q <= rd_slot;
    in_rd_y_q <= rd_y;
    in_rd_z_q <= rd_z;
  end

  // Betas change only between sweeps, so they are taken with each command
  logic beta_clk;

  mce_clock_gate u_beta_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (beta_clk)
  );

  always_ff @(posedge beta_clk) begin
    in_beta_data_q <= beta_data;
  end

  // The second half of a row step reuses the rows of the first
  logic row_load;
  logic row_clk;

  assign row_load = (rd_valid & ~rd_half) | rd_prime;

  mce_clock_gate u_row_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    in_rd0_data_q <= rd0_data;
    in_rd1_data_q <= rd1_data;
    in_rd2_data_q <= rd2_data;
  end

  logic cfg_clk;

  mce_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    in_cfg_addr_q <= cfg_addr;
    in_cfg_data_q <= cfg_data;
  end

  // COMMAND DECODE
  logic update;
  logic step_end;
  logic parity;
  logic half;

  assign update = in_rd_valid_q & ~in_rd_prime_q;
  assign step_end = update & (in_rd_half_q == LAST_HALF);
  assign parity = in_rd_color_q ^ in_rd_y_q[0] ^ in_rd_z_q[0];
  assign half = (HALVES > 1) & in_rd_half_q;

  // CONFIGURATION
  logic [15:0][15:0] coupling;
  logic [3:0][15:0]  field;

  mce_tile_tables u_tables (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .write    (in_cfg_valid_q),
    .address  (in_cfg_addr_q),
    .data     (in_cfg_data_q[15:0]),
    .coupling (coupling),
    .field    (field)
  );

  // ROW CACHES
  logic [31:0] prev_row;
  logic [31:0] cur_row;

  mce_tile_rows u_rows (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .prime     (in_rd_prime_q),
    .step_end  (step_end),
    .slot      (in_rd_slot_q),
    .y         (in_rd_y_q),
    .next_row  (in_rd0_data_q),
    .below_row (in_rd1_data_q),
    .above_row (in_rd2_data_q),
    .prev_row  (prev_row),
    .cur_row   (cur_row)
  );

  // PIPELINE VALID
  logic propose_valid_q;
  logic energy_valid_q;
  logic delta_valid_q;
  logic product_valid_q;
  logic accept_valid_q;
  logic out_wr_valid_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      propose_valid_q <= 1'b0;
      energy_valid_q <= 1'b0;
      delta_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      accept_valid_q <= 1'b0;
      out_wr_valid_q <= 1'b0;
    end else begin
      propose_valid_q <= update;
      energy_valid_q <= propose_valid_q;
      delta_valid_q <= energy_valid_q;
      product_valid_q <= delta_valid_q;
      accept_valid_q <= product_valid_q;
      out_wr_valid_q <= accept_valid_q;
    end
  end

  // PIPELINE CLOCK GATES
  logic propose_clk;
  logic energy_clk;
  logic delta_clk;
  logic product_clk;
  logic accept_clk;
  logic output_clk;

  mce_clock_gate u_propose_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (propose_clk)
  );

  mce_clock_gate u_energy_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (propose_valid_q),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  mce_clock_gate u_delta_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (energy_valid_q),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  mce_clock_gate u_product_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (delta_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  mce_clock_gate u_accept_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  mce_clock_gate u_output_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (accept_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // COMMAND FIELDS
  logic       propose_color_q;
  logic       propose_half_q;
  logic [1:0] propose_slot_q;
  logic [3:0] propose_y_q;
  logic [3:0] propose_z_q;
  logic       energy_color_q;
  logic       energy_half_q;
  logic [1:0] energy_slot_q;
  logic [3:0] energy_y_q;
  logic [3:0] energy_z_q;
  logic       delta_color_q;
  logic       delta_half_q;
  logic [1:0] delta_slot_q;
  logic [3:0] delta_y_q;
  logic [3:0] delta_z_q;
  logic       product_color_q;
  logic       product_half_q;
  logic [1:0] product_slot_q;
  logic [3:0] product_y_q;
  logic [3:0] product_z_q;
  logic       accept_color_q;
  logic       accept_half_q;
  logic [1:0] accept_slot_q;
  logic [3:0] accept_y_q;
  logic [3:0] accept_z_q;

  always_ff @(posedge propose_clk) begin
    propose_color_q <= in_rd_color_q;
    propose_half_q <= in_rd_half_q;
    propose_slot_q <= in_rd_slot_q;
    propose_y_q <= in_rd_y_q;
    propose_z_q <= in_rd_z_q;
  end

  always_ff @(posedge energy_clk) begin
    energy_color_q <= propose_color_q;
    energy_half_q <= propose_half_q;
    energy_slot_q <= propose_slot_q;
    energy_y_q <= propose_y_q;
    energy_z_q <= propose_z_q;
  end

  always_ff @(posedge delta_clk) begin
    delta_color_q <= energy_color_q;
    delta_half_q <= energy_half_q;
    delta_slot_q <= energy_slot_q;
    delta_y_q <= energy_y_q;
    delta_z_q <= energy_z_q;
  end

  always_ff @(posedge product_clk) begin
    product_color_q <= delta_color_q;
    product_half_q <= delta_half_q;
    product_slot_q <= delta_slot_q;
    product_y_q <= delta_y_q;
    product_z_q <= delta_z_q;
  end

  always_ff @(posedge accept_clk) begin
    accept_color_q <= product_color_q;
    accept_half_q <= product_half_q;
    accept_slot_q <= product_slot_q;
    accept_y_q <= product_y_q;
    accept_z_q <= product_z_q;
  end

  // BETA OF THE SLOT
  // All lanes of a command share one slot, so the beta is picked and recoded
  // into radix-4 Booth digits once, a stage ahead of the product. The beta is
  // unsigned, so digit 8 is 0 or +1.
  logic [16:0] beta_extended;
  logic [7:0]  beta_negate;
  logic [8:0]  beta_one;
  logic [7:0]  beta_two;

  assign beta_extended = {in_beta_data_q[16*energy_slot_q +: 16], 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] triplet;
      triplet = beta_extended[2*digit +: 3];
      beta_negate[digit] = triplet[2] & ~(triplet[1] & triplet[0]);
      beta_one[digit] = triplet[1] ^ triplet[0];
      beta_two[digit] = (triplet == 3'b011) | (triplet == 3'b100);
    end
    beta_one[8] = beta_extended[16];
  end

  logic [7:0] delta_beta_negate_q;
  logic [8:0] delta_beta_one_q;
  logic [7:0] delta_beta_two_q;

  always_ff @(posedge delta_clk) begin
    delta_beta_negate_q <= beta_negate;
    delta_beta_one_q <= beta_one;
    delta_beta_two_q <= beta_two;
  end

  // LANES
  logic [LANES-1:0][1:0]  accept_species;
  logic [LANES-1:0]       accept_move;
  logic [LANES-1:0][15:0] accept_delta;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic seed_write;

    assign seed_write = in_cfg_valid_q & (in_cfg_addr_q == 6'(32 + lane));

    mce_tile_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .propose_clk      (propose_clk),
      .energy_clk       (energy_clk),
      .delta_clk        (delta_clk),
      .product_clk      (product_clk),
      .accept_clk       (accept_clk),
      .update           (update),
      .seed_write       (seed_write),
      .seed             (in_cfg_data_q),
      .half             (half),
      .parity           (parity),
      .prev_row         (prev_row),
      .cur_row          (cur_row),
      .next_row         (in_rd0_data_q),
      .below_row        (in_rd1_data_q),
      .above_row        (in_rd2_data_q),
      .coupling         (coupling),
      .field            (field),
      .beta_negate      (delta_beta_negate_q),
      .beta_one         (delta_beta_one_q),
      .beta_two         (delta_beta_two_q),
      .accept_species_q (accept_species[lane]),
      .accept_move_q    (accept_move[lane]),
      .accept_delta_q   (accept_delta[lane])
    );
  end

  // MERGE
  logic        accept_parity;
  logic [3:0]  accept_offset;
  logic [31:0] merged_row;
  logic [19:0] delta_sum;
  logic [COUNT_BITS-1:0] move_count;

  assign accept_parity = accept_color_q ^ accept_y_q[0] ^ accept_z_q[0];
  assign accept_offset = (accept_half_q ? HALF_STEP : 4'd0) + {3'd0, accept_parity};

  // Each site of the row picks the lane that landed on it. The row is built
  // site by site, because a part-select write at a computed position was
  // read by the synthesis front end as writing nothing.
  logic [LANES-1:0][3:0] lane_site;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_site
    assign lane_site[lane] = 4'(2 * lane) + accept_offset;
  end

  for (genvar x = 0; x < 16; x++) begin : g_merge
    always_comb begin
      merged_row[2*x +: 2] = 2'b00;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_site[lane] == 4'(x)) begin
          merged_row[2*x +: 2] = accept_species[lane];
        end
      end
    end
  end

  always_comb begin
    delta_sum = '0;
    move_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      delta_sum = delta_sum + {{4{accept_delta[lane][15]}}, accept_delta[lane]};
      move_count = move_count + COUNT_BITS'(accept_move[lane]);
    end
  end

  // OUTPUT REGISTERS
  logic        out_wr_color_q;
  logic        out_wr_half_q;
  logic [1:0]  out_wr_slot_q;
  logic [3:0]  out_wr_y_q;
  logic [3:0]  out_wr_z_q;
  logic [31:0] out_wr_data_q;
  logic [19:0] out_de_sum_q;
  logic [COUNT_BITS-1:0] out_de_count_q;

  always_ff @(posedge output_clk) begin
    out_wr_color_q <= accept_color_q;
    out_wr_half_q <= accept_half_q;
    out_wr_slot_q <= accept_slot_q;
    out_wr_y_q <= accept_y_q;
    out_wr_z_q <= accept_z_q;
    out_wr_data_q <= merged_row;
    out_de_sum_q <= delta_sum;
    out_de_count_q <= move_count;
  end

  assign wr_valid = out_wr_valid_q;
  assign wr_color = out_wr_color_q;
  assign wr_half = out_wr_half_q;
  assign wr_slot = out_wr_slot_q;
  assign wr_y = out_wr_y_q;
  assign wr_z = out_wr_z_q;
  assign wr_data = out_wr_data_q;
  assign de_sum = out_de_sum_q;
  assign de_count = out_de_count_q;

endmodule
