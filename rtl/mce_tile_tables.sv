// Coupling and field tables of the move tile, written by the configuration bus.
module mce_tile_tables (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [15:0]       data,
  output logic [15:0][15:0] coupling,   // J[a][b] at 4a+b
  output logic [3:0][15:0]  field       // h[a]
);

  // One gated register per entry: J at addresses 0 to 15, h at 16 to 19.
  for (genvar entry = 0; entry < 20; entry++) begin : g_entry
    logic        enable;
    logic        entry_clk;
    logic [15:0] value_q;

    assign enable = write & (address == 6'(entry));

    mce_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= data;
      end
    end

    if (entry < 16) begin : g_coupling
      assign coupling[entry] = value_q;
    end else begin : g_field
      assign field[entry-16] = value_q;
    end
  end

endmodule
