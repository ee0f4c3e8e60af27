// Engine top: four move tiles, sixteen site banks and the units that feed them.
module mce_engine
  import mce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 9'd0;

  // CORE RESET
  logic rst_n;

  mce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // SCHEDULER
  logic              run_start;
  logic              sweep_go;
  logic              sweep_start;
  logic              sweep_last;
  logic              dump_request;
  logic [10:0]       dump_beat;
  logic              dump_epoch;
  logic              cmd_valid;
  logic              cmd_prime;
  logic              cmd_color;
  logic              cmd_half;
  logic [1:0]        cmd_slot;
  logic [3:0]        cmd_y;
  logic [3:0]        cmd_z;
  logic              cmd_dump;
  logic              cmd_epoch;
  logic [1:0]        cmd_high;
  logic [1:0]        cmd_low;
  logic [15:0]       read_enable;
  logic [15:0][7:0]  read_address;

  mce_sched u_sched (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .run_start    (run_start),
    .sweep_go     (sweep_go),
    .sweep_start  (sweep_start),
    .sweep_last   (sweep_last),
    .dump_request (dump_request),
    .dump_beat    (dump_beat),
    .dump_epoch   (dump_epoch),
    .cmd_valid    (cmd_valid),
    .cmd_prime    (cmd_prime),
    .cmd_color    (cmd_color),
    .cmd_half     (cmd_half),
    .cmd_slot     (cmd_slot),
    .cmd_y        (cmd_y),
    .cmd_z        (cmd_z),
    .cmd_dump     (cmd_dump),
    .cmd_epoch    (cmd_epoch),
    .cmd_high     (cmd_high),
    .cmd_low      (cmd_low),
    .read_enable  (read_enable),
    .read_address (read_address)
  );

  // SITE BANKS
  logic [15:0][31:0] bank_data;
  logic [3:0]        wr_valid;
  logic [3:0][1:0]   wr_low;
  logic [3:0][7:0]   wr_address;
  logic [3:0][31:0]  wr_data;
  logic [3:0]        wr_full;
  logic [3:0]        wr_color;
  logic [3:0]        wr_half;
  logic [3:0]        wr_y_odd;
  logic [3:0]        wr_z_odd;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int HIGH = bank / 4;
    localparam logic [1:0] LOW = 2'(bank % 4);

    mce_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (bank_data[bank]),
      .write_valid   (wr_valid[HIGH]),
      .write_low     (wr_low[HIGH]),
      .write_address (wr_address[HIGH]),
      .write_data    (wr_data[HIGH]),
      .write_full    (wr_full[HIGH]),
      .write_color   (wr_color[HIGH]),
      .write_half    (wr_half[HIGH]),
      .write_y_odd   (wr_y_odd[HIGH]),
      .write_z_odd   (wr_z_odd[HIGH])
    );

    // A tile write lands 11 cycles after the read edge of its row step, or
    // 12 for the second half, so its command left the scheduler 13 cycles
    // before the write edge. The port reset also disables the check, for the
    // first edge of a simulation that starts from random register values.
    assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n)
      (u_bank.write_enable_q && !$past(wr_full[HIGH]))
      |-> ($past(cmd_valid && !cmd_prime, 12)
           && ($past(cmd_low, 12) == LOW)
           && (u_bank.write_address_q == {2'(HIGH) - $past(cmd_high, 12), $past(cmd_slot, 12),
                                          $past(cmd_y[3:2], 12), $past(cmd_z[3:2], 12)})
           && (!$past(cmd_half, 12)
               || ($past(cmd_valid && !cmd_prime && !cmd_half, 13)
                   && ($past(cmd_slot, 13) == $past(cmd_slot, 12))))));
  end

  // NEIGHBOUR NETWORK
  logic              rd_valid;
  logic              rd_prime;
  logic              rd_color;
  logic              rd_half;
  logic [1:0]        rd_slot;
  logic [3:0]        rd_y;
  logic [3:0]        rd_z;
  logic [3:0][31:0]  rd0_data;
  logic [3:0][31:0]  rd1_data;
  logic [3:0][31:0]  rd2_data;
  logic              dump_rows_valid;
  logic              dump_rows_epoch;
  logic [63:0]       dump_rows;
  logic [3:0]        tile_wr_valid;
  logic [3:0]        tile_wr_color;
  logic [3:0]        tile_wr_half;
  logic [3:0][1:0]   tile_wr_slot;
  logic [3:0][3:0]   tile_wr_y;
  logic [3:0][3:0]   tile_wr_z;
  logic [3:0][31:0]  tile_wr_data;
  logic [3:0][19:0]  tile_de_sum;
  logic [3:0][COUNT_BITS-1:0] tile_de_count;
  logic              load_valid;
  logic [1:0]        load_high;
  logic [1:0]        load_low;
  logic [7:0]        load_address;
  logic [63:0]       load_data;
  logic [3:0]        de_valid;
  logic [7:0]        de_slot;
  logic [79:0]       de_sum;
  logic [4*COUNT_BITS-1:0] de_count;

  mce_net u_net (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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
    .bank_data     (bank_data),
    .rd_valid      (rd_valid),
    .rd_prime      (rd_prime),
    .rd_color      (rd_color),
    .rd_half       (rd_half),
    .rd_slot       (rd_slot),
    .rd_y          (rd_y),
    .rd_z          (rd_z),
    .rd0_data      (rd0_data),
    .rd1_data      (rd1_data),
    .rd2_data      (rd2_data),
    .dump_valid    (dump_rows_valid),
    .dump_epoch    (dump_rows_epoch),
    .dump_data     (dump_rows),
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
    .wr_valid      (wr_valid),
    .wr_low        (wr_low),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_color      (wr_color),
    .wr_half       (wr_half),
    .wr_y_odd      (wr_y_odd),
    .wr_z_odd      (wr_z_odd),
    .de_valid      (de_valid),
    .de_slot       (de_slot),
    .de_sum        (de_sum),
    .de_count      (de_count)
  );

  // MOVE TILES
  logic [255:0] beta_data;
  logic [3:0]   cfg_valid;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_data;

  mce_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data[0]),
    .rd1_data   (rd1_data[0]),
    .rd2_data   (rd2_data[0]),
    .beta_data  (beta_data[63:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (tile_wr_valid[0]),
    .wr_color   (tile_wr_color[0]),
    .wr_half    (tile_wr_half[0]),
    .wr_slot    (tile_wr_slot[0]),
    .wr_y       (tile_wr_y[0]),
    .wr_z       (tile_wr_z[0]),
    .wr_data    (tile_wr_data[0]),
    .de_sum     (tile_de_sum[0]),
    .de_count   (tile_de_count[0])
  );

  mce_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data[1]),
    .rd1_data   (rd1_data[1]),
    .rd2_data   (rd2_data[1]),
    .beta_data  (beta_data[127:64]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (tile_wr_valid[1]),
    .wr_color   (tile_wr_color[1]),
    .wr_half    (tile_wr_half[1]),
    .wr_slot    (tile_wr_slot[1]),
    .wr_y       (tile_wr_y[1]),
    .wr_z       (tile_wr_z[1]),
    .wr_data    (tile_wr_data[1]),
    .de_sum     (tile_de_sum[1]),
    .de_count   (tile_de_count[1])
  );

  mce_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data[2]),
    .rd1_data   (rd1_data[2]),
    .rd2_data   (rd2_data[2]),
    .beta_data  (beta_data[191:128]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (tile_wr_valid[2]),
    .wr_color   (tile_wr_color[2]),
    .wr_half    (tile_wr_half[2]),
    .wr_slot    (tile_wr_slot[2]),
    .wr_y       (tile_wr_y[2]),
    .wr_z       (tile_wr_z[2]),
    .wr_data    (tile_wr_data[2]),
    .de_sum     (tile_de_sum[2]),
    .de_count   (tile_de_count[2])
  );

  mce_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (),
    .rd_valid   (rd_valid),
    .rd_prime   (rd_prime),
    .rd_color   (rd_color),
    .rd_half    (rd_half),
    .rd_slot    (rd_slot),
    .rd_y       (rd_y),
    .rd_z       (rd_z),
    .rd0_data   (rd0_data[3]),
    .rd1_data   (rd1_data[3]),
    .rd2_data   (rd2_data[3]),
    .beta_data  (beta_data[255:192]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .wr_valid   (tile_wr_valid[3]),
    .wr_color   (tile_wr_color[3]),
    .wr_half    (tile_wr_half[3]),
    .wr_slot    (tile_wr_slot[3]),
    .wr_y       (tile_wr_y[3]),
    .wr_z       (tile_wr_z[3]),
    .wr_data    (tile_wr_data[3]),
    .de_sum     (tile_de_sum[3]),
    .de_count   (tile_de_count[3])
  );

  // EXCHANGE
  logic        reg_write;
  logic [1:0]  reg_bank;
  logic [3:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        xchg_start;
  logic        round_odd;
  logic        xchg_done;
  logic [3:0]  rec_temp;
  logic [31:0] rec_energy;
  logic [12:0] rec_accepts;
  logic [3:0]  rec_replica;
  logic [14:0] swap_mask;

  mce_exchange u_exchange (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reg_write   (reg_write),
    .reg_bank    (reg_bank),
    .reg_index   (reg_index),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .de_valid    (de_valid),
    .de_slot     (de_slot),
    .de_sum      (de_sum),
    .de_count    (de_count),
    .sweep_start (sweep_start),
    .xchg_start  (xchg_start),
    .round_odd   (round_odd),
    .xchg_done   (xchg_done),
    .beta_data   (beta_data),
    .rec_temp    (rec_temp),
    .rec_energy  (rec_energy),
    .rec_accepts (rec_accepts),
    .rec_replica (rec_replica),
    .swap_mask   (swap_mask)
  );

  // HOST
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  mce_host u_host (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .run_start       (run_start),
    .sweep_go        (sweep_go),
    .sweep_last      (sweep_last),
    .dump_request    (dump_request),
    .dump_beat       (dump_beat),
    .dump_epoch      (dump_epoch),
    .load_valid      (load_valid),
    .load_high       (load_high),
    .load_low        (load_low),
    .load_address    (load_address),
    .load_data       (load_data),
    .dump_rows_valid (dump_rows_valid),
    .dump_rows_epoch (dump_rows_epoch),
    .dump_rows       (dump_rows),
    .reg_write       (reg_write),
    .reg_bank        (reg_bank),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .xchg_start      (xchg_start),
    .round_odd       (round_odd),
    .xchg_done       (xchg_done),
    .rec_temp        (rec_temp),
    .rec_energy      (rec_energy),
    .rec_accepts     (rec_accepts),
    .rec_replica     (rec_replica),
    .swap_mask       (swap_mask),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // APB SLAVE
  mce_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

endmodule
