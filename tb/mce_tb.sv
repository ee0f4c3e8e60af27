module mce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_RUN_SWEEPS  = 12'h008;
  localparam logic [11:0] ADDR_SWEEP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_XCHG_SEED   = 12'h010;
  localparam logic [11:0] ADDR_ID          = 12'h014;
  localparam logic [11:0] ADDR_J           = 12'h040;
  localparam logic [11:0] ADDR_H           = 12'h080;
  localparam logic [11:0] ADDR_BETA        = 12'h0C0;
  localparam logic [11:0] ADDR_PERM        = 12'h100;
  localparam logic [11:0] ADDR_ETOTAL      = 12'h140;
  localparam logic [11:0] ADDR_LANE_SEED   = 12'h200;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;
  localparam logic [31:0] CTRL_DUMP  = 32'h4;

  localparam logic [31:0] RUNNING       = 32'h01;
  localparam logic [31:0] DUMPING       = 32'h02;
  localparam logic [31:0] LOADING       = 32'h04;
  localparam logic [31:0] LATTICE_VALID = 32'h08;
  localparam logic [31:0] LOAD_ERROR    = 32'h10;
  localparam logic [31:0] STOP_PENDING  = 32'h20;
  localparam logic [31:0] RUN_DONE      = 32'h40;

  localparam logic [31:0] ID_BASE        = 32'h4D43_1000;  // revision 1
  localparam logic [31:0] XCHG_SEED_INIT = 32'h2545_F491;
  localparam logic [43:0] CONFIG_END     = 44'hFFF_FFFF_FFFF;

  // SIZES AND TIMES
  localparam int  BEATS         = 2048;
  localparam int  RECORD_BEATS  = 17;
  localparam int  TEMPERATURES  = 16;
  localparam int  SWEEP_SITES   = 16384;  // site updates per tile and sweep
  localparam int  SWEEP_LIMIT   = 4200;
  localparam int  RESET_CYCLES  = 8;      // minimum reset length in apb_clk cycles
  localparam real APB_PERIOD    = 20.0;
  localparam int  APB_WAIT_LIMIT = 2000;

  localparam int APB_OKAY    = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_TIMEOUT = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int FROM_MODEL   = 0;
  localparam int FROM_LATTICE = 1;
  localparam int CAPTURE      = 2;

  localparam int RNG_MISC  = 0;
  localparam int RNG_LOAD  = 1;
  localparam int RNG_READY = 2;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  mce_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 7.518;
  real   watchdog_us = 1500.0;

  // PARALLEL BRANCHES
  // Each fork ends with join_none and a wait on its own pair of done bits,
  // because the bench runner's compiler splits long processes and then loses
  // the synchronization of a plain fork-join.
  bit [1:0] fork_done [0:9];
  logic [31:0] fork_data;   // read data of an access inside a fork
  int          fork_result; // its outcome
  longint      fork_mark;   // beat count a branch waits for
  bit          fork_flag;   // set by one branch, polled by the other

  // CLOCKS
  longint core_cycle = 0;  // number of the latest core_clk rising edge
  longint apb_cycle = 0;   // number of the latest apb_clk rising edge

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.518;
    end
    forever begin
      #(core_period / 2.0);
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(APB_PERIOD / 2.0);
      apb_cycle = apb_cycle + 1;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  // Each user draws from its own xorshift, so a seed gives the same stimulus
  // in every simulator whatever order processes wake in.
  logic [31:0] rng_state [3] = '{32'h1, 32'h2, 32'h3};

  function automatic int unsigned random_below(input int stream, input int unsigned bound);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return (bound == 0) ? 0 : (x % bound);
  endfunction

  // RESULTS
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void fail(input string text);
    if (finished) return;
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end else if (error_count == 41) begin
      $display("ERROR: further errors are counted but not shown");
    end
  endfunction

  // The caller stops here, so nothing is printed after the verdict.
  task automatic finish_bench();
    if (!finished) begin
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in test %s", error_count, test_name);
        $display("BENCH FAIL");
      end
      finished = 1'b1;
      $finish;
    end
    forever #1000;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // RESET TRACKING
  bit outputs_judged = 1'b0;      // set once both domains are known clean
  bit core_reset_seen = 1'b0;     // core_rst_n fell since the last core_clk edge
  int core_reset_count = 0;
  int apb_reset_count = 0;
  int core_reset_edges = 0;       // core_clk edges since core_rst_n fell
  int apb_reset_edges = 0;
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;

  // A reset that falls in the same time step as a clock edge is judged from
  // the next edge on. The first reset of a run is judged from its second
  // edge: a register whose synchronized reset starts low sees no falling
  // edge in simulation and is only reset by the first clock edge.
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    core_reset_count = core_reset_count + 1;
    core_reset_edges = 0;
    core_fall_time = $realtime;
  end

  always @(negedge apb_rst_n) begin
    apb_reset_count = apb_reset_count + 1;
    apb_reset_edges = 0;
    apb_fall_time = $realtime;
  end

  // CORE PORT MONITOR
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        user;
    logic [31:0] cycle;
  } beat_t;

  beat_t  out_beats [$];
  longint m_beats = 0;       // beats accepted on m_axis
  longint busy_until = 0;    // s_axis_tready must stay low until m_beats reaches this
  bit     hold_pending = 1'b0;
  beat_t  held_beat = '0;
  logic   load_ready_before = 1'b0;
  longint load_ready_fell = 0;   // core edge at which s_axis_tready last fell
  longint load_ready_rose = 0;   // and last rose

  // Nothing is judged or collected before both domains are known clean,
  // because the engine may start in any state.
  always @(posedge core_clk) begin : core_port_monitor
    beat_t beat;

    if (core_rst_n === 1'b0 && $realtime > core_fall_time) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges > ((core_reset_count == 1) ? 1 : 0)) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during core reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during core reset");
      end
    end

    if (outputs_judged) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
        fail("m_axis data, tlast or tuser unknown while m_axis_tvalid is high");
      end

      // m_axis held while not ready
      if (hold_pending && !core_reset_seen && core_rst_n === 1'b1) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat was accepted");
        end else if (m_axis_tdata !== held_beat.data || m_axis_tlast !== held_beat.last
                     || m_axis_tuser !== held_beat.user) begin
          fail($sformatf("m_axis changed while stalled: %h last %b user %b became %h last %b user %b",
                         held_beat.data, held_beat.last, held_beat.user,
                         m_axis_tdata, m_axis_tlast, m_axis_tuser));
        end
      end
      hold_pending = (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0 && core_rst_n === 1'b1);
      held_beat.data = m_axis_tdata;
      held_beat.last = m_axis_tlast;
      held_beat.user = m_axis_tuser;

      // no load while running or dumping
      if (busy_until > m_beats && core_rst_n === 1'b1 && s_axis_tready === 1'b1) begin
        fail("s_axis_tready high while the engine runs or dumps");
      end
      if (load_ready_before === 1'b1 && s_axis_tready === 1'b0) load_ready_fell = core_cycle - 1;
      if (load_ready_before === 1'b0 && s_axis_tready === 1'b1) load_ready_rose = core_cycle - 1;
      load_ready_before = s_axis_tready;

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && core_rst_n === 1'b1) begin
        beat.data = m_axis_tdata;
        beat.last = m_axis_tlast;
        beat.user = m_axis_tuser;
        beat.cycle = core_cycle[31:0];
        out_beats.push_back(beat);
        m_beats = m_beats + 1;
      end
    end

    core_reset_seen = (core_rst_n !== 1'b1);
  end

  // m_axis_tready
  int ready_mode = READY_HIGH;
  int ready_percent = 60;
  int ready_low_left = 0;

  always @(negedge core_clk) begin : ready_driver
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left = ready_low_left - 1;
          m_axis_tready = 1'b0;
        end else if (random_below(RNG_READY, 1000) < 4) begin
          ready_low_left = 20 + random_below(RNG_READY, 400);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = (random_below(RNG_READY, 100) < ready_percent);
        end
      end
    endcase
  end

  // APB PORT MONITOR
  always @(posedge apb_clk) begin : apb_port_monitor
    if (apb_rst_n === 1'b0 && $realtime > apb_fall_time) begin
      apb_reset_edges = apb_reset_edges + 1;
      if (apb_reset_edges > ((apb_reset_count == 1) ? 1 : 0) && apb_pready !== 1'b0) begin
        fail("apb_pready not low during apb reset");
      end
    end
    if (outputs_judged && $isunknown(apb_pready)) fail("apb_pready unknown");
    if (outputs_judged && apb_rst_n === 1'b1 && apb_pready === 1'b0 && apb_pslverr !== 1'b0) begin
      fail("apb_pslverr high while apb_pready is low");
    end
    if (outputs_judged && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
        && $isunknown(apb_pslverr)) begin
      fail("apb_pslverr unknown at the end of an access");
    end
  end

  // APB MASTER
  longint apb_start_cycle = 0;  // cycle with PSEL first high
  int     apb_last_waits = 0;   // wait states of the latest completed access
  longint apb_end_cycle = 0;    // last cycle of the access
  longint apb_setup_core_cycle = 0;  // latest core_clk edge at the end of the setup phase

  function automatic string result_name(input int result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      APB_ABORTED: return "aborted by apb reset";
      default: return "no PREADY";
    endcase
  endfunction

  function automatic logic [11:0] word(input logic [11:0] base, input int index);
    return base + 12'(4 * index);
  endfunction

  task automatic wait_apb_cycle(input longint number);
    while (apb_cycle < number) @(posedge apb_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One process drives the bus, serves the requests of the tests and checks
  // their outcome, which keeps every call site small when a simulator
  // inlines tasks.
  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_OKAY  = 1;
  localparam int EXPECT_ERROR = 2;

  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  int          request_expect = EXPECT_ANY;
  bit          request_compare = 1'b0;
  string       request_name = "";
  logic [31:0] response_data = '0;
  int          response_result = APB_OKAY;
  int          requests = 0;
  int          responses = 0;

  // For a read with compare set, data is the expected value.
  task automatic apb_request(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input int expect_result, input bit compare, input string name,
                             output logic [31:0] rdata, output int result);
    wait (requests == responses);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_expect = expect_result;
    request_compare = compare;
    request_name = name;
    requests = requests + 1;
    wait (requests == responses);
    rdata = response_data;
    result = response_result;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    apb_request(write, addr, wdata, EXPECT_ANY, 1'b0, "", rdata, result);
  endtask

  function automatic void judge_response();
    string access;
    access = request_write ? $sformatf("write 0x%03h <= %h", request_addr, request_data)
                           : $sformatf("read 0x%03h", request_addr);
    if (request_expect == EXPECT_OKAY && response_result != APB_OKAY) begin
      fail($sformatf("%s ended %s, expected OKAY", access, result_name(response_result)));
    end else if (request_expect == EXPECT_ERROR && response_result != APB_ERROR) begin
      fail($sformatf("%s ended %s, expected PSLVERR", access, result_name(response_result)));
    end else if (request_compare && !request_write && response_data !== request_data) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", request_name, request_addr,
                     response_data, request_data));
    end
  endfunction

  // The master drives on the falling edge and samples on the rising one, so
  // no simulator can let a new value reach the engine at the edge that
  // samples the old one. It drops an access when apb_rst_n falls, as a host
  // reset together with the slave would.
  initial begin : apb_master
    int waits;
    int resets_before;
    forever begin
      wait (requests != responses);
      response_data = '0;
      response_result = APB_TIMEOUT;
      resets_before = apb_reset_count;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_write ? request_data : 32'h0;
      apb_start_cycle = apb_cycle;
      @(posedge apb_clk or negedge apb_rst_n);
      apb_setup_core_cycle = core_cycle;
      if (apb_rst_n === 1'b1 && apb_reset_count == resets_before) begin
        @(negedge apb_clk or negedge apb_rst_n);
      end
      if (apb_rst_n !== 1'b1 || apb_reset_count != resets_before) begin
        response_result = APB_ABORTED;
      end else begin
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge apb_clk or negedge apb_rst_n);
          if (apb_rst_n !== 1'b1 || apb_reset_count != resets_before) begin
            response_result = APB_ABORTED;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_last_waits = waits;
            response_result = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
            response_data = apb_prdata;
            if (!request_write && response_result == APB_OKAY && $isunknown(apb_prdata)) begin
              fail($sformatf("read of 0x%03h returned unknown bits %h", request_addr, apb_prdata));
            end
            break;
          end
          waits = waits + 1;
          if (waits > APB_WAIT_LIMIT) begin
            fail($sformatf("no PREADY for %s of 0x%03h after %0d cycles",
                           request_write ? "write" : "read", request_addr, waits));
            break;
          end
        end
      end
      apb_end_cycle = apb_cycle - 1;
      if (apb_rst_n === 1'b1) @(negedge apb_clk or negedge apb_rst_n);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      judge_response();
      responses = responses + 1;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    apb_request(1'b1, addr, data, EXPECT_OKAY, 1'b0, "", unused, result);
  endtask

  task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    apb_request(1'b1, addr, data, EXPECT_ERROR, 1'b0, "", unused, result);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int result;
    apb_request(1'b0, addr, 32'h0, EXPECT_OKAY, 1'b0, "", data, result);
  endtask

  task automatic reg_read_refused(input logic [11:0] addr);
    logic [31:0] unused;
    int result;
    apb_request(1'b0, addr, 32'h0, EXPECT_ERROR, 1'b0, "", unused, result);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] unused;
    int result;
    apb_request(1'b0, addr, expected, EXPECT_OKAY, 1'b1, name, unused, result);
  endtask

  task automatic status_expect(input logic [31:0] expected, input string when);
    reg_expect(ADDR_STATUS, expected, {"STATUS ", when});
  endtask

  task automatic wait_idle(input int timeout_us);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & (RUNNING | DUMPING)) == 0) break;
      if ($realtime > limit) begin
        fail($sformatf("engine still busy after %0d us, STATUS %h", timeout_us, status));
        break;
      end
      repeat (20) @(posedge apb_clk);
    end
  endtask

  // CASE FILES
  string       case_root = "";
  int          lanes = 0;
  int          case_sweeps = 0;
  logic [63:0] hex_values [$];
  logic [43:0] config_writes [$];
  logic [63:0] lattice_data [BEATS];
  logic [63:0] dump_data [BEATS];
  logic [63:0] record_data [$];

  // readable registers as the case configures them
  logic [31:0] shadow_run_sweeps = 32'd1;
  logic [31:0] shadow_sweep_count = 32'd0;
  logic [31:0] shadow_xchg_seed = XCHG_SEED_INIT;
  logic [31:0] shadow_beta [TEMPERATURES];
  logic [31:0] shadow_perm [TEMPERATURES];
  logic [31:0] shadow_etotal [TEMPERATURES];

  function automatic bit blank(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_hex(input string path, output bit ok);
    int fd;
    int code;
    string line;
    logic [63:0] value;
    hex_values.delete();
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (blank(line)) continue;
      value = '0;
      code = $sscanf(line, "%h", value);
      if (code != 1) begin
        fail({"unreadable line in ", path, ": ", line});
        $fclose(fd);
        return;
      end
      hex_values.push_back(value);
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  task automatic load_case(input string name);
    bit ok;
    string folder;
    folder = {case_root, "/", name, "/"};

    read_hex({folder, "meta.hex"}, ok);
    if (!ok || hex_values.size() < 2) begin
      fail({"meta.hex missing or short in ", folder});
      finish_bench();
    end
    case_sweeps = int'(hex_values[0]);
    if (hex_values[1] != lanes) begin
      fail($sformatf("%smeta.hex is for LANES %0d, the engine has %0d", folder, hex_values[1], lanes));
      finish_bench();
    end

    read_hex({folder, "config.hex"}, ok);
    config_writes.delete();
    foreach (hex_values[i]) begin
      if (hex_values[i][43:0] == CONFIG_END) break;
      config_writes.push_back(hex_values[i][43:0]);
    end
    if (!ok || config_writes.size() == hex_values.size()) begin
      fail({folder, "config.hex has no end marker"});
      finish_bench();
    end

    read_hex({folder, "lattice.hex"}, ok);
    if (!ok || hex_values.size() != BEATS) begin
      fail($sformatf("%slattice.hex has %0d beats", folder, hex_values.size()));
      finish_bench();
    end
    foreach (lattice_data[i]) lattice_data[i] = hex_values[i];

    read_hex({folder, "dump.hex"}, ok);
    if (!ok || hex_values.size() != BEATS) begin
      fail($sformatf("%sdump.hex has %0d beats", folder, hex_values.size()));
      finish_bench();
    end
    foreach (dump_data[i]) dump_data[i] = hex_values[i];

    read_hex({folder, "records.hex"}, ok);
    if (!ok || hex_values.size() != case_sweeps * RECORD_BEATS) begin
      fail($sformatf("%srecords.hex has %0d beats for %0d sweeps", folder, hex_values.size(), case_sweeps));
      finish_bench();
    end
    record_data = hex_values;

    shadow_run_sweeps = 32'd1;
    shadow_sweep_count = 32'd0;
    shadow_xchg_seed = XCHG_SEED_INIT;
    for (int t = 0; t < TEMPERATURES; t++) begin
      shadow_beta[t] = 32'd0;
      shadow_perm[t] = t;
      shadow_etotal[t] = 32'd0;
    end
    foreach (config_writes[i]) shadow_update(config_writes[i][43:32], config_writes[i][31:0]);
    $display("case %s/%s: %0d sweeps, %0d configuration writes", case_root, name, case_sweeps,
             config_writes.size());
  endtask

  function automatic void shadow_update(input logic [11:0] addr, input logic [31:0] data);
    int index;
    index = addr[5:2];
    if (addr == ADDR_RUN_SWEEPS) shadow_run_sweeps = {16'h0, data[15:0]};
    else if (addr == ADDR_SWEEP_COUNT) shadow_sweep_count = data;
    else if (addr == ADDR_XCHG_SEED) shadow_xchg_seed = data;
    else if (addr[11:6] == ADDR_BETA[11:6]) shadow_beta[index] = {16'h0, data[15:0]};
    else if (addr[11:6] == ADDR_PERM[11:6]) shadow_perm[index] = {28'h0, data[3:0]};
    else if (addr[11:6] == ADDR_ETOTAL[11:6]) shadow_etotal[index] = data;
  endfunction

  // Lane seeds go first, last lane first, and the tables after them, so a
  // table or seed write that also reached another lane's state would show.
  // The writes are independent, so their order does not change the result.
  task automatic configure();
    for (int i = config_writes.size() - 1; i >= 0; i--) begin
      if (config_writes[i][43:41] == ADDR_LANE_SEED[11:9]) reg_write(config_writes[i][43:32], config_writes[i][31:0]);
    end
    foreach (config_writes[i]) begin
      if (config_writes[i][43:41] != ADDR_LANE_SEED[11:9]) reg_write(config_writes[i][43:32], config_writes[i][31:0]);
    end
  endtask

  task automatic check_readable(input string when);
    reg_expect(ADDR_RUN_SWEEPS, shadow_run_sweeps, {"RUN_SWEEPS ", when});
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count, {"SWEEP_COUNT ", when});
    reg_expect(ADDR_XCHG_SEED, shadow_xchg_seed, {"XCHG_SEED ", when});
    reg_expect(ADDR_ID, ID_BASE + lanes, {"ID ", when});
    for (int t = 0; t < TEMPERATURES; t++) begin
      reg_expect(word(ADDR_BETA, t), shadow_beta[t], $sformatf("BETA[%0d] %s", t, when));
      reg_expect(word(ADDR_PERM, t), shadow_perm[t], $sformatf("PERM[%0d] %s", t, when));
      reg_expect(word(ADDR_ETOTAL, t), shadow_etotal[t], $sformatf("ETOTAL[%0d] %s", t, when));
    end
  endtask

  task automatic check_reset_values(input string when);
    reg_expect(ADDR_RUN_SWEEPS, 32'd1, {"RUN_SWEEPS ", when});
    reg_expect(ADDR_SWEEP_COUNT, 32'd0, {"SWEEP_COUNT ", when});
    reg_expect(ADDR_XCHG_SEED, XCHG_SEED_INIT, {"XCHG_SEED ", when});
    for (int t = 0; t < TEMPERATURES; t++) begin
      reg_expect(word(ADDR_BETA, t), 32'd0, $sformatf("BETA[%0d] %s", t, when));
      reg_expect(word(ADDR_PERM, t), t, $sformatf("PERM[%0d] %s", t, when));
      reg_expect(word(ADDR_ETOTAL, t), 32'd0, $sformatf("ETOTAL[%0d] %s", t, when));
    end
  endtask

  // LATTICE LOAD
  logic [63:0] send_data [BEATS];
  logic [63:0] capture_data [BEATS];
  int          load_gap_percent = 0;

  // Sends beats first to first+count-1 of send_data, tlast on last_beat.
  // With leave_valid the next beat stays offered when the task returns.
  // Stream inputs change on the falling edge of core_clk only.
  task automatic send_beats(input int first, input int count, input int last_beat, input bit leave_valid);
    int waited;
    bit accepted;
    @(negedge core_clk);
    for (int n = first; n < first + count; n++) begin
      while (load_gap_percent > 0 && random_below(RNG_LOAD, 100) < load_gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge core_clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = send_data[n % BEATS];
      s_axis_tlast = (n == last_beat);
      waited = 0;
      do begin
        @(posedge core_clk);
        accepted = (s_axis_tready === 1'b1);
        waited = waited + 1;
        @(negedge core_clk);
      end while (!accepted && waited < 20000);
      if (!accepted) begin
        fail($sformatf("load beat %0d not accepted in %0d cycles", n, waited));
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        return;
      end
    end
    if (leave_valid) begin
      s_axis_tdata = send_data[(first + count) % BEATS];
      s_axis_tlast = 1'b0;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  task automatic offer_beat(input logic [63:0] data);
    @(negedge core_clk);
    s_axis_tdata = data;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic withdraw_beat();
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic load_lattice(input logic [31:0] status_after);
    send_beats(0, BEATS, BEATS - 1, 1'b0);
    status_expect(status_after, "after a load");
  endtask

  // STREAM CHECKS
  int record_timeout = 20000;
  int record_first_cycle [$];
  int record_last_cycle [$];

  task automatic next_beat(output beat_t beat, input int timeout_cycles, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    beat = '0;
    while (out_beats.size() == 0) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > timeout_cycles) return;
    end
    beat = out_beats.pop_front();
    ok = 1'b1;
  endtask

  task automatic expect_record(input int index);
    beat_t beat;
    bit ok;
    logic [63:0] expected;
    for (int k = 0; k < RECORD_BEATS; k++) begin
      next_beat(beat, record_timeout, ok);
      if (!ok) begin
        fail($sformatf("record %0d beat %0d did not arrive in %0d cycles", index, k, record_timeout));
        return;
      end
      if (k == 0) record_first_cycle.push_back(beat.cycle);
      if (k == RECORD_BEATS - 1) record_last_cycle.push_back(beat.cycle);
      expected = record_data[index * RECORD_BEATS + k];
      if (beat.user !== 1'b1) fail($sformatf("record %0d beat %0d has tuser 0", index, k));
      if (beat.last !== (k == RECORD_BEATS - 1)) begin
        fail($sformatf("record %0d beat %0d has tlast %b", index, k, beat.last));
      end
      if (beat.data !== expected) begin
        fail($sformatf("record %0d beat %0d is %h, expected %h", index, k, beat.data, expected));
      end
    end
  endtask

  task automatic expect_records(input int first, input int count);
    for (int i = first; i < first + count; i++) expect_record(i);
  endtask

  task automatic expect_dump(input int source, input int count);
    beat_t beat;
    bit ok;
    int mismatches;
    logic [63:0] expected;
    mismatches = 0;
    for (int n = 0; n < count; n++) begin
      next_beat(beat, 20000, ok);
      if (!ok) begin
        fail($sformatf("dump beat %0d did not arrive", n));
        return;
      end
      case (source)
        FROM_MODEL: expected = dump_data[n];
        FROM_LATTICE: expected = lattice_data[n];
        default: begin
          capture_data[n] = beat.data;
          expected = beat.data;
        end
      endcase
      if (beat.user !== 1'b0) fail($sformatf("dump beat %0d has tuser 1", n));
      if (beat.last !== (n == BEATS - 1)) fail($sformatf("dump beat %0d has tlast %b", n, beat.last));
      if (beat.data !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("dump beat %0d is %h, expected %h", n, beat.data, expected));
        end
      end
    end
    if (mismatches > 4) fail($sformatf("%0d dump beats differ in all", mismatches));
  endtask

  task automatic expect_no_beats(input string when);
    if (out_beats.size() != 0) begin
      fail($sformatf("%0d unexpected m_axis beats %s, first %h user %b",
                     out_beats.size(), when, out_beats[0].data, out_beats[0].user));
      out_beats.delete();
    end
  endtask

  // RUN CONTROL
  longint start_latency = 0;  // core edges from the setup phase of START to RUNNING

  task automatic start_run(input int sweeps);
    longint beats_before;
    beats_before = m_beats;
    reg_write(ADDR_CTRL, CTRL_START);
    busy_until = beats_before + sweeps * RECORD_BEATS;
    start_latency = load_ready_fell - apb_setup_core_cycle;
  endtask

  // The run's last beat is held and then accepted so that the run ends
  // offset core cycles after a write of 1 to RUN_DONE takes effect. The
  // write's latency is taken from the run's START, which takes effect where
  // s_axis_tready falls, as the run ends where it rises. The tests use
  // offsets -1, 0 and 1, so a misplaced end would fail one of them.
  task automatic end_run_against_clear(input longint mark, input int offset);
    longint write_cycle;
    longint accept_cycle;
    int waited;
    wait (m_beats >= mark);
    @(negedge core_clk);
    ready_mode = READY_LOW;
    m_axis_tready = 1'b0;
    if (m_beats != mark) fail("bench: the run's last beat left before it was held");
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < record_timeout) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (m_axis_tlast !== 1'b1 || m_axis_tuser !== 1'b1) fail("bench: the held beat is not a record's last");
    if (start_latency <= 0) fail("bench: the run's START was not seen on s_axis_tready");

    write_cycle = 0;
    accept_cycle = 0;
    fork_done[9] = 2'b00;
    fork
      begin
        reg_write(ADDR_STATUS, RUN_DONE);
        fork_done[9][0] = 1'b1;
      end
      begin
        begin
          wait (apb_penable === 1'b1);
          write_cycle = apb_setup_core_cycle + start_latency;
          accept_cycle = write_cycle + offset;
          while (core_cycle < accept_cycle - 1) @(posedge core_clk);
          @(negedge core_clk);
          if (core_cycle != accept_cycle - 1) fail("bench: too late to place the run's end");
          ready_mode = READY_HIGH;
          m_axis_tready = 1'b1;
        end
        fork_done[9][1] = 1'b1;
      end
    join_none
    wait (fork_done[9] == 2'b11);
    wait_core_cycles(2);
    if (load_ready_rose != write_cycle + offset) begin
      fail($sformatf("bench: the run ended %0d core cycles after the clearing write, not %0d",
                     load_ready_rose - write_cycle, offset));
    end
  endtask

  task automatic run_and_check(input int first, input int count);
    start_run(count);
    expect_records(first, count);
    wait_idle(200);
  endtask

  task automatic dump_and_check(input int source);
    longint beats_before;
    beats_before = m_beats;
    reg_write(ADDR_CTRL, CTRL_DUMP);
    busy_until = beats_before + BEATS;
    expect_dump(source, BEATS);
    wait_idle(200);
  endtask

  // RESETS
  task automatic core_reset(input int apb_cycles);
    #(0.3 + random_below(RNG_MISC, 40) * 0.1);
    core_rst_n = 1'b0;
    busy_until = 0;
    #(apb_cycles * APB_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic start_up();
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge apb_clk);
    #3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    outputs_judged = 1'b1;
    repeat (6) @(posedge apb_clk);
    read_id();
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id == ID_BASE + 4 || id == ID_BASE + 8) begin
      lanes = id - ID_BASE;
    end else begin
      fail($sformatf("ID reads %h, expected %h or %h", id, ID_BASE + 4, ID_BASE + 8));
      finish_bench();
    end
    case_root = $sformatf("tests/cases/lanes%0d", lanes);
    $display("engine ID %h, LANES %0d", id, lanes);
  endtask

  // TEST: SUSTAINED CASE RUN
  task automatic test_case_run(input string name, input bit measure);
    int intervals;
    int mean;
    start_up();
    load_case(name);
    configure();
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    ready_mode = READY_HIGH;
    if (measure) $display("FIGURE sweeps_start_ns %0d", longint'($realtime));
    run_and_check(0, case_sweeps);
    if (measure) $display("FIGURE sweeps_end_ns %0d", longint'($realtime));
    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the run");
    dump_and_check(FROM_MODEL);
    expect_no_beats("after the dump");

    // With test_mode high the APB reset bypasses its synchronizer, so an
    // access in the first cycle after apb_rst_n rises is answered at once,
    // with PSLVERR, because the core flag is still being synchronized.
    if (test_mode) begin
      logic [31:0] id;
      int baseline;
      int result;
      reg_read(ADDR_ID, id);
      baseline = apb_last_waits;
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_access(1'b0, ADDR_ID, 32'h0, id, result);
      if (result != APB_ERROR) fail({"first access after an APB reset in test mode: ", result_name(result), ", expected PSLVERR"});
      if (apb_last_waits >= baseline) begin
        fail($sformatf("first access after an APB reset in test mode took %0d wait states, others %0d",
                       apb_last_waits, baseline));
      end
      status_expect(LATTICE_VALID | RUN_DONE, "after an APB reset in test mode");
    end

    if (measure) begin
      intervals = record_first_cycle.size() - 1;
      if (intervals < 1) begin
        fail("too few records to measure the sweep time");
      end else begin
        mean = (record_first_cycle[intervals] - record_first_cycle[0] + intervals - 1) / intervals;
        $display("FIGURE sweep_cycles %0d", mean);
        if (mean > SWEEP_LIMIT) fail($sformatf("sweep takes %0d cycles, more than %0d", mean, SWEEP_LIMIT));
      end
    end
  endtask

  // TEST: LOAD AND DUMP
  task automatic test_load_dump();
    start_up();
    load_case("workload");
    status_expect(0, "after reset");
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);

    // gaps on s_axis, STATUS in mid-load
    load_gap_percent = 30;
    send_data = lattice_data;
    send_beats(0, 700, BEATS - 1, 1'b0);
    status_expect(LOADING, "in mid-load");
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    reg_write_refused(ADDR_CTRL, CTRL_START);
    send_beats(700, BEATS - 700, BEATS - 1, 1'b0);
    status_expect(LATTICE_VALID, "after a load with gaps");

    // back-pressure on m_axis, with load beats offered during the dump
    ready_mode = READY_RANDOM;
    begin
      longint beats_before;
      beats_before = m_beats;
      reg_write(ADDR_CTRL, CTRL_DUMP);
      busy_until = beats_before + BEATS;
      status_expect(DUMPING | LATTICE_VALID, "in mid-dump");
      reg_write_refused(ADDR_CTRL, CTRL_DUMP);
      reg_write_refused(ADDR_CTRL, CTRL_START);
      fork_mark = beats_before + 1500;
      fork_done[0] = 2'b00;
      fork
        begin
          expect_dump(FROM_LATTICE, BEATS);
          fork_done[0][0] = 1'b1;
        end
        begin
          begin
            offer_beat(~lattice_data[0]);
            wait (m_beats >= fork_mark);
            withdraw_beat();
          end
          fork_done[0][1] = 1'b1;
        end
      join_none
      wait (fork_done[0] == 2'b11);
      wait_idle(200);
    end
    status_expect(LATTICE_VALID, "after the dump");

    // a second lattice over the first
    send_data = dump_data;
    send_beats(0, 5, BEATS - 1, 1'b0);
    status_expect(LOADING, "after five beats of a new load");
    send_beats(5, BEATS - 5, BEATS - 1, 1'b0);
    status_expect(LATTICE_VALID, "after the second load");
    dump_and_check(FROM_MODEL);

    // early tlast
    foreach (send_data[i]) send_data[i] = ~lattice_data[i];
    send_beats(0, 300, 299, 1'b0);
    status_expect(LOAD_ERROR, "after tlast on beat 299");
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    reg_write_refused(ADDR_CTRL, CTRL_START);
    send_data = lattice_data;
    send_beats(0, BEATS, BEATS - 1, 1'b0);
    status_expect(LATTICE_VALID | LOAD_ERROR, "after a load that followed an early tlast");
    dump_and_check(FROM_LATTICE);

    // LOAD_ERROR clears on a written 1 only
    reg_write(ADDR_STATUS, 32'hFFFF_FFEF);
    status_expect(LATTICE_VALID | LOAD_ERROR, "after writing 0 to LOAD_ERROR");
    reg_write(ADDR_STATUS, LOAD_ERROR);
    status_expect(LATTICE_VALID, "after clearing LOAD_ERROR");

    // missing tlast, then a load that must start at row 0
    foreach (send_data[i]) send_data[i] = ~dump_data[i];
    send_beats(0, BEATS, -1, 1'b0);
    status_expect(LOAD_ERROR, "after 2048 beats without tlast");
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    send_data = dump_data;
    send_beats(0, BEATS, BEATS - 1, 1'b0);
    status_expect(LATTICE_VALID | LOAD_ERROR, "after a load that followed a missing tlast");
    dump_and_check(FROM_MODEL);

    // tlast on the first beat
    send_beats(0, 1, 0, 1'b0);
    status_expect(LOAD_ERROR, "after tlast on beat 0");
    reg_write(ADDR_STATUS, LOAD_ERROR);
    status_expect(0, "after clearing LOAD_ERROR");
    load_gap_percent = 10;
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    dump_and_check(FROM_LATTICE);
    expect_no_beats("at the end");
  endtask

  // TEST: RESTART
  // Three runs of 2, 1 and the remaining sweeps, with a dump and a reload of
  // the dumped lattice before the third, must give the one-run records.
  task automatic test_restart();
    longint beats_before;
    start_up();
    load_case("workload");
    if (case_sweeps < 4) begin
      fail("the restart test needs a case of at least four sweeps");
      return;
    end
    configure();
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    ready_mode = READY_HIGH;

    // run 1, stopped in its second sweep, ending after a clearing write
    beats_before = m_beats;
    start_run(2);
    expect_record(0);
    wait_core_cycles(1000);
    reg_write(ADDR_CTRL, CTRL_STOP);
    status_expect(RUNNING | LATTICE_VALID | STOP_PENDING, "after STOP in a sweep");
    end_run_against_clear(beats_before + 2 * RECORD_BEATS - 1, 1);
    expect_record(1);
    wait_idle(100);
    status_expect(LATTICE_VALID | RUN_DONE, "after a stopped run");
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + 2, "SWEEP_COUNT after the stopped run");
    wait_core_cycles(SWEEP_SITES / lanes + 1000);
    expect_no_beats("after the stopped run");

    // RUN_DONE cleared by a written 1 only
    reg_write(ADDR_STATUS, ~RUN_DONE);
    status_expect(LATTICE_VALID | RUN_DONE, "after writing 0 to RUN_DONE");
    reg_write(ADDR_STATUS, RUN_DONE);
    status_expect(LATTICE_VALID, "after clearing RUN_DONE");

    // run 2, one sweep on the same lattice, ending before a clearing write
    reg_write(ADDR_RUN_SWEEPS, 1);
    beats_before = m_beats;
    start_run(1);
    end_run_against_clear(beats_before + RECORD_BEATS - 1, -1);
    expect_record(2);
    wait_idle(200);
    status_expect(LATTICE_VALID, "after a run that ended the cycle before a clearing write");
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + 3, "SWEEP_COUNT after the second run");

    // dump and reload
    dump_and_check(CAPTURE);
    status_expect(LATTICE_VALID, "after a dump");
    send_data = capture_data;
    load_lattice(LATTICE_VALID);

    // run 3, STOP in its last sweep, ending in the cycle of a clearing write
    reg_write(ADDR_RUN_SWEEPS, case_sweeps - 3);
    beats_before = m_beats;
    start_run(case_sweeps - 3);
    expect_records(3, case_sweeps - 4);
    wait_core_cycles(1000);
    reg_write(ADDR_CTRL, CTRL_STOP);
    end_run_against_clear(beats_before + (case_sweeps - 3) * RECORD_BEATS - 1, 0);
    expect_record(case_sweeps - 1);
    wait_idle(100);
    status_expect(LATTICE_VALID | RUN_DONE, "after a run that ended in the cycle of a clearing write");
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the last run");
    dump_and_check(FROM_MODEL);
    expect_no_beats("at the end");
  endtask

  // TEST: STALL
  task automatic test_stall();
    logic [31:0] count_early;
    logic [31:0] count_late;
    longint start_cycle;
    longint beats_before;
    int gap;
    start_up();
    load_case("edge");
    configure();
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);

    ready_mode = READY_LOW;
    wait_core_cycles(2);
    start_cycle = core_cycle;
    beats_before = m_beats;
    start_run(case_sweeps);

    // a long stall on the first record, with load beats offered meanwhile
    offer_beat(lattice_data[3]);
    wait_core_cycles(6000);
    if (m_axis_tvalid !== 1'b1) fail("no record offered 6000 cycles after START");
    reg_read(ADDR_SWEEP_COUNT, count_early);
    status_expect(RUNNING | LATTICE_VALID, "while the first record is held");
    while (core_cycle < start_cycle + 12000) @(posedge core_clk);
    reg_read(ADDR_SWEEP_COUNT, count_late);
    withdraw_beat();
    if (count_early !== count_late) begin
      fail($sformatf("SWEEP_COUNT moved from %h to %h while the record was held", count_early, count_late));
    end
    if (count_early !== shadow_sweep_count && count_early !== shadow_sweep_count + 1) begin
      fail($sformatf("SWEEP_COUNT %h while the first record is held, expected %h or %h",
                     count_early, shadow_sweep_count, shadow_sweep_count + 1));
    end
    expect_no_beats("while m_axis_tready was low");

    // random back-pressure, and a long stall inside the second record
    ready_mode = READY_RANDOM;
    fork_mark = beats_before + RECORD_BEATS + 6;
    fork_done[1] = 2'b00;
    fork
      begin
        expect_records(0, case_sweeps);
        fork_done[1][0] = 1'b1;
      end
      begin
        if (case_sweeps > 1) begin
          wait (m_beats >= fork_mark);
          ready_mode = READY_LOW;
          wait_core_cycles(3000);
          ready_mode = READY_RANDOM;
        end
        fork_done[1][1] = 1'b1;
      end
    join_none
    wait (fork_done[1] == 2'b11);
    wait_idle(200);
    if (record_first_cycle.size() > 1 && record_last_cycle.size() > 0) begin
      gap = record_first_cycle[1] - record_last_cycle[0];
      if (gap < SWEEP_SITES / lanes) begin
        fail($sformatf("second record began %0d cycles after the first was accepted; a sweep needs %0d",
                       gap, SWEEP_SITES / lanes));
      end
    end
    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
    dump_and_check(FROM_MODEL);
    expect_no_beats("at the end");
  endtask

  // TEST: CORE RESET
  // Either outcome is allowed, and an OKAY read returns the reset value in
  // the bits of mask.
  task automatic first_access_after_core_reset(input bit write, input logic [11:0] addr,
                                               input logic [31:0] data, input logic [31:0] reset_value,
                                               input logic [31:0] mask);
    logic [31:0] value;
    int result;
    apb_access(write, addr, data, value, result);
    if (result != APB_OKAY && result != APB_ERROR) begin
      fail($sformatf("access in the first cycle after core reset ended %s", result_name(result)));
    end
    if (!write && result == APB_OKAY && (value & mask) !== reset_value) begin
      fail($sformatf("read of 0x%03h just after core reset gave %h, expected %h", addr, value, reset_value));
    end
    if (write) begin
      repeat (6) @(posedge apb_clk);
      reg_expect(addr, (result == APB_OKAY) ? data : reset_value, "register written just after core reset");
    end
  endtask

  task automatic test_core_reset();
    longint beats_before;
    start_up();
    load_case("edge");
    configure();
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    ready_mode = READY_HIGH;

    // mid-run, with a load beat offered through the reset
    start_run(case_sweeps);
    expect_record(0);
    wait_core_cycles(1500);
    offer_beat(lattice_data[0]);
    wait_core_cycles(2);
    core_reset(RESET_CYCLES + random_below(RNG_MISC, 6));
    fork_done[2] = 2'b00;
    fork
      begin
        first_access_after_core_reset(1'b0, ADDR_RUN_SWEEPS, 0, 32'd1, '1);
        fork_done[2][0] = 1'b1;
      end
      begin
        send_beats(0, BEATS, BEATS - 1, 1'b0);
        fork_done[2][1] = 1'b1;
      end
    join_none
    wait (fork_done[2] == 2'b11);
    expect_no_beats("after a core reset in mid-run");
    status_expect(LATTICE_VALID, "after a load that began as core reset ended");
    check_reset_values("after core reset");

    // mid-load
    send_beats(0, 900, BEATS - 1, 1'b1);
    core_reset(RESET_CYCLES + random_below(RNG_MISC, 6));
    fork_done[3] = 2'b00;
    fork
      begin
        first_access_after_core_reset(1'b1, ADDR_RUN_SWEEPS, 32'd3, 32'd1, '1);
        fork_done[3][0] = 1'b1;
      end
      begin
        send_beats(0, BEATS, BEATS - 1, 1'b0);
        fork_done[3][1] = 1'b1;
      end
    join_none
    wait (fork_done[3] == 2'b11);
    status_expect(LATTICE_VALID, "after a core reset in mid-load and a new load");

    // mid-dump, with m_axis held
    ready_mode = READY_RANDOM;
    beats_before = m_beats;
    reg_write(ADDR_CTRL, CTRL_DUMP);
    busy_until = beats_before + BEATS;
    expect_dump(FROM_LATTICE, 700);
    ready_mode = READY_LOW;
    wait_core_cycles(20);
    core_reset(RESET_CYCLES + random_below(RNG_MISC, 6));
    out_beats.delete();
    ready_mode = READY_HIGH;
    fork_done[4] = 2'b00;
    fork
      begin
        begin
          first_access_after_core_reset(1'b0, ADDR_STATUS, 0, 32'd0, ~LOADING);
          reg_write_refused(ADDR_CTRL, CTRL_DUMP);
          reg_write_refused(ADDR_CTRL, CTRL_START);
        end
        fork_done[4][0] = 1'b1;
      end
      begin
        send_beats(0, BEATS, BEATS - 1, 1'b0);
        fork_done[4][1] = 1'b1;
      end
    join_none
    wait (fork_done[4] == 2'b11);
    expect_no_beats("after a core reset in mid-dump");

    // reload and rerun
    configure();
    status_expect(LATTICE_VALID, "before the rerun");
    run_and_check(0, case_sweeps);
    dump_and_check(FROM_MODEL);
    expect_no_beats("at the end");

    // RUN_DONE cleared by a core reset
    status_expect(LATTICE_VALID | RUN_DONE, "after the rerun and its dump");
    core_reset(RESET_CYCLES);
    repeat (6) @(posedge apb_clk);
    status_expect(0, "after a core reset that followed a run");
  endtask

  // TEST: APB RESET
  task automatic apb_reset_during(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                  input int offset, output int result);
    longint base;
    int hold;
    real phase;
    logic [31:0] unused;
    hold = RESET_CYCLES + random_below(RNG_MISC, 5);
    phase = 1.0 + random_below(RNG_MISC, 18);
    base = apb_cycle + 3;
    fork_done[5] = 2'b00;
    fork
      begin
        begin
          wait_apb_cycle(base);
          apb_access(write, addr, data, fork_data, fork_result);
        end
        fork_done[5][0] = 1'b1;
      end
      begin
        begin
          wait_apb_cycle(base + offset);
          #(phase);
          apb_rst_n = 1'b0;
          #(hold * APB_PERIOD);
          apb_rst_n = 1'b1;
        end
        fork_done[5][1] = 1'b1;
      end
    join_none
    wait (fork_done[5] == 2'b11);
    result = fork_result;
  endtask

  task automatic test_apb_reset();
    int length;
    int result;
    int first_result;
    int t;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] unused;

    start_up();
    load_case("swaps");
    configure();
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    reg_write(ADDR_BETA, shadow_beta[0]);
    length = apb_end_cycle - apb_start_cycle + 1;

    // apb reset in each cycle of a BETA write, then a read in the first cycle after
    for (int offset = 0; offset <= length + 1; offset++) begin
      t = offset % TEMPERATURES;
      old_value = shadow_beta[t];
      new_value = (old_value ^ 32'h5A5A ^ offset) & 32'hFFFF;
      apb_reset_during(1'b1, word(ADDR_BETA, t), new_value, offset, result);
      apb_access(1'b0, word(ADDR_BETA, t), 0, value, first_result);
      if (first_result != APB_OKAY) begin
        fail($sformatf("read in the first cycle after apb reset ended %s", result_name(first_result)));
      end
      reg_read(word(ADDR_BETA, t), again);
      if (value !== old_value && value !== new_value) begin
        fail($sformatf("BETA[%0d] reads %h after apb reset in cycle %0d of its write, expected %h or %h",
                       t, value, offset, old_value, new_value));
      end
      if (result == APB_OKAY && value !== new_value) begin
        fail($sformatf("BETA[%0d] write ended OKAY but reads %h", t, value));
      end
      if (again !== value) fail($sformatf("BETA[%0d] changed from %h to %h after apb reset", t, value, again));
      reg_write(word(ADDR_BETA, t), old_value);
    end

    // apb reset in each cycle of a read, then a write in the first cycle after
    for (int offset = 0; offset <= length + 1; offset++) begin
      t = offset % TEMPERATURES;
      apb_reset_during(1'b0, word(ADDR_PERM, t), 0, offset, result);
      apb_access(1'b1, word(ADDR_BETA, t), shadow_beta[t] ^ 32'h0001, unused, result);
      if (result != APB_OKAY) begin
        fail($sformatf("write in the first cycle after apb reset ended %s", result_name(result)));
      end
      reg_expect(word(ADDR_BETA, t), shadow_beta[t] ^ 32'h0001, "BETA written just after apb reset");
      reg_write(word(ADDR_BETA, t), shadow_beta[t]);
    end
    check_readable("after apb resets");
    status_expect(LATTICE_VALID, "after apb resets");

    // apb resets while the engine runs
    ready_mode = READY_HIGH;
    start_run(case_sweeps);
    fork_flag = 1'b0;
    fork_done[6] = 2'b00;
    fork
      begin
        begin
          expect_records(0, case_sweeps);
          fork_flag = 1'b1;
        end
        fork_done[6][0] = 1'b1;
      end
      begin
        begin
          int trial;
          trial = 0;
          while (!fork_flag) begin
            wait_core_cycles(1200 + random_below(RNG_MISC, 800));
            if (fork_flag) break;
            if (trial % 2 == 0) begin
              apb_reset_during(1'b0, ADDR_STATUS, 0, random_below(RNG_MISC, length + 1), result);
            end else begin
              apb_reset_during(1'b1, word(ADDR_BETA, trial % TEMPERATURES), 32'h0000_7777,
                               random_below(RNG_MISC, length + 1), result);
            end
            reg_expect(ADDR_RUN_SWEEPS, shadow_run_sweeps, "RUN_SWEEPS read just after apb reset in a run");
            trial = trial + 1;
          end
          $display("%0d apb resets during the run", trial);
        end
        fork_done[6][1] = 1'b1;
      end
    join_none
    wait (fork_done[6] == 2'b11);
    wait_idle(200);
    for (int i = 0; i < TEMPERATURES; i++) begin
      reg_expect(word(ADDR_BETA, i), shadow_beta[i], $sformatf("BETA[%0d] after the run", i));
    end

    // RUN_DONE kept through an apb reset
    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
    apb_reset_during(1'b0, ADDR_STATUS, 0, 1, result);
    status_expect(LATTICE_VALID | RUN_DONE, "after an apb reset that followed the run");
    dump_and_check(FROM_MODEL);
    expect_no_beats("at the end");
  endtask

  // TEST: RESETS AT MINIMUM LENGTH
  // The first reset comes from the state the simulator starts in, before any
  // clock edge. Until the apb side has been reset as well it may still send
  // a request of its own, so registers are judged only after both resets
  // together.
  task automatic test_reset_min();
    logic [31:0] value;
    int result;

    // core alone, then apb alone
    #1;
    core_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    core_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    #7;
    apb_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    read_id();

    // both together
    #5;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    outputs_judged = 1'b1;
    repeat (6) @(posedge apb_clk);
    status_expect(0, "after both resets together");
    reg_expect(ADDR_ID, ID_BASE + lanes, "ID after both resets together");
    check_reset_values("after both resets together");
    reg_write(ADDR_RUN_SWEEPS, 32'd9);

    // apb alone, with an access in the first cycle after
    #3;
    apb_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
    apb_access(1'b0, ADDR_RUN_SWEEPS, 0, value, result);
    if (result != APB_OKAY || value !== 32'd9) begin
      fail($sformatf("read in the first cycle after apb reset: %s, %h, expected OKAY, 9",
                     result_name(result), value));
    end

    // core alone
    #11;
    core_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    core_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    reg_expect(ADDR_RUN_SWEEPS, 32'd1, "RUN_SWEEPS after core reset");

    // short function check: load, dump, one sweep
    load_case("edge");
    configure();
    reg_write(ADDR_RUN_SWEEPS, 32'd1);
    send_data = lattice_data;
    load_lattice(LATTICE_VALID);
    dump_and_check(FROM_LATTICE);
    ready_mode = READY_HIGH;
    run_and_check(0, 1);
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + 1, "SWEEP_COUNT after one sweep");
    expect_no_beats("at the end");
  endtask

  // TEST: APB ACCESS AGAINST CORE RESET
  // Cycle numbers follow the interface windows: a is the cycle with PSEL
  // first high, f the cycle in which core_rst_n falls, r the one in which it
  // rises, e the last cycle of the access.
  task automatic race_trial(input bit write, input int offset, input int hold, output string mark);
    localparam logic [31:0] BEFORE = 32'h0000_1234;
    localparam logic [31:0] WRITTEN = 32'h0000_0ABC;
    longint base;
    longint a;
    longint e;
    longint f;
    longint r;
    real phase;
    int result;
    bit either;
    bit refused;
    logic [31:0] value;
    logic [31:0] after;
    string label;

    reg_write(ADDR_RUN_SWEEPS, BEFORE);
    phase = 1.0 + random_below(RNG_MISC, 18);
    base = apb_cycle + hold + 12;
    f = base + offset;
    r = f + hold;
    fork_done[7] = 2'b00;
    fork
      begin
        begin
          wait_apb_cycle(base);
          apb_access(write, ADDR_RUN_SWEEPS, WRITTEN, fork_data, fork_result);
        end
        fork_done[7][0] = 1'b1;
      end
      begin
        begin
          wait_apb_cycle(f);
          #(phase);
          core_rst_n = 1'b0;
          #(hold * APB_PERIOD);
          core_rst_n = 1'b1;
        end
        fork_done[7][1] = 1'b1;
      end
    join_none
    wait (fork_done[7] == 2'b11);
    value = fork_data;
    result = fork_result;
    a = apb_start_cycle;
    e = apb_end_cycle;
    label = $sformatf("%s with core reset from cycle %0d to %0d of an access in %0d to %0d",
                      write ? "write" : "read", f - a, r - a, 0, e - a);
    mark = (result == APB_OKAY) ? "O" : (result == APB_ERROR) ? "E" : "?";
    if (a != base) fail({"bench: access started late, ", label});
    if (result != APB_OKAY && result != APB_ERROR) fail({label, ": ", result_name(result)});

    either = 1'b0;
    refused = 1'b0;
    if (a >= r + 5) begin
      either = 1'b0;
    end else if (a >= r) begin
      either = 1'b1;
    end else if (f <= a - 4) begin
      refused = 1'b1;
    end else if (f <= e) begin
      either = 1'b1;
    end
    if (refused && result != APB_ERROR) fail({label, ": ended OKAY, expected PSLVERR"});
    if (!refused && !either && result != APB_OKAY) fail({label, ": ended PSLVERR, expected OKAY"});

    if (!write && result == APB_OKAY) begin
      if (a < r && value !== BEFORE) fail($sformatf("%s: read %h, expected %h", label, value, BEFORE));
      if (a >= r && value !== 32'd1) fail($sformatf("%s: read %h, expected 1", label, value));
    end

    while (apb_cycle < r + 8) @(posedge apb_clk);
    reg_read(ADDR_RUN_SWEEPS, after);
    if (write && a >= r && result == APB_OKAY) begin
      if (after !== WRITTEN) fail($sformatf("%s: RUN_SWEEPS %h after an OKAY write", label, after));
    end else if (after !== 32'd1) begin
      fail($sformatf("%s: RUN_SWEEPS %h after the reset, expected 1", label, after));
    end
  endtask

  task automatic test_reset_apb_race();
    logic [31:0] value;
    int read_length;
    int write_length;
    int hold;
    string mark;
    string outcomes;
    start_up();
    reg_write(ADDR_RUN_SWEEPS, 32'h55);
    write_length = apb_end_cycle - apb_start_cycle + 1;
    reg_read(ADDR_RUN_SWEEPS, value);
    read_length = apb_end_cycle - apb_start_cycle + 1;
    $display("access lengths: read %0d, write %0d apb_clk cycles", read_length, write_length);

    // outcome by offset of the falling reset from the start of the access:
    // O for OKAY, E for PSLVERR
    for (int write = 0; write < 2; write++) begin
      outcomes = "";
      for (int offset = -(RESET_CYCLES + 7); offset <= (write ? write_length : read_length) + 1; offset++) begin
        hold = RESET_CYCLES + ((offset & 1) ? random_below(RNG_MISC, 4) : 0);
        race_trial(write[0], offset, hold, mark);
        outcomes = {outcomes, mark};
      end
      $display("%s against core reset, offsets %0d to %0d: %s", write ? "write" : "read",
               -(RESET_CYCLES + 7), (write ? write_length : read_length) + 1, outcomes);
    end

    // clean access
    reg_write(word(ADDR_BETA, 2), 32'h0000_BEEF);
    reg_expect(word(ADDR_BETA, 2), 32'h0000_BEEF, "BETA[2] after the race trials");
    reg_expect(ADDR_ID, ID_BASE + lanes, "ID after the race trials");
    status_expect(0, "after the race trials");
  endtask

  // TEST: TABLES AFTER CORE RESET
  // The case leaves J[2][2] and J[3][3] unwritten, so both must keep their
  // reset value of 0. Each round writes one of them last before a core
  // reset, which leaves its address and data on the configuration bus while
  // the tiles leave reset. The case's betas also take every Booth digit.
  task automatic test_table_reset();
    int entries [2] = '{10, 15};
    start_up();
    case_root = $sformatf("tests/cases/mutants/lanes%0d", lanes);
    load_case("table_reset");
    foreach (config_writes[i]) begin
      if (config_writes[i][43:32] == word(ADDR_J, 10) || config_writes[i][43:32] == word(ADDR_J, 15)) begin
        fail($sformatf("the table_reset case writes 0x%03h, which must keep its reset value", config_writes[i][43:32]));
      end
    end

    foreach (entries[n]) begin
      reg_write(word(ADDR_J, entries[n]), 32'h0000_7FFF);
      core_reset(RESET_CYCLES);
      repeat (6) @(posedge apb_clk);
      configure();
      send_data = lattice_data;
      load_lattice(LATTICE_VALID);
      ready_mode = READY_HIGH;
      run_and_check(0, case_sweeps);
      dump_and_check(FROM_MODEL);
      expect_no_beats($sformatf("after the round with J entry %0d", entries[n]));
    end
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    logic [31:0] value;
    logic [63:0] last_record [RECORD_BEATS];
    logic [11:0] unmapped [$];
    int last_seed;
    start_up();
    load_case("workload");
    last_seed = 4 * lanes - 1;
    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h090, 12'h0BC, 12'h180, 12'h1FC,
                 word(ADDR_LANE_SEED, 4 * lanes), 12'h3FC, 12'h800, 12'hFFC};

    // no lattice yet
    status_expect(0, "after reset");
    reg_write_refused(ADDR_CTRL, CTRL_START);
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    reg_write(ADDR_CTRL, CTRL_STOP);
    status_expect(0, "after STOP while stopped");

    // map
    foreach (unmapped[i]) begin
      reg_read_refused(unmapped[i]);
      reg_write_refused(unmapped[i], 32'h0000_0001);
    end
    reg_write_refused(ADDR_ID, 32'h0000_0000);
    reg_expect(ADDR_ID, ID_BASE + lanes, "ID after a write");
    reg_write(ADDR_RUN_SWEEPS | 12'h3, 32'd6);
    reg_expect(ADDR_RUN_SWEEPS | 12'h2, 32'd6, "RUN_SWEEPS through byte address 0x00A");

    // CTRL without exactly one bit
    reg_write_refused(ADDR_CTRL, 32'h0);
    reg_write_refused(ADDR_CTRL, CTRL_START | CTRL_STOP);
    reg_write_refused(ADDR_CTRL, CTRL_START | CTRL_DUMP);
    reg_write_refused(ADDR_CTRL, CTRL_STOP | CTRL_DUMP);
    reg_write_refused(ADDR_CTRL, CTRL_START | CTRL_STOP | CTRL_DUMP);

    // configuration and zero seeds
    configure();
    check_readable("after configuration");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_expect(word(ADDR_J, 5), 32'h0, "J[1][1]");
    reg_expect(word(ADDR_H, 3), 32'h0, "H[3]");
    reg_expect(ADDR_LANE_SEED, 32'h0, "LANE_SEED[0]");
    reg_write_refused(ADDR_LANE_SEED, 32'h0);
    reg_write_refused(word(ADDR_LANE_SEED, last_seed), 32'h0);
    reg_write_refused(ADDR_XCHG_SEED, 32'h0);
    reg_expect(ADDR_XCHG_SEED, shadow_xchg_seed, "XCHG_SEED after a zero write");

    // START and DUMP during a load
    send_data = lattice_data;
    send_beats(0, 1000, BEATS - 1, 1'b0);
    reg_write_refused(ADDR_CTRL, CTRL_START);
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    status_expect(LOADING, "in mid-load");
    send_beats(1000, BEATS - 1000, BEATS - 1, 1'b0);
    status_expect(LATTICE_VALID, "after the load");

    // START with RUN_SWEEPS 0, STOP while stopped
    reg_write(ADDR_RUN_SWEEPS, 32'h0);
    reg_write_refused(ADDR_CTRL, CTRL_START);
    status_expect(LATTICE_VALID, "after START with RUN_SWEEPS 0");
    reg_write(ADDR_RUN_SWEEPS, shadow_run_sweeps);
    reg_write(ADDR_CTRL, CTRL_STOP);
    status_expect(LATTICE_VALID, "after STOP while stopped");

    // every kind of write while running
    ready_mode = READY_HIGH;
    start_run(case_sweeps);
    fork_flag = 1'b0;
    fork_done[8] = 2'b00;
    fork
      begin
        begin
          expect_records(0, case_sweeps);
          fork_flag = 1'b1;
        end
        fork_done[8][0] = 1'b1;
      end
      begin
        begin
          reg_write_refused(ADDR_RUN_SWEEPS, 32'd2);
          reg_write_refused(ADDR_SWEEP_COUNT, 32'h100);
          reg_write_refused(ADDR_XCHG_SEED, 32'h1357_9BDF);
          reg_write_refused(ADDR_XCHG_SEED, 32'h0);
          for (int i = 0; i < 16; i = i + 5) reg_write_refused(word(ADDR_J, i), 32'h0000_4321);
          reg_write_refused(ADDR_H, 32'h0000_7FFF);
          reg_write_refused(word(ADDR_H, 3), 32'h0000_8000);
          reg_write_refused(ADDR_BETA, 32'h0000_FFFF);
          reg_write_refused(word(ADDR_BETA, 15), 32'h0000_0000);
          reg_write_refused(ADDR_PERM, 32'd15);
          reg_write_refused(word(ADDR_PERM, 15), 32'd0);
          reg_write_refused(ADDR_ETOTAL, 32'h1234_5678);
          reg_write_refused(word(ADDR_ETOTAL, 15), 32'h0);
          reg_write_refused(ADDR_LANE_SEED, 32'h2468_ACE1);
          reg_write_refused(word(ADDR_LANE_SEED, last_seed), 32'hFFFF_FFFF);
          reg_write_refused(ADDR_CTRL, CTRL_START);
          reg_write_refused(ADDR_CTRL, CTRL_DUMP);
          reg_write_refused(ADDR_CTRL, 32'h0);
          reg_write_refused(ADDR_CTRL, CTRL_START | CTRL_STOP);
          reg_write_refused(ADDR_ID, 32'h0);
          reg_write_refused(12'h018, 32'h1);
          reg_read_refused(12'h180);
          reg_write(ADDR_STATUS, 32'hFFFF_FFFF);

          // reads while running
          reg_expect(ADDR_RUN_SWEEPS, shadow_run_sweeps, "RUN_SWEEPS while running");
          reg_expect(ADDR_ID, ID_BASE + lanes, "ID while running");
          for (int t = 0; t < TEMPERATURES; t++) begin
            reg_expect(word(ADDR_BETA, t), shadow_beta[t], $sformatf("BETA[%0d] while running", t));
            reg_read(word(ADDR_PERM, t), value);
            reg_read(word(ADDR_ETOTAL, t), value);
          end
          reg_read(ADDR_SWEEP_COUNT, value);
          reg_read(ADDR_XCHG_SEED, value);
          reg_read(ADDR_STATUS, value);
          if (value !== (RUNNING | LATTICE_VALID)) begin
            fail($sformatf("STATUS %h after the refused writes, expected %h; the run may have ended early",
                           value, RUNNING | LATTICE_VALID));
          end
          if (fork_flag) fail("the run ended before every refused write was tried");
        end
        fork_done[8][1] = 1'b1;
      end
    join_none
    wait (fork_done[8] == 2'b11);
    wait_idle(200);

    // state after the run agrees with the last record
    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
    reg_expect(ADDR_RUN_SWEEPS, shadow_run_sweeps, "RUN_SWEEPS after the run");
    reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the run");
    for (int k = 0; k < RECORD_BEATS; k++) begin
      last_record[k] = record_data[(case_sweeps - 1) * RECORD_BEATS + k];
    end
    for (int t = 0; t < TEMPERATURES; t++) begin
      reg_expect(word(ADDR_BETA, t), shadow_beta[t], $sformatf("BETA[%0d] after the run", t));
      reg_expect(word(ADDR_PERM, t), {28'h0, last_record[1 + t][51:48]}, $sformatf("PERM[%0d] after the run", t));
      reg_expect(word(ADDR_ETOTAL, int'(last_record[1 + t][51:48])), last_record[1 + t][31:0],
                 $sformatf("ETOTAL of PERM[%0d] after the run", t));
    end

    // START and DUMP while dumping
    ready_mode = READY_LOW;
    begin
      longint beats_before;
      beats_before = m_beats;
      reg_write(ADDR_CTRL, CTRL_DUMP);
      busy_until = beats_before + BEATS;
    end
    reg_write_refused(ADDR_CTRL, CTRL_START);
    reg_write_refused(ADDR_CTRL, CTRL_DUMP);
    status_expect(DUMPING | LATTICE_VALID | RUN_DONE, "while dumping");
    ready_mode = READY_RANDOM;
    expect_dump(FROM_MODEL, BEATS);
    wait_idle(200);
    reg_write(ADDR_CTRL, CTRL_STOP);
    status_expect(LATTICE_VALID | RUN_DONE, "after the dump");
    expect_no_beats("at the end");

    // LOAD_ERROR and RUN_DONE cleared each on its own bit
    send_beats(0, 1, 0, 1'b0);
    status_expect(LOAD_ERROR | RUN_DONE, "after tlast on beat 0");
    reg_write(ADDR_STATUS, LOAD_ERROR);
    status_expect(RUN_DONE, "after clearing LOAD_ERROR");
    send_beats(0, 1, 0, 1'b0);
    status_expect(LOAD_ERROR | RUN_DONE, "after a second tlast on beat 0");
    reg_write(ADDR_STATUS, RUN_DONE);
    status_expect(LOAD_ERROR, "after clearing RUN_DONE");
    reg_write(ADDR_STATUS, LOAD_ERROR | RUN_DONE);
    status_expect(0, "after clearing both");
  endtask

  // TEST SELECTION
  int selected = -1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    rng_state[RNG_MISC] = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    rng_state[RNG_LOAD] = 32'h7F4A_7C15 ^ (seed * 32'h0002_7D4B);
    rng_state[RNG_READY] = 32'h2545_F491 ^ (seed * 32'h0005_BD1E);
    for (int i = 0; i < 3; i++) if (rng_state[i] == 0) rng_state[i] = 32'h1;
    for (int t = 0; t < TEMPERATURES; t++) begin
      shadow_beta[t] = 32'd0;
      shadow_perm[t] = t;
      shadow_etotal[t] = 32'd0;
    end
    $display("test %s, seed %0d, test_mode %b, core_clk %0.3f ns, apb_clk %0.3f ns",
             test_name, seed, test_mode, core_period, APB_PERIOD);

    case (test_name)
      "workload": selected = 0;
      "swaps": selected = 1;
      "edge": selected = 2;
      "load_dump": selected = 3;
      "restart": selected = 4;
      "stall": selected = 5;
      "core_reset": selected = 6;
      "apb_reset": selected = 7;
      "reset_min": selected = 8;
      "reset_apb_race": selected = 9;
      "errors": selected = 10;
      "table_reset": selected = 11;
      default: begin
        fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase
  end

  // Each test has a process of its own, so that no simulator has to build
  // one very large procedure.
  initial begin
    wait (selected == 0);
    test_case_run("workload", 1'b1);
    finish_bench();
  end

  initial begin
    wait (selected == 1);
    test_case_run("swaps", 1'b0);
    finish_bench();
  end

  initial begin
    wait (selected == 2);
    test_case_run("edge", 1'b0);
    finish_bench();
  end

  initial begin
    wait (selected == 3);
    test_load_dump();
    finish_bench();
  end

  initial begin
    wait (selected == 4);
    test_restart();
    finish_bench();
  end

  initial begin
    wait (selected == 5);
    test_stall();
    finish_bench();
  end

  initial begin
    wait (selected == 6);
    test_core_reset();
    finish_bench();
  end

  initial begin
    wait (selected == 7);
    test_apb_reset();
    finish_bench();
  end

  initial begin
    wait (selected == 8);
    test_reset_min();
    finish_bench();
  end

  initial begin
    wait (selected == 9);
    test_reset_apb_race();
    finish_bench();
  end

  initial begin
    wait (selected == 10);
    test_errors();
    finish_bench();
  end

  initial begin
    wait (selected == 11);
    test_table_reset();
    finish_bench();
  end

endmodule
