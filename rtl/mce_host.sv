// Host unit: registers, run control, lattice load and dump, and the observable records.
module mce_host
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,       // register access from the APB crossing
  input  logic        access_write,
  input  logic [9:0]  access_address,     // word address
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  output logic        run_start,
  output logic        sweep_go,
  input  logic        sweep_last,
  output logic        dump_request,
  output logic [10:0] dump_beat,
  output logic        dump_epoch,

  output logic        load_valid,
  output logic [1:0]  load_high,
  output logic [1:0]  load_low,
  output logic [7:0]  load_address,
  output logic [63:0] load_data,
  input  logic        dump_rows_valid,
  input  logic        dump_rows_epoch,
  input  logic [63:0] dump_rows,

  output logic        reg_write,
  output logic [1:0]  reg_bank,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        xchg_start,
  output logic        round_odd,
  input  logic        xchg_done,
  output logic [3:0]  rec_temp,
  input  logic [31:0] rec_energy,
  input  logic [12:0] rec_accepts,
  input  logic [3:0]  rec_replica,
  input  logic [14:0] swap_mask,

  output logic [3:0]  cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_0000 + 32'(LANES);
  localparam logic [3:0] REVISION = 4'h1;     // set by the metal layers
  localparam int LAST_BEAT = 2047;
  localparam int RECORD_BEATS = 17;
  // The sweep's last command is issued at R-2 and its energy change is
  // registered for the exchange at R+9.
  localparam int DRAIN_CYCLES = 11;

  // STATE
  logic        running_q;
  logic        dumping_q;
  logic        stop_pending_q;
  logic        lattice_valid_q;
  logic        load_error_q;
  logic        run_done_q;
  logic [10:0] load_beat_q;
  logic [15:0] run_sweeps_q;
  logic [31:0] sweep_count_q;
  logic        loading;

  assign loading = (load_beat_q != 11'd0);

  // STREAM HANDSHAKES
  logic s_ready_q;
  logic load_beat;
  logic out_valid_q;
  logic out_last_q;
  logic out_user_q;
  logic out_free;
  logic record_done;
  logic dump_done;

  assign load_beat = s_axis_tvalid && s_ready_q;
  assign out_free = !out_valid_q || m_axis_tready;
  assign record_done = out_valid_q && m_axis_tready && out_user_q && out_last_q;
  assign dump_done = out_valid_q && m_axis_tready && !out_user_q && out_last_q;

  // REGISTER DECODE
  logic is_ctrl;
  logic is_status;
  logic is_run_sweeps;
  logic is_sweep_count;
  logic is_xchg_seed;
  logic is_id;
  logic is_coupling;
  logic is_field;
  logic is_beta;
  logic is_perm;
  logic is_etotal;
  logic is_lane_seed;
  logic is_exchange;
  logic mapped;

  assign is_ctrl = (access_address == 10'h000);
  assign is_status = (access_address == 10'h001);
  assign is_run_sweeps = (access_address == 10'h002);
  assign is_sweep_count = (access_address == 10'h003);
  assign is_xchg_seed = (access_address == 10'h004);
  assign is_id = (access_address == 10'h005);
  assign is_coupling = (access_address[9:4] == 6'h01);
  assign is_field = (access_address[9:2] == 8'h08);
  assign is_beta = (access_address[9:4] == 6'h03);
  assign is_perm = (access_address[9:4] == 6'h04);
  assign is_etotal = (access_address[9:4] == 6'h05);
  assign is_lane_seed = (access_address[9:5] == 5'h04) && ({1'b0, access_address[4:0]} < 6'(TILES * LANES));
  assign is_exchange = is_beta || is_perm || is_etotal || is_xchg_seed;
  assign mapped = is_ctrl || is_status || is_run_sweeps || is_sweep_count || is_xchg_seed
                  || is_id || is_coupling || is_field || is_beta || is_perm || is_etotal
                  || is_lane_seed;

  // ERRORS
  // A lattice beat taken in the same cycle as START or DUMP counts as arriving
  // first, so the command meets a load in progress and is refused. Only these
  // two commands look at the stream, to keep s_axis_tvalid off other paths.
  logic start_bit;
  logic stop_bit;
  logic dump_bit;
  logic one_bit;
  logic write_refused;
  logic command_busy;
  logic start_refused;
  logic dump_refused;

  assign start_bit = access_wdata[0];
  assign stop_bit = access_wdata[1];
  assign dump_bit = access_wdata[2];
  assign one_bit = (access_wdata[2:0] == 3'b001) || (access_wdata[2:0] == 3'b010)
                   || (access_wdata[2:0] == 3'b100);

  always_comb begin
    write_refused = 1'b0;
    if (is_id) begin
      write_refused = 1'b1;
    end
    if (running_q && !is_status && !(is_ctrl && stop_bit)) begin
      write_refused = 1'b1;
    end
    if ((is_lane_seed || is_xchg_seed) && (access_wdata == 32'd0)) begin
      write_refused = 1'b1;
    end
    if (is_ctrl && !one_bit) begin
      write_refused = 1'b1;
    end
  end

  assign command_busy = running_q || dumping_q || loading || load_beat || !lattice_valid_q;
  assign start_refused = is_ctrl && start_bit && (command_busy || (run_sweeps_q == 16'd0));
  assign dump_refused = is_ctrl && dump_bit && command_busy;
  assign access_error = !mapped || (access_write && (write_refused || start_refused || dump_refused));

  logic write_ok;
  logic start;
  logic stop;
  logic dump;

  assign write_ok = access_valid && access_write && mapped && !write_refused;
  assign start = write_ok && is_ctrl && start_bit && !start_refused;
  assign stop = write_ok && is_ctrl && stop_bit && running_q;
  assign dump = write_ok && is_ctrl && dump_bit && !dump_refused;

  // REVISION
  logic [3:0] revision;

  mce_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ DATA
  always_comb begin
    access_rdata = 32'd0;
    if (is_status) begin
      access_rdata[6:0] = {run_done_q, stop_pending_q, load_error_q, lattice_valid_q, loading,
                           dumping_q, running_q};
    end
    if (is_run_sweeps) begin
      access_rdata[15:0] = run_sweeps_q;
    end
    if (is_sweep_count) begin
      access_rdata = sweep_count_q;
    end
    if (is_id) begin
      access_rdata = ID_VALUE | {16'd0, revision, 12'd0};
    end
    if (is_exchange) begin
      access_rdata = reg_rdata;
    end
  end

  // EXCHANGE REGISTERS
  assign reg_write = write_ok && is_exchange;
  assign reg_index = access_address[3:0];
  assign reg_wdata = access_wdata;

  always_comb begin
    reg_bank = 2'd3;
    if (is_beta) begin
      reg_bank = 2'd0;
    end
    if (is_perm) begin
      reg_bank = 2'd1;
    end
    if (is_etotal) begin
      reg_bank = 2'd2;
    end
  end

  // TILE CONFIGURATION BUS
  // J and H go to every tile, a lane seed only to its own tile.
  logic [4:0]  seed_index;
  logic [1:0]  seed_tile;
  logic [5:0]  seed_lane;
  logic        cfg_write;
  logic [3:0]  cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        cfg_clk;

  assign seed_index = access_address[4:0];
  assign seed_tile = 2'(seed_index / 5'(LANES));
  assign seed_lane = 6'(seed_index % 5'(LANES));
  assign cfg_write = write_ok && (is_coupling || is_field || is_lane_seed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        cfg_valid_q[k] <= cfg_write && (!is_lane_seed || (seed_tile == 2'(k)));
      end
    end
  end

  mce_clock_gate u_cfg_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (is_coupling) begin
      cfg_addr_q <= {2'b00, access_address[3:0]};
    end else if (is_field) begin
      cfg_addr_q <= {4'b0100, access_address[1:0]};
    end else begin
      cfg_addr_q <= 6'd32 + seed_lane;
    end
    cfg_data_q <= access_wdata;
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

  // CONFIGURATION REGISTERS
  logic run_sweeps_write;
  logic sweep_count_write;
  logic sweep_count_step;
  logic config_clk;
  logic count_clk;

  assign run_sweeps_write = write_ok && is_run_sweeps;
  assign sweep_count_write = write_ok && is_sweep_count;
  assign sweep_count_step = record_done;

  mce_clock_gate u_config_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (run_sweeps_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  mce_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sweep_count_write || sweep_count_step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sweeps_q <= 16'd1;
    end else begin
      run_sweeps_q <= access_wdata[15:0];
    end
  end

  // The count is stable for thousands of cycles before each step, so the
  // carry into each upper byte is taken from a register one cycle old.
  logic [3:0]  count_carry_q;
  logic [31:0] count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_carry_q <= 4'b0001;
    end else begin
      count_carry_q <= {&sweep_count_q[23:0], &sweep_count_q[15:0], &sweep_count_q[7:0], 1'b1};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count_next[8 * i +: 8] = sweep_count_q[8 * i +: 8] + {7'd0, count_carry_q[i]};
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_q <= 32'd0;
    end else if (sweep_count_write) begin
      sweep_count_q <= access_wdata;
    end else begin
      sweep_count_q <= count_next;
    end
  end

  // RUN CONTROL
  // A sweep ends when its record has been accepted in full. The run ends
  // there after its last sweep, or after a sweep in which STOP was written.
  logic [15:0] sweeps_left_q;
  logic        run_start_q;
  logic        sweep_go_q;
  logic [3:0]  drain_q;
  logic        xchg_start_q;
  logic        record_active_q;
  logic [4:0]  record_beat_q;
  logic        run_end;
  logic        record_load;

  // Beat 0 leaves as the exchange reports its round, and the beat counter
  // rests at 0 between records.
  assign record_load = (record_active_q || xchg_done) && out_free;
  assign run_end = record_done && ((sweeps_left_q == 16'd1) || stop_pending_q || stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      stop_pending_q <= 1'b0;
      sweeps_left_q <= '0;
      run_start_q <= 1'b0;
      sweep_go_q <= 1'b0;
      drain_q <= '0;
      xchg_start_q <= 1'b0;
      record_active_q <= 1'b0;
      record_beat_q <= '0;
    end else begin
      run_start_q <= start;
      sweep_go_q <= record_done && !run_end;
      xchg_start_q <= (drain_q == 4'd1);

      if (start) begin
        running_q <= 1'b1;
      end

      if (run_start_q) begin
        sweeps_left_q <= run_sweeps_q;
      end else if (record_done) begin
        sweeps_left_q <= sweeps_left_q - 16'd1;
      end

      if (run_end) begin
        running_q <= 1'b0;
        stop_pending_q <= 1'b0;
      end else if (stop) begin
        stop_pending_q <= 1'b1;
      end

      if (sweep_last) begin
        drain_q <= 4'(DRAIN_CYCLES);
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end

      if (xchg_done) begin
        record_active_q <= 1'b1;
      end

      if (record_load) begin
        if (record_beat_q == 5'(RECORD_BEATS - 1)) begin
          record_active_q <= 1'b0;
          record_beat_q <= '0;
        end else begin
          record_beat_q <= record_beat_q + 5'd1;
        end
      end
    end
  end

  // RUN DONE
  // A run that ends in the cycle of a clearing write leaves the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done_q <= 1'b0;
    end else if (run_end) begin
      run_done_q <= 1'b1;
    end else if (write_ok && is_status && access_wdata[6]) begin
      run_done_q <= 1'b0;
    end
  end

  assign run_start = run_start_q;
  assign sweep_go = sweep_go_q;
  assign xchg_start = xchg_start_q;
  assign round_odd = sweep_count_q[0];

  // OBSERVABLE RECORD
  logic [63:0] record_data;

  assign rec_temp = record_beat_q[3:0] - 4'd1;

  always_comb begin
    record_data = '0;
    if (record_beat_q == 5'd0) begin
      record_data[31:0] = sweep_count_q;
      record_data[46:32] = swap_mask;
      record_data[48] = sweep_count_q[0];
    end else begin
      record_data[31:0] = rec_energy;
      record_data[44:32] = rec_accepts;
      record_data[51:48] = rec_replica;
    end
  end

  // DUMP
  // Rows arrive a fixed number of cycles after their request. A row that
  // finds the output register full is dropped with every later one, and the
  // requests start again at that row under a new epoch.
  logic [11:0] dump_issue_q;
  logic [10:0] dump_accept_q;
  logic        dump_epoch_q;
  logic        dump_hold_q;
  logic        dump_arrival;
  logic        dump_load;
  logic        dump_drop;

  assign dump_request = dumping_q && !dump_issue_q[11] && !dump_hold_q;
  assign dump_beat = dump_issue_q[10:0];
  assign dump_epoch = dump_epoch_q;
  assign dump_arrival = dumping_q && dump_rows_valid && (dump_rows_epoch == dump_epoch_q);
  assign dump_load = dump_arrival && out_free;
  assign dump_drop = dump_arrival && !out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumping_q <= 1'b0;
      dump_issue_q <= '0;
      dump_accept_q <= '0;
      dump_epoch_q <= 1'b0;
      dump_hold_q <= 1'b0;
    end else begin
      if (dump) begin
        dumping_q <= 1'b1;
        dump_issue_q <= '0;
        dump_accept_q <= '0;
        dump_hold_q <= 1'b0;
      end else begin
        if (dump_done) begin
          dumping_q <= 1'b0;
        end

        if (dump_load) begin
          dump_accept_q <= dump_accept_q + 11'd1;
        end

        if (dump_drop) begin
          dump_epoch_q <= ~dump_epoch_q;
          dump_issue_q <= {1'b0, dump_accept_q};
          dump_hold_q <= 1'b1;
        end else begin
          if (dump_request) begin
            dump_issue_q <= dump_issue_q + 12'd1;
          end
          if (out_free) begin
            dump_hold_q <= 1'b0;
          end
        end
      end
    end
  end

  // OUTPUT STREAM
  logic        out_load;
  logic        out_clk;
  logic [63:0] out_data_q;

  assign out_load = record_load || dump_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_user_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      out_last_q <= record_load ? (record_beat_q == 5'(RECORD_BEATS - 1))
                                : (dump_accept_q == 11'(LAST_BEAT));
      out_user_q <= record_load;
    end else if (m_axis_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  mce_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= record_load ? record_data : dump_rows;
    end
  end

  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;
  assign m_axis_tuser = out_user_q;

  // LATTICE LOAD
  // Beat n holds rows 2n and 2n+1 of replica n[10:7], plane n[6:3], so its
  // two rows sit at high indices h and h+1 and low indices z and z+2.
  logic        dumping_next;
  logic        running_next;
  logic        load_valid_q;
  logic [1:0]  load_high_q;
  logic [1:0]  load_low_q;
  logic [7:0]  load_address_q;
  logic [63:0] load_data_q;
  logic        load_clk;

  assign running_next = (running_q || start) && !run_end;
  assign dumping_next = (dumping_q || dump) && !dump_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ready_q <= 1'b0;
      load_valid_q <= 1'b0;
      load_beat_q <= '0;
      lattice_valid_q <= 1'b0;
      load_error_q <= 1'b0;
    end else begin
      s_ready_q <= !running_next && !dumping_next;
      load_valid_q <= load_beat;

      if (write_ok && is_status && access_wdata[4]) begin
        load_error_q <= 1'b0;
      end

      if (load_beat) begin
        if (load_beat_q == 11'd0) begin
          lattice_valid_q <= 1'b0;
        end
        if (s_axis_tlast || (load_beat_q == 11'(LAST_BEAT))) begin
          load_beat_q <= '0;
          if (s_axis_tlast && (load_beat_q == 11'(LAST_BEAT))) begin
            lattice_valid_q <= 1'b1;
          end else begin
            lattice_valid_q <= 1'b0;
            load_error_q <= 1'b1;
          end
        end else begin
          load_beat_q <= load_beat_q + 11'd1;
        end
      end
    end
  end

  mce_clock_gate u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_high_q <= load_beat_q[10:9] + load_beat_q[8:7] + {load_beat_q[0], 1'b0};
    load_low_q <= load_beat_q[4:3];
    load_address_q <= {load_beat_q[10:7], load_beat_q[2:1], load_beat_q[6:5]};
    load_data_q <= s_axis_tdata;
  end

  assign s_axis_tready = s_ready_q;
  assign load_valid = load_valid_q;
  assign load_high = load_high_q;
  assign load_low = load_low_q;
  assign load_address = load_address_q;
  assign load_data = load_data_q;

endmodule
