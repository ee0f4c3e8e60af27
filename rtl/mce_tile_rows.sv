// Row caches of the move tile: rows y-1, y and (0, z+1) of each slot.
module mce_tile_rows (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        prime,       // priming command in the input register
  input  logic        step_end,    // update command at the last half of its row step
  input  logic [1:0]  slot,
  input  logic [3:0]  y,
  input  logic [31:0] next_row,    // rd0, row (y+1, z)
  input  logic [31:0] below_row,   // rd1, row (y, z-1), or (0, 0) when priming
  input  logic [31:0] above_row,   // rd2, row (y, z+1), or (15, 0) when priming
  output logic [31:0] prev_row,
  output logic [31:0] cur_row
);

  logic [31:0] prev_slot [4];
  logic [31:0] cur_slot [4];
  logic [31:0] plane_slot [4];

  logic first_row;
  logic last_row;

  assign first_row = (y == 4'd0);
  assign last_row = (y == 4'd15);

  // LOADS OF THE ADDRESSED SLOT
  // Neighbours of an own-colour site all have the other colour, and those sites
  // are written only in the other colour's half-sweep. Every kept row was read
  // after that half-sweep's last write to it, so its other-colour sites match
  // the bank until they are used. The own sites of cur change only at cur's own
  // step, which is the step that reads them.
  logic [31:0] plane_row;
  logic [31:0] prev_load;
  logic [31:0] cur_load;

  assign prev_load = (prime | last_row) ? above_row : cur_row;
  assign cur_load = prime ? below_row : (last_row ? plane_row : next_row);

  // CACHES
  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic        selected;
    logic        shift_enable;
    logic        plane_enable;
    logic        shift_clk;
    logic        plane_clk;
    logic [31:0] prev_q;
    logic [31:0] cur_q;
    logic [31:0] plane_q;

    assign selected = (slot == 2'(index));
    assign shift_enable = selected & (prime | step_end);
    assign plane_enable = selected & step_end & first_row;

    mce_clock_gate u_shift_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (shift_enable),
      .test_enable (scan_en),
      .gated_clk   (shift_clk)
    );

    mce_clock_gate u_plane_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (plane_enable),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge shift_clk) begin
      prev_q <= prev_load;
      cur_q <= cur_load;
    end

    always_ff @(posedge plane_clk) begin
      plane_q <= above_row;
    end

    assign prev_slot[index] = prev_q;
    assign cur_slot[index] = cur_q;
    assign plane_slot[index] = plane_q;
  end

  assign prev_row = prev_slot[slot];
  assign cur_row = cur_slot[slot];
  assign plane_row = plane_slot[slot];

endmodule
