// Bank scheduler: issues the sweep's row steps and the dump reads, and addresses the banks.
module mce_sched
  import mce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              run_start,      // prime every slot, then sweep
  input  logic              sweep_go,       // sweep without priming
  output logic              sweep_start,    // with the sweep's first update command
  output logic              sweep_last,     // with the sweep's last update command

  input  logic              dump_request,
  input  logic [10:0]       dump_beat,
  input  logic              dump_epoch,

  output logic              cmd_valid,      // update or priming command for the tiles
  output logic              cmd_prime,
  output logic              cmd_color,
  output logic              cmd_half,
  output logic [1:0]        cmd_slot,
  output logic [3:0]        cmd_y,
  output logic [3:0]        cmd_z,
  output logic              cmd_dump,
  output logic              cmd_epoch,
  output logic [1:0]        cmd_high,       // bank high index of tile 0's row y
  output logic [1:0]        cmd_low,        // bank low index of row (y, z)

  output logic [15:0]       read_enable,
  output logic [15:0][7:0]  read_address
);

  localparam logic LAST_HALF = 1'(HALVES - 1);
  localparam int WRITE_LATENCY = 11;  // command cycle to bank write edge

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    UPDATE,
    GAP
  } phase_t;

  // SEQUENCE STATE
  // The first command of a run or sweep is issued in the cycle it is asked for.
  phase_t     phase_q;
  logic [2:0] gap_q;
  logic       color_q;
  logic [3:0] z_q;
  logic [3:0] y_q;
  logic [1:0] slot_q;
  logic       half_q;

  logic issue_prime;
  logic issue_update;
  logic issue_dump;
  logic last_half;
  logic last_slot;
  logic last_y;
  logic last_z;

  assign issue_prime = (phase_q == PRIME) || ((phase_q == IDLE) && run_start);
  assign issue_update = (phase_q == UPDATE) || ((phase_q == IDLE) && sweep_go && !run_start);
  assign issue_dump = (phase_q == IDLE) && dump_request && !run_start && !sweep_go;
  assign last_half = (half_q == LAST_HALF);
  assign last_slot = last_half && (slot_q == 2'd3);
  assign last_y = last_slot && (y_q == 4'd15);
  assign last_z = last_y && (z_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      gap_q <= '0;
      color_q <= 1'b0;
      z_q <= '0;
      y_q <= '0;
      slot_q <= '0;
      half_q <= 1'b0;
    end else begin
      if (issue_prime) begin
        slot_q <= slot_q + 2'd1;
        phase_q <= (slot_q == 2'd3) ? UPDATE : PRIME;
      end

      if (issue_update) begin
        half_q <= last_half ? 1'b0 : 1'b1;
        if (last_half) begin
          slot_q <= slot_q + 2'd1;
        end
        if (last_slot) begin
          y_q <= y_q + 4'd1;
        end
        if (last_y) begin
          z_q <= z_q + 4'd1;
        end
        if (last_z) begin
          color_q <= ~color_q;
          phase_q <= color_q ? IDLE : GAP;
          gap_q <= 3'(HAZARD_GAP - 1);
        end else begin
          phase_q <= UPDATE;
        end
      end

      if (phase_q == GAP) begin
        gap_q <= gap_q - 3'd1;
        if (gap_q == 3'd0) begin
          phase_q <= UPDATE;
        end
      end
    end
  end

  // NEXT COMMAND
  logic [3:0] dump_replica;
  logic [3:0] dump_z;
  logic [3:0] dump_y;

  assign dump_replica = dump_beat[10:7];
  assign dump_z = dump_beat[6:3];
  assign dump_y = {dump_beat[2:0], 1'b0};

  logic       next_color;
  logic       next_half;
  logic [1:0] next_slot;
  logic [3:0] next_y;
  logic [3:0] next_z;
  logic [1:0] next_tile;
  logic [1:0] next_high;
  logic [1:0] next_low;

  always_comb begin
    next_color = color_q;
    next_half = half_q;
    next_slot = slot_q;
    next_y = y_q;
    next_z = z_q;
    next_tile = 2'd0;
    next_high = slot_q + y_q[1:0];
    next_low = {y_q[0], 1'b0} + z_q[1:0];

    if (issue_prime) begin
      next_high = slot_q;
      next_low = 2'd1;
    end

    if (issue_dump) begin
      next_tile = dump_replica[3:2];
      next_slot = dump_replica[1:0];
      next_y = dump_y;
      next_z = dump_z;
      next_high = dump_replica[3:2] + dump_replica[1:0] + dump_y[1:0];
      next_low = dump_z[1:0] + 2'd1;
    end
  end

  // COMMAND REGISTERS
  logic       cmd_valid_q;
  logic       cmd_prime_q;
  logic       cmd_dump_q;
  logic       cmd_epoch_q;
  logic       cmd_color_q;
  logic       cmd_half_q;
  logic [1:0] cmd_slot_q;
  logic [3:0] cmd_y_q;
  logic [3:0] cmd_z_q;
  logic [1:0] cmd_tile_q;
  logic [1:0] cmd_high_q;
  logic [1:0] cmd_low_q;
  logic       sweep_start_q;
  logic       sweep_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_prime_q <= 1'b0;
      cmd_dump_q <= 1'b0;
      cmd_epoch_q <= 1'b0;
      cmd_color_q <= 1'b0;
      cmd_half_q <= 1'b0;
      cmd_slot_q <= '0;
      cmd_y_q <= '0;
      cmd_z_q <= '0;
      cmd_tile_q <= '0;
      cmd_high_q <= '0;
      cmd_low_q <= '0;
      sweep_start_q <= 1'b0;
      sweep_last_q <= 1'b0;
    end else begin
      cmd_valid_q <= issue_prime || issue_update;
      cmd_prime_q <= issue_prime;
      cmd_dump_q <= issue_dump;
      cmd_epoch_q <= dump_epoch;
      cmd_color_q <= next_color;
      cmd_half_q <= next_half;
      cmd_slot_q <= next_slot;
      cmd_y_q <= next_y;
      cmd_z_q <= next_z;
      cmd_tile_q <= next_tile;
      cmd_high_q <= next_high;
      cmd_low_q <= next_low;
      sweep_start_q <= issue_update && !color_q && (z_q == 4'd0) && (y_q == 4'd0)
                       && (slot_q == 2'd0) && !half_q;
      sweep_last_q <= issue_update && last_z && color_q;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_prime = cmd_prime_q;
  assign cmd_dump = cmd_dump_q;
  assign cmd_epoch = cmd_epoch_q;
  assign cmd_color = cmd_color_q;
  assign cmd_half = cmd_half_q;
  assign cmd_slot = cmd_slot_q;
  assign cmd_y = cmd_y_q;
  assign cmd_z = cmd_z_q;
  assign cmd_high = cmd_high_q;
  assign cmd_low = cmd_low_q;
  assign sweep_start = sweep_start_q;
  assign sweep_last = sweep_last_q;

  // BANK READS
  // An update step reads rd0 at low index low+2, rd1 at low+3 and rd2 at
  // low+1. Tile k's rd1 and rd2 sit at high index k+high, its rd0 at one more.
  // Priming reads row (0,0) on rd1 and row (15,0) on rd2, whose high index is
  // one lower.
  // A dump reads its two rows as tile 0's rd1 and tile 1's rd2.
  logic       update_read;
  logic [1:0] y_next;
  logic [1:0] z_prev;
  logic [1:0] z_next;

  assign update_read = cmd_valid_q && !cmd_prime_q && !cmd_half_q;
  assign y_next = cmd_y_q[3:2] + 2'((cmd_y_q[1:0] == 2'd3));
  assign z_prev = cmd_z_q[3:2] - 2'((cmd_z_q[1:0] == 2'd0));
  assign z_next = cmd_z_q[3:2] + 2'((cmd_z_q[1:0] == 2'd3));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    localparam logic [1:0] HIGH = 2'(bank / 4);
    localparam logic [1:0] LOW = 2'(bank % 4);

    logic [1:0] offset;
    logic [1:0] tile;
    logic [1:0] tile_below;
    logic [1:0] tile_above;
    logic       enable;
    logic [7:0] address;

    assign offset = LOW - cmd_low_q;
    assign tile = HIGH - cmd_high_q;
    assign tile_below = tile - 2'd1;
    assign tile_above = tile + 2'd1;

    always_comb begin
      enable = 1'b0;
      address = {cmd_tile_q, cmd_slot_q, cmd_y_q[3:2], cmd_z_q[3:2]};

      if (update_read) begin
        case (offset)
          2'd2: begin
            enable = 1'b1;
            address = {tile_below, cmd_slot_q, y_next, cmd_z_q[3:2]};
          end
          2'd3: begin
            enable = 1'b1;
            address = {tile, cmd_slot_q, cmd_y_q[3:2], z_prev};
          end
          2'd1: begin
            enable = 1'b1;
            address = {tile, cmd_slot_q, cmd_y_q[3:2], z_next};
          end
          default: begin
          end
        endcase
      end

      if (cmd_prime_q && (offset == 2'd3)) begin
        enable = 1'b1;
        address = {tile, cmd_slot_q, 4'b0000};
      end

      if (cmd_prime_q && (offset == 2'd1)) begin
        enable = 1'b1;
        address = {tile_above, cmd_slot_q, 4'b1100};
      end

      if (cmd_dump_q) begin
        enable = ((offset == 2'd3) && (tile == 2'd0)) || ((offset == 2'd1) && (tile == 2'd1));
      end
    end

    assign read_enable[bank] = enable;
    assign read_address[bank] = address;
  end

  // HAZARD RULE
  // A slot's read of one colour comes more than WRITE_LATENCY cycles after any
  // command of the other colour for that slot, so its last write has landed.
  for (genvar distance = 1; distance <= WRITE_LATENCY; distance++) begin : g_hazard
    assert property (@(posedge clk) disable iff (!rst_n)
      (cmd_valid_q && !cmd_prime_q && !cmd_half_q
       && $past(cmd_valid_q && !cmd_prime_q, distance)
       && ($past(cmd_slot_q, distance) == cmd_slot_q))
      |-> ($past(cmd_color_q, distance) == cmd_color_q));
  end

endmodule
