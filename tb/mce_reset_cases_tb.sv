// Directed reset bench: RUN_DONE against the core reset, the release order of both resets, and STATUS bit 6 in revision 0.
module mce_reset_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mce_pkg::LANES;

  // REGISTER MAP (doc/interface.rst)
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

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;
  localparam logic [31:0] CTRL_DUMP  = 32'h4;

  localparam logic [31:0] RUNNING       = 32'h01;
  localparam logic [31:0] DUMPING       = 32'h02;
  localparam logic [31:0] LOADING       = 32'h04;
  localparam logic [31:0] LATTICE_VALID = 32'h08;
  localparam logic [31:0] STOP_PENDING  = 32'h20;
  localparam logic [31:0] RUN_DONE      = 32'h40;
  // After a core reset: no run, dump or load, no lattice, no STOP, RUN_DONE
  // clear. LOAD_ERROR (bit 4) has no reset value in the document and is left out.
  localparam logic [31:0] RESET_FIXED   = RUNNING | DUMPING | LOADING | LATTICE_VALID | STOP_PENDING | RUN_DONE;

  // TIMES
  // 8 core cycles are exactly 3 APB cycles at 7.5 ns, so an access set up at
  // every third APB edge meets core_clk at one phase and crosses in the same
  // number of core cycles each time. The bench measures that number and
  // aligns the core reset on it.
  localparam real CORE_PERIOD = 7.5;
  localparam real CORE_HALF   = 3.75;
  localparam real CORE_FIRST  = 1.0;    // first rising core_clk edge
  localparam real APB_PERIOD  = 20.0;
  localparam real APB_FIRST   = 10.0;   // first rising apb_clk edge
  localparam real SINK_DRIVE  = 1.5;    // the sink changes tready this long after a core edge
  localparam real MAIN_DRIVE  = 2.0;    // the main process acts this long after a core edge
  localparam real APB_DRIVE   = 1.0;    // APB inputs change this long after an APB edge
  // With the setup edge at 10 + 60 q ns, the first core edge after it is 6 ns later.
  localparam real FIRST_CORE_AFTER_SETUP = 6.0;
  localparam int  RESET_APB_CYCLES = 10;  // reset held low: at least 8 APB cycles
  localparam int  AFTER_RESET_APB_CYCLES = 10;  // later than 4 cycles: served normally
  localparam int  BEATS = 2048;
  localparam int  RUN_LIMIT_CYCLES = 40000;
  localparam int  APB_WAIT_LIMIT = 400;

  localparam int APB_OKAY    = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_TIMEOUT = 2;

  localparam int SINK_ALL       = 0;   // tready high
  localparam int SINK_HOLD_LAST = 1;   // tready low on a record's last beat
  localparam int SINK_MANUAL    = 2;   // the main process drives tready

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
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

  // CLOCKS
  initial begin
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(APB_FIRST);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // APB edges so far; after edge k (at 10 + 20 k ns) it reads k + 1, the index of the next edge.
  longint apb_edges = 0;
  always @(posedge apb_clk) apb_edges <= apb_edges + 1;

  // PSLVERR only with PREADY
  bit pslverr_alone = 1'b0;
  always @(negedge apb_clk) begin
    if (apb_pslverr && !apb_pready) begin
      pslverr_alone = 1'b1;
    end
  end

  // RECORD SINK
  int sink_mode = SINK_ALL;
  always begin
    @(posedge core_clk);
    #(SINK_DRIVE);
    if (sink_mode == SINK_ALL) begin
      m_axis_tready = 1'b1;
    end else if (sink_mode == SINK_HOLD_LAST) begin
      m_axis_tready = !(m_axis_tvalid && m_axis_tlast && m_axis_tuser);
    end
  end

  // OPTIONS AND RESULTS
  string cases = "ab";
  string pending_file = "";
  int    failed = 0;
  int    listed = 0;

  function automatic string pending_reason(string name);
    int fd;
    string line;
    string key;
    string reason;
    reason = "";
    if (pending_file == "") begin
      return "";
    end
    fd = $fopen(pending_file, "r");
    if (fd == 0) begin
      $display("NOTE pending file %s cannot be read", pending_file);
      return "";
    end
    key = {"bench:reset_cases:", name};
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > key.len() && line.substr(0, key.len() - 1) == key
          && (line[key.len()] == " " || line[key.len()] == "\t")) begin
        reason = line.substr(key.len(), line.len() - 1);
        while (reason.len() > 0 && (reason[0] == " " || reason[0] == "\t")) begin
          reason = reason.substr(1, reason.len() - 1);
        end
        while (reason.len() > 0 && (reason[reason.len() - 1] == "\n" || reason[reason.len() - 1] == " ")) begin
          reason = reason.substr(0, reason.len() - 2);
        end
        if (reason == "") begin
          reason = "(listed without a reason)";
        end
      end
    end
    $fclose(fd);
    return reason;
  endfunction

  task automatic add_reason(inout string why, input string w);
    if (w != "") begin
      why = (why == "") ? w : {why, "; ", w};
    end
  endtask

  task automatic report_case(string name, string why);
    string reason;
    if (why == "") begin
      $display("CASE %s PASS", name);
      return;
    end
    reason = pending_reason(name);
    if (reason != "") begin
      listed++;
      $display("CASE %s LISTED %s (bench: %s)", name, reason, why);
    end else begin
      failed++;
      $display("CASE %s FAIL %s", name, why);
    end
  endtask

  // DRIVE POINTS
  task automatic core_point();
    @(posedge core_clk);
    #(MAIN_DRIVE);
  endtask

  task automatic apb_point();
    @(posedge apb_clk);
    #(APB_DRIVE);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // APB MASTER
  // setup_edge < 0: the next APB edge; else the access is set up (PSEL high,
  // PENABLE low) at APB edge setup_edge, at 10 + 20 setup_edge ns.
  int apb_waits;   // wait states of the last access

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input longint setup_edge, output logic [31:0] rdata, output int resp);
    int waited;
    rdata = '0;
    resp = APB_TIMEOUT;
    apb_point();
    if (setup_edge >= 0) begin
      if (apb_edges > setup_edge) begin
        $display("ERROR access for APB edge %0d starts at edge %0d", setup_edge, apb_edges);
      end
      while (apb_edges < setup_edge) begin
        apb_point();
      end
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_point();
    apb_penable = 1'b1;
    waited = 0;
    while (waited < APB_WAIT_LIMIT) begin
      if (apb_pready) begin
        rdata = apb_prdata;
        resp = apb_pslverr ? APB_ERROR : APB_OKAY;
        break;
      end
      apb_point();
      waited++;
    end
    apb_waits = waited;
    apb_point();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      APB_OKAY:  return "OKAY";
      APB_ERROR: return "PSLVERR";
      default:   return "no PREADY";
    endcase
  endfunction

  // A plain access that must end OKAY; a failure is added to why.
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, inout string why);
    logic [31:0] rdata;
    int resp;
    apb_access(1'b1, addr, data, -1, rdata, resp);
    if (resp != APB_OKAY && why == "") begin
      why = $sformatf("write of %h to %h ended %s", data, addr, resp_name(resp));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, inout string why);
    int resp;
    apb_access(1'b0, addr, '0, -1, data, resp);
    if (resp != APB_OKAY && why == "") begin
      why = $sformatf("read of %h ended %s", addr, resp_name(resp));
    end
  endtask

  // Background access for the aligned cases.
  bit          bg_done;
  logic [31:0] bg_rdata;
  int          bg_resp;
  int          bg_waits;

  task automatic bg_access(bit write, logic [11:0] addr, logic [31:0] data, longint setup_edge);
    bg_done = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        int resp;
        apb_access(write, addr, data, setup_edge, rdata, resp);
        bg_rdata = rdata;
        bg_resp = resp;
        bg_waits = apb_waits;
        bg_done = 1'b1;
      end
    join_none
  endtask

  task automatic bg_write(logic [11:0] addr, logic [31:0] data, longint setup_edge);
    bg_access(1'b1, addr, data, setup_edge);
  endtask

  task automatic bg_wait();
    int n;
    n = 0;
    while (!bg_done && n < 4 * APB_WAIT_LIMIT) begin
      apb_point();
      n++;
    end
  endtask

  // The next APB edge whose index is a multiple of 3, at least 6 edges ahead
  // so that the crossing is idle at the start.
  function automatic longint aligned_edge();
    longint s;
    s = apb_edges + 6;
    while (s % 3 != 0) begin
      s++;
    end
    return s;
  endfunction

  function automatic realtime edge_time(longint s);
    return APB_FIRST + APB_PERIOD * s;
  endfunction

  // Core edge j after the setup edge: j = 0 is the first core edge after it.
  function automatic realtime core_edge_after(longint s, int j);
    return edge_time(s) + FIRST_CORE_AFTER_SETUP + CORE_PERIOD * j;
  endfunction

  // RESETS
  task automatic core_reset_release();
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (AFTER_RESET_APB_CYCLES) @(posedge apb_clk);
  endtask

  // LOAD, RUN
  function automatic logic [63:0] beat_data(int n);
    logic [31:0] a;
    logic [31:0] b;
    a = 32'(2 * n) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
    b = 32'(2 * n + 1) * 32'h9E37_79B1 ^ 32'h3C3C_F0F0;
    return {b, a};
  endfunction

  realtime load_first_beat;   // core edge that took the last load's first beat

  task automatic load_lattice(inout string why);
    int n;
    int cycles;
    bit hs;
    logic [31:0] status;
    n = 0;
    load_first_beat = 0.0;
    cycles = 0;
    core_point();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data(0);
    s_axis_tlast = 1'b0;
    while (n < BEATS && cycles < 4 * BEATS) begin
      hs = s_axis_tready;
      core_point();
      cycles++;
      if (hs) begin
        if (n == 0) begin
          load_first_beat = $realtime - MAIN_DRIVE;
        end
        n++;
        s_axis_tdata = beat_data(n);
        s_axis_tlast = (n == BEATS - 1);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (n < BEATS && why == "") begin
      why = $sformatf("load took only %0d beats in %0d cycles", n, cycles);
    end
    reg_read(ADDR_STATUS, status, why);
    if ((status & (LATTICE_VALID | LOADING)) != LATTICE_VALID && why == "") begin
      why = $sformatf("STATUS %h after a full load, LATTICE_VALID not set", status);
    end
  endtask

  // Polls STATUS until RUNNING reads 0.
  task automatic wait_run_end(output logic [31:0] status, inout string why);
    int n;
    n = 0;
    status = RUNNING;
    while ((status & RUNNING) != 0 && n < RUN_LIMIT_CYCLES / 20) begin
      reg_read(ADDR_STATUS, status, why);
      n++;
    end
    if ((status & RUNNING) != 0 && why == "") begin
      why = "the run did not end";
    end
  endtask

  // Waits until the sink holds a record's last beat; the main process then drives tready.
  task automatic wait_last_beat_held(inout string why);
    int n;
    n = 0;
    while (!(m_axis_tvalid && m_axis_tlast && m_axis_tuser && !m_axis_tready) && n < RUN_LIMIT_CYCLES) begin
      core_point();
      n++;
    end
    sink_mode = SINK_MANUAL;
    if (n >= RUN_LIMIT_CYCLES && why == "") begin
      why = "the record's last beat never came";
    end
  endtask

  function automatic logic [31:0] id_value(int revision);
    return 32'h4D43_0000 + 32'(LANES) + (32'(revision) << 12);
  endfunction

  task automatic check_id(int revision, inout string why);
    logic [31:0] id;
    logic [31:0] expected;
    reg_read(ADDR_ID, id, why);
    expected = id_value(revision);
    $display("INFO ID reads %h, revision %0d; revision %0d expects %h", id, id[15:12], revision, expected);
    if (id != expected && why == "") begin
      why = $sformatf("ID reads %h (revision %0d), not revision %0d's %h", id, id[15:12], revision, expected);
    end
  endtask

  // Reads STATUS after a core reset: every bit the document fixes must be 0.
  task automatic check_after_reset(string what, inout string why);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status, why);
    $display("INFO %s: STATUS after the core reset %h", what, status);
    if ((status & RESET_FIXED) != 0 && why == "") begin
      if ((status & RUN_DONE) != 0) begin
        why = $sformatf("%s: STATUS %h after the core reset, RUN_DONE set", what, status);
      end else begin
        why = $sformatf("%s: STATUS %h after the core reset, RUN_DONE clear but another bit set", what, status);
      end
    end
  endtask

  // CASE A: RUN END IN THE CYCLE OF A CORE RESET
  // The run's last record beat is held with tready low; tready rises so that
  // the beat is taken at core edge E, the edge at which RUNNING falls and
  // RUN_DONE is set. core_rst_n falls half a cycle before E (the reset is in
  // effect at E), at E itself, or half a cycle after E (in the first cycle of
  // RUNNING 0 and RUN_DONE 1). Fixed by the document in all three: after the
  // reset RUN_DONE reads 0 ("the core reset clears it"), with RUNNING,
  // DUMPING, LOADING, LATTICE_VALID and STOP_PENDING 0. Before E, m_axis_tvalid
  // must fall with core_rst_n, so the beat is not taken; after E it has been
  // taken. Free: at E itself, which of the two the core takes first.
  task automatic case_run_end_in_core_reset();
    string why;
    real offsets [3];
    string names [3];
    logic [31:0] status;
    realtime e;
    realtime t_f;
    why = "";
    offsets[0] = -CORE_HALF;
    offsets[1] = 0.0;
    offsets[2] = CORE_HALF;
    names[0] = "before";
    names[1] = "at";
    names[2] = "after";
    for (int k = 0; k < 3; k++) begin
      string w;
      w = "";
      reg_write(ADDR_RUN_SWEEPS, 32'd1, w);
      load_lattice(w);
      reg_write(ADDR_STATUS, RUN_DONE, w);
      reg_read(ADDR_STATUS, status, w);
      if ((status & (RUN_DONE | RUNNING)) != 0 && w == "") begin
        w = $sformatf("STATUS %h before the run: RUN_DONE not cleared", status);
      end
      if (w == "") begin
        sink_mode = SINK_HOLD_LAST;
        reg_write(ADDR_CTRL, CTRL_START, w);
        wait_last_beat_held(w);
      end
      if (w != "") begin
        // Not aligned: the reset only brings the engine back for the next alignment.
        w = {names[k], ": cannot align: ", w};
        core_rst_n = 1'b0;
        sink_mode = SINK_ALL;
        core_reset_release();
        add_reason(why, w);
        continue;
      end
      // At a main drive point: the beat is held, tready rises for edge E.
      m_axis_tready = 1'b1;
      e = $realtime - MAIN_DRIVE + CORE_PERIOD;
      t_f = e + offsets[k];
      if (offsets[k] < 0.0) begin
        wait_until(t_f - 0.25);
        if (!(m_axis_tvalid && m_axis_tlast && m_axis_tuser) && w == "") begin
          w = "before: the last beat was not held up to the reset";
        end
        wait_until(t_f);
        core_rst_n = 1'b0;
        #0.25;
        if ((m_axis_tvalid || s_axis_tready) && w == "") begin
          w = "before: m_axis_tvalid or s_axis_tready high with core_rst_n low, the reset not in effect at E";
        end
        wait_until(e + MAIN_DRIVE);
        if (m_axis_tvalid && w == "") begin
          w = "before: m_axis_tvalid high after E in reset";
        end
        $display("ALIGN run_end_in_core_reset before: last beat valid, tready high for core edge E at %0.3f ns; core_rst_n falls at %0.3f ns (E - %0.3f), m_axis_tvalid low from then, so the reset is in effect at E and the beat is not taken",
                 e, t_f, CORE_HALF);
      end else if (offsets[k] == 0.0) begin
        wait_until(e - 0.25);
        if (!(m_axis_tvalid && m_axis_tlast && m_axis_tuser) && w == "") begin
          w = "at: the last beat was not held up to E";
        end
        wait_until(e);
        core_rst_n = 1'b0;
        #0.25;
        if (m_axis_tvalid && w == "") begin
          w = "at: m_axis_tvalid high with core_rst_n low";
        end
        $display("ALIGN run_end_in_core_reset at: last beat valid, tready high for core edge E at %0.3f ns; core_rst_n falls at %0.3f ns, the instant of E (which the core takes first is free)",
                 e, t_f);
      end else begin
        wait_until(e - 0.25);
        if (!(m_axis_tvalid && m_axis_tlast && m_axis_tuser) && w == "") begin
          w = "after: the last beat was not held up to E";
        end
        wait_until(e + MAIN_DRIVE);
        if ((m_axis_tvalid || !core_rst_n) && w == "") begin
          w = "after: the last beat was not taken at E";
        end
        wait_until(t_f);
        core_rst_n = 1'b0;
        $display("ALIGN run_end_in_core_reset after: last beat taken at core edge E at %0.3f ns (RUNNING falls, RUN_DONE set); core_rst_n falls at %0.3f ns (E + %0.3f), in the cycle after E",
                 e, t_f, CORE_HALF);
      end
      m_axis_tready = 1'b0;
      sink_mode = SINK_ALL;
      core_reset_release();
      check_after_reset(names[k], w);
      add_reason(why, w);
    end
    report_case("run_end_in_core_reset", why);
  endtask

  // CASE B: CLEARING WRITE IN THE CYCLE OF A CORE RESET
  // The crossing latency of a write set up at a third APB edge is measured
  // twice: by START, where s_axis_tready falls in the cycle RUNNING rises, and
  // by a write of 1 to bit 6 against a run end at chosen core edges, where the
  // document fixes: run end before the write's edge W, cleared; at W or after,
  // set. Both must give the same W. Then RUN_DONE is set, the same write is set
  // up at the same phase, and core_rst_n falls half a cycle before W, at W, or
  // half a cycle after W. Fixed by the document: the access ends (with
  // PSLVERR only with PREADY), RUN_DONE reads 0 after the reset, and a run
  // after the reset sets RUN_DONE, which then holds across reads (the write
  // has no effect after the reset: PSLVERR changes no register, OKAY was
  // performed before the reset). Free: PSLVERR or OKAY ("otherwise either
  // outcome is allowed"), and whether the write was performed before the reset.
  task automatic case_clear_write_in_core_reset();
    string why;
    logic [31:0] status;
    logic [31:0] rdata;
    longint s;
    realtime t_s;
    realtime w_start;
    realtime e;
    realtime t_f;
    int j_start;
    bit b_stuck;
    int probe_j [3];
    bit probe_set [3];
    int n;
    real offsets [3];
    string names [3];
    why = "";
    j_start = -1;
    b_stuck = (why != "");

    // Measure by START: s_axis_tready falls at the edge START takes effect.
    reg_write(ADDR_RUN_SWEEPS, 32'd1, why);
    load_lattice(why);
    if (why == "") begin
      sink_mode = SINK_HOLD_LAST;
      s = aligned_edge();
      t_s = edge_time(s);
      bg_write(ADDR_CTRL, CTRL_START, s);
      core_point();
      if (!s_axis_tready && why == "") begin
        why = "cannot align: s_axis_tready low before START";
      end
      n = 0;
      while (s_axis_tready && n < 200) begin
        core_point();
        n++;
      end
      w_start = $realtime - MAIN_DRIVE;
      j_start = int'((w_start - core_edge_after(s, 0)) / CORE_PERIOD);
      if ((n >= 200 || core_edge_after(s, j_start) != w_start) && why == "") begin
        why = "cannot align: s_axis_tready did not fall after START";
      end
      bg_wait();
      if (bg_resp != APB_OKAY && why == "") begin
        why = $sformatf("START ended %s", resp_name(bg_resp));
      end
      $display("ALIGN clear_write_in_core_reset: START set up at APB edge %0d (%0.3f ns) takes effect at core edge %0.3f ns, edge +%0d after the setup edge",
               s, t_s, w_start, j_start);
    end

    // Measure by the write itself against the run end.
    probe_j[0] = j_start + 1;
    probe_j[1] = j_start - 1;
    probe_j[2] = j_start;
    for (int k = 0; k < 3 && why == ""; k++) begin
      if (k > 0) begin
        sink_mode = SINK_HOLD_LAST;
        reg_write(ADDR_CTRL, CTRL_START, why);
      end
      wait_last_beat_held(why);
      if (why != "") break;
      s = aligned_edge();
      e = core_edge_after(s, probe_j[k]);
      bg_write(ADDR_STATUS, RUN_DONE, s);
      wait_until(e - CORE_HALF);
      if (!(m_axis_tvalid && m_axis_tlast && m_axis_tuser) && why == "") begin
        why = "cannot align: the last beat was not held";
      end
      m_axis_tready = 1'b1;
      wait_until(e + CORE_HALF);
      m_axis_tready = 1'b0;
      if (m_axis_tvalid && why == "") begin
        why = "cannot align: the last beat was not taken at the chosen edge";
      end
      sink_mode = SINK_ALL;
      bg_wait();
      if (bg_resp != APB_OKAY && why == "") begin
        why = $sformatf("the clearing write ended %s", resp_name(bg_resp));
      end
      wait_run_end(status, why);
      probe_set[k] = (status & RUN_DONE) != 0;
      $display("ALIGN clear_write_in_core_reset: write of 1 to bit 6 set up at APB edge %0d, run end at core edge +%0d: RUN_DONE %0d",
               s, probe_j[k], probe_set[k]);
    end
    if (why == "" && !(probe_set[0] && !probe_set[1] && probe_set[2])) begin
      why = $sformatf("cannot align: the write against run ends at +%0d, +%0d, +%0d left RUN_DONE %0d %0d %0d, not 0 1 1 around START's +%0d",
                      probe_j[1], probe_j[2], probe_j[0], probe_set[1], probe_set[2], probe_set[0], j_start);
    end
    if (why == "") begin
      $display("ALIGN clear_write_in_core_reset: the write of 1 to bit 6 takes effect at core edge +%0d after its setup edge, as START does",
               j_start);
    end

    // The write against the core reset.
    b_stuck = (why != "");
    offsets[0] = -CORE_HALF;
    offsets[1] = 0.0;
    offsets[2] = CORE_HALF;
    names[0] = "before";
    names[1] = "at";
    names[2] = "after";
    for (int k = 0; k < 3 && !b_stuck; k++) begin
      string w;
      w = "";
      reg_read(ADDR_STATUS, status, w);
      if ((status & (RUN_DONE | RUNNING)) != RUN_DONE && w == "") begin
        w = $sformatf("STATUS %h before the write: RUN_DONE not set after a run", status);
      end
      if (w != "") begin
        // RUN_DONE not set, so the case cannot be set up any more.
        add_reason(why, w);
        b_stuck = 1'b1;
        break;
      end
      s = aligned_edge();
      e = core_edge_after(s, j_start);
      t_f = e + offsets[k];
      pslverr_alone = 1'b0;
      bg_write(ADDR_STATUS, RUN_DONE, s);
      wait_until(t_f);
      core_rst_n = 1'b0;
      $display("ALIGN clear_write_in_core_reset %s: write set up at APB edge %0d (%0.3f ns) would take effect at core edge W at %0.3f ns; core_rst_n falls at %0.3f ns (W %0.3f ns)",
               names[k], s, edge_time(s), e, t_f, offsets[k]);
      core_reset_release();
      bg_wait();
      $display("INFO clear_write_in_core_reset %s: the write ended %s (either is allowed)", names[k], resp_name(bg_resp));
      if (!bg_done && w == "") begin
        w = $sformatf("%s: the write never ended", names[k]);
      end
      if (bg_resp == APB_TIMEOUT && w == "") begin
        w = $sformatf("%s: the write got no PREADY", names[k]);
      end
      if (pslverr_alone && w == "") begin
        w = $sformatf("%s: PSLVERR high with PREADY low", names[k]);
      end
      check_after_reset(names[k], w);
      // A run after the reset sets RUN_DONE, and it holds.
      reg_write(ADDR_RUN_SWEEPS, 32'd1, w);
      load_lattice(w);
      sink_mode = SINK_ALL;
      reg_write(ADDR_CTRL, CTRL_START, w);
      wait_run_end(status, w);
      if ((status & RUN_DONE) == 0 && w == "") begin
        w = $sformatf("%s: STATUS %h after a run that followed the reset, RUN_DONE clear", names[k], status);
      end
      repeat (20) @(posedge apb_clk);
      reg_read(ADDR_STATUS, status, w);
      if ((status & RUN_DONE) == 0 && w == "") begin
        w = $sformatf("%s: STATUS %h on a later read, RUN_DONE not held", names[k], status);
      end
      if ((status & RUN_DONE) == 0) begin
        // Set it again for the next alignment.
        reg_write(ADDR_CTRL, CTRL_START, w);
        wait_run_end(status, w);
      end
      add_reason(why, w);
    end
    report_case("clear_write_in_core_reset", why);
  endtask

  // CASE C: STATUS BIT 6 IN REVISION 0
  // Fixed by the document: with ID revision 0, bit 6 reads 0, here after a
  // run of RUN_SWEEPS sweeps has ended, after a STOP-ended run, and after a
  // write of 1 to bit 6 (a field that is not there ignores writes). The run's
  // end is seen as RUNNING 0 and SWEEP_COUNT stepped by each sweep.
  task automatic case_run_done_reads_zero_rev0();
    string why;
    logic [31:0] status;
    logic [31:0] count;
    why = "";
    check_id(0, why);
    if (why == "") begin
      reg_read(ADDR_STATUS, status, why);
      if ((status & RUN_DONE) != 0 && why == "") begin
        why = $sformatf("STATUS %h after reset, bit 6 set", status);
      end
      reg_write(ADDR_RUN_SWEEPS, 32'd1, why);
      load_lattice(why);
      sink_mode = SINK_ALL;
      reg_write(ADDR_CTRL, CTRL_START, why);
      wait_run_end(status, why);
      reg_read(ADDR_SWEEP_COUNT, count, why);
      $display("INFO run_done_reads_zero_rev0: after a run of 1 sweep STATUS %h, SWEEP_COUNT %0d", status, count);
      if (count != 32'd1 && why == "") begin
        why = $sformatf("SWEEP_COUNT %0d after a run of 1 sweep", count);
      end
      if ((status & RUN_DONE) != 0 && why == "") begin
        why = $sformatf("STATUS %h after a run of RUN_SWEEPS sweeps ended, bit 6 set", status);
      end
      // A run ended by STOP.
      reg_write(ADDR_RUN_SWEEPS, 32'd5, why);
      reg_write(ADDR_CTRL, CTRL_START, why);
      reg_write(ADDR_CTRL, CTRL_STOP, why);
      wait_run_end(status, why);
      reg_read(ADDR_SWEEP_COUNT, count, why);
      $display("INFO run_done_reads_zero_rev0: after a run ended by STOP STATUS %h, SWEEP_COUNT %0d", status, count);
      if (count != 32'd2 && why == "") begin
        why = $sformatf("SWEEP_COUNT %0d after a STOP in the first sweep of the second run", count);
      end
      if ((status & RUN_DONE) != 0 && why == "") begin
        why = $sformatf("STATUS %h after a run ended by STOP, bit 6 set", status);
      end
      reg_write(ADDR_STATUS, RUN_DONE, why);
      reg_read(ADDR_STATUS, status, why);
      if ((status & RUN_DONE) != 0 && why == "") begin
        why = $sformatf("STATUS %h after a write of 1 to bit 6, bit 6 set", status);
      end
    end
    report_case("run_done_reads_zero_rev0", why);
  endtask

  // CASE D: APB RESET RELEASE ORDER
  // The core stays out of reset. apb_rst_n is held low for RESET_APB_CYCLES
  // and rises 0.5 ns after an APB edge, ahead of the master's drive point;
  // E1 is the next edge. The rise is asynchronous, so it can fall in the
  // recovery window of one first stage and not of another. A first stage
  // that resolves to its old value takes the new one an edge late, which is
  // modelled by forcing it to 0 from just before E1 to just after. Held: the
  // core reset flag's first stage (apb_reset_core_flag_late), the port
  // reset's (apb_reset_slave_late), or none (apb_reset_same_edge). Fixed by
  // the document for an access set up for E1 or E2: wait states until the
  // APB side leaves reset, then a normal end. A read of ID returns ID, and a
  // write of RUN_SWEEPS ends OKAY and is read back. Note that the core
  // flag's first stage is cleared by the synchronized port reset, so at E1
  // it is still in reset and its hold changes nothing. The case fails when
  // that flop is cleared by the port reset itself, as in release 1.4.
  localparam int HOLD_NONE        = 0;
  localparam int HOLD_CORE_FLAG   = 1;   // dut.u_apb.u_core_reset_sync
  localparam int HOLD_APB_PORT    = 2;   // dut.u_apb.u_reset_sync
  localparam int HOLD_TILE        = 3;   // dut.u_tile0.u_reset_sync
  localparam int HOLD_ENGINE      = 4;   // dut.u_core_reset_sync
  localparam real RISE_AFTER_EDGE = 0.5;
  localparam real HOLD_MARGIN     = 0.5;

  // Holds the chosen first stage at 0 across the edge at time e.
  task automatic hold_first_stage(int which, realtime e, inout string why);
    logic present;
    wait_until(e - HOLD_MARGIN);
    case (which)
      HOLD_CORE_FLAG: present = dut.u_apb.u_core_reset_sync.meta_q;
      HOLD_APB_PORT:  present = dut.u_apb.u_reset_sync.meta_q;
      HOLD_TILE:      present = dut.u_tile0.u_reset_sync.meta_q;
      HOLD_ENGINE:    present = dut.u_core_reset_sync.meta_q;
      default:        present = 1'b0;
    endcase
    if (present !== 1'b0 && why == "") begin
      why = $sformatf("cannot align: the first stage reads %b before the first edge after the rise", present);
    end
    case (which)
      HOLD_CORE_FLAG: force dut.u_apb.u_core_reset_sync.meta_q = 1'b0;
      HOLD_APB_PORT:  force dut.u_apb.u_reset_sync.meta_q = 1'b0;
      HOLD_TILE:      force dut.u_tile0.u_reset_sync.meta_q = 1'b0;
      HOLD_ENGINE:    force dut.u_core_reset_sync.meta_q = 1'b0;
      default:        ;
    endcase
    wait_until(e + HOLD_MARGIN);
    case (which)
      HOLD_CORE_FLAG: release dut.u_apb.u_core_reset_sync.meta_q;
      HOLD_APB_PORT:  release dut.u_apb.u_reset_sync.meta_q;
      HOLD_TILE:      release dut.u_tile0.u_reset_sync.meta_q;
      HOLD_ENGINE:    release dut.u_core_reset_sync.meta_q;
      default:        ;
    endcase
  endtask

  // One APB reset with one access set up for E1 + delay; returns the access.
  task automatic apb_reset_access(int which, bit write, logic [31:0] wdata, int delay,
                                  output logic [31:0] rdata, output int resp, output int waits,
                                  output int taken, inout string why);
    longint e1;
    apb_point();
    apb_rst_n = 1'b0;
    e1 = apb_edges + RESET_APB_CYCLES;
    pslverr_alone = 1'b0;
    bg_access(write, write ? ADDR_RUN_SWEEPS : ADDR_ID, wdata, e1 + delay);
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #(RISE_AFTER_EDGE);
    apb_rst_n = 1'b1;
    hold_first_stage(which, edge_time(e1), why);
    $display("INFO after E1 (APB edge %0d, %0.3f ns): first stages of the port reset %b, of the core reset flag %b",
             e1, edge_time(e1), dut.u_apb.u_reset_sync.meta_q, dut.u_apb.u_core_reset_sync.meta_q);
    if (which == HOLD_NONE && dut.u_apb.u_reset_sync.meta_q !== 1'b1 && why == "") begin
      why = "cannot align: the port reset's first stage did not take the rise at E1";
    end
    if (which == HOLD_APB_PORT && dut.u_apb.u_reset_sync.meta_q !== 1'b0 && why == "") begin
      why = "cannot align: the port reset's first stage was not held at E1";
    end
    if (which == HOLD_CORE_FLAG && dut.u_apb.u_core_reset_sync.meta_q !== 1'b0 && why == "") begin
      why = "cannot align: the core reset flag's first stage was not held at E1";
    end

    // Edge at which the slave takes the request, 0 if never
    taken = 0;
    for (int n = 0; n < 20 && !bg_done; n++) begin
      apb_point();
      if (dut.u_apb.request_q) begin
        taken = int'(apb_edges - e1);
        break;
      end
    end
    bg_wait();
    rdata = bg_rdata;
    resp = bg_done ? bg_resp : APB_TIMEOUT;
    waits = bg_waits;
    if (pslverr_alone && why == "") begin
      why = "PSLVERR high with PREADY low";
    end
  endtask

  function automatic string taken_name(int taken);
    return (taken == 0) ? "never taken" : $sformatf("taken at E%0d", taken);
  endfunction

  task automatic case_apb_reset_order(int which, string name);
    string why;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] readback;
    int resp;
    int waits;
    int taken;
    why = "";
    for (int delay = 0; delay < 2; delay++) begin
      string edge_name;
      string w;
      edge_name = (delay == 0) ? "E1" : "E2";

      w = "";
      apb_reset_access(which, 1'b0, '0, delay, rdata, resp, waits, taken, w);
      $display("INFO %s: read of ID set up for %s ended %s with %h after %0d wait states, request %s",
               name, edge_name, resp_name(resp), rdata, waits, taken_name(taken));
      if (resp != APB_OKAY && w == "") begin
        w = $sformatf("read of ID set up for %s ended %s", edge_name, resp_name(resp));
      end else if (rdata != id_value(1) && w == "") begin
        w = $sformatf("read of ID set up for %s returned %h, not %h", edge_name, rdata, id_value(1));
      end
      add_reason(why, w);

      // Every write carries a value the register has not held, so the read
      // back tells whether it was performed.
      w = "";
      wdata = 32'h0000_0100 + 32'(16 * which + 2 * delay + 1);
      apb_reset_access(which, 1'b1, wdata, delay, rdata, resp, waits, taken, w);
      reg_read(ADDR_RUN_SWEEPS, readback, w);
      $display("INFO %s: write of %h to RUN_SWEEPS set up for %s ended %s after %0d wait states, request %s, read back %h",
               name, wdata, edge_name, resp_name(resp), waits, taken_name(taken), readback);
      if (resp != APB_OKAY && w == "") begin
        w = $sformatf("write of RUN_SWEEPS set up for %s ended %s, read back %h", edge_name, resp_name(resp), readback);
      end else if (readback != wdata && w == "") begin
        w = $sformatf("write of %h to RUN_SWEEPS set up for %s, read back %h", wdata, edge_name, readback);
      end
      add_reason(why, w);
    end
    report_case(name, why);
  endtask

  // STREAM MONITOR
  // Beats are taken at the negative edge, where valid, ready and data hold
  // the values of the next rising edge.
  logic [64:0] dump_seen [$];     // {tlast, tdata}
  logic [64:0] record_seen [$];

  always @(negedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser) begin
        record_seen.push_back({m_axis_tlast, m_axis_tdata});
      end else begin
        dump_seen.push_back({m_axis_tlast, m_axis_tdata});
      end
    end
  end

  // CASE E: CORE RESET RELEASE ORDER
  // The APB side stays out of reset. core_rst_n is held low for
  // RESET_APB_CYCLES and rises 2 ns after a core edge; C1 is the next core
  // edge. Held for C1: tile 0's first stage (core_reset_tile_late), the
  // engine's (core_reset_tiles_early), or none (core_reset_same_edge). Then
  // the lattice is loaded from the first beat the stream accepts, the
  // tables and betas are written, a run of ORDER_SWEEPS sweeps is made and
  // the lattice dumped. The records, the dump and the registers must equal
  // those of the run with no hold. The first beat is taken at C4, or C5
  // when the engine's own first stage is late.
  localparam int ORDER_SWEEPS = 3;
  localparam int RECORD_BEATS = 17;
  localparam int ORDER_REGISTERS = 4 + 3 * 16;

  logic [64:0] reference_dump [$];
  logic [64:0] reference_records [$];
  logic [31:0] reference_registers [ORDER_REGISTERS];
  bit          reference_done = 1'b0;
  string       hold_why;        // from the hold, which runs beside the load

  function automatic logic [11:0] order_register(int k);
    if (k == 0) return ADDR_STATUS;
    if (k == 1) return ADDR_SWEEP_COUNT;
    if (k == 2) return ADDR_XCHG_SEED;
    if (k == 3) return ADDR_RUN_SWEEPS;
    if (k < 20) return ADDR_BETA + 12'(4 * (k - 4));
    if (k < 36) return ADDR_PERM + 12'(4 * (k - 20));
    return ADDR_ETOTAL + 12'(4 * (k - 36));
  endfunction

  function automatic logic [31:0] coupling_value(int i);
    return 32'(16'(((i * 7) % 11 - 5) * 120));
  endfunction

  task automatic wait_dump_end(inout string why);
    logic [31:0] status;
    int n;
    n = 0;
    status = DUMPING;
    while ((status & DUMPING) != 0 && n < RUN_LIMIT_CYCLES / 20) begin
      reg_read(ADDR_STATUS, status, why);
      n++;
    end
    if ((status & DUMPING) != 0 && why == "") begin
      why = "the dump did not end";
    end
  endtask

  task automatic case_core_reset_order(int which, string name);
    string why;
    realtime c1;
    int first_beat;
    int moved;
    int accepted;
    int energies;
    logic [31:0] status;
    logic [31:0] registers [ORDER_REGISTERS];
    why = "";

    // Reset and hold
    core_point();
    core_rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    core_point();
    core_rst_n = 1'b1;
    c1 = $realtime - MAIN_DRIVE + CORE_PERIOD;
    dump_seen.delete();
    record_seen.delete();
    s_axis_tvalid = 1'b0;
    hold_why = "";
    fork
      begin
        string w;
        w = "";
        hold_first_stage(which, c1, w);
        $display("INFO %s: after C1 (%0.3f ns) first stages of the engine %b and tiles 0 to 3 %b%b%b%b", name, c1,
                 dut.u_core_reset_sync.meta_q, dut.u_tile0.u_reset_sync.meta_q, dut.u_tile1.u_reset_sync.meta_q,
                 dut.u_tile2.u_reset_sync.meta_q, dut.u_tile3.u_reset_sync.meta_q);
        if (which == HOLD_NONE && !(dut.u_core_reset_sync.meta_q && dut.u_tile0.u_reset_sync.meta_q) && w == "") begin
          w = "cannot align: a first stage did not take the rise at C1";
        end
        if (which == HOLD_TILE && !(dut.u_core_reset_sync.meta_q && !dut.u_tile0.u_reset_sync.meta_q) && w == "") begin
          w = "cannot align: tile 0's first stage was not held at C1";
        end
        if (which == HOLD_ENGINE && !(!dut.u_core_reset_sync.meta_q && dut.u_tile0.u_reset_sync.meta_q) && w == "") begin
          w = "cannot align: the engine's first stage was not held at C1";
        end
        hold_why = w;
      end
    join_none

    // Load from the first beat accepted
    load_lattice(why);
    add_reason(why, hold_why);
    first_beat = int'((load_first_beat - c1) / CORE_PERIOD) + 1;
    $display("INFO %s: the load's first beat taken at core edge C%0d", name, first_beat);

    // Tables, betas, run and dump
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_J + 12'(4 * i), coupling_value(i), why);
    end
    for (int a = 0; a < 4; a++) begin
      reg_write(ADDR_H + 12'(4 * a), 32'(16'((a - 1) * 90)), why);
    end
    for (int t = 0; t < 16; t++) begin
      reg_write(ADDR_BETA + 12'(4 * t), 32'h0000_0290 + 32'(t * 32'h0F00), why);
    end
    reg_write(ADDR_RUN_SWEEPS, ORDER_SWEEPS, why);
    sink_mode = SINK_ALL;
    reg_write(ADDR_CTRL, CTRL_START, why);
    wait_run_end(status, why);
    reg_write(ADDR_CTRL, CTRL_DUMP, why);
    wait_dump_end(why);
    for (int k = 0; k < ORDER_REGISTERS; k++) begin
      reg_read(order_register(k), registers[k], why);
    end

    // What a run must show in any order
    moved = 0;
    foreach (dump_seen[n]) begin
      logic [63:0] loaded;
      loaded = beat_data(n);
      for (int x = 0; x < 32; x++) begin
        if (dump_seen[n][2 * x +: 2] != loaded[2 * x +: 2]) moved++;
      end
    end
    accepted = 0;
    foreach (record_seen[n]) begin
      if (n % RECORD_BEATS != 0) accepted += int'(record_seen[n][44:32]);
    end
    energies = 0;
    for (int k = 36; k < ORDER_REGISTERS; k++) begin
      if (registers[k] != 32'd0) energies++;
    end
    $display("INFO %s: %0d dump beats, %0d record beats, %0d sites moved, %0d moves accepted, %0d energy totals not 0, SWEEP_COUNT %0d, STATUS %h",
             name, dump_seen.size(), record_seen.size(), moved, accepted, energies, registers[1], registers[0]);
    if (dump_seen.size() != BEATS && why == "") begin
      why = $sformatf("the dump has %0d beats", dump_seen.size());
    end
    foreach (dump_seen[n]) begin
      if (dump_seen[n][64] != (n == BEATS - 1) && why == "") begin
        why = $sformatf("dump beat %0d has tlast %b", n, dump_seen[n][64]);
      end
    end
    if (record_seen.size() != ORDER_SWEEPS * RECORD_BEATS && why == "") begin
      why = $sformatf("%0d record beats for %0d sweeps", record_seen.size(), ORDER_SWEEPS);
    end
    foreach (record_seen[n]) begin
      if (record_seen[n][64] != (n % RECORD_BEATS == RECORD_BEATS - 1) && why == "") begin
        why = $sformatf("record beat %0d has tlast %b", n, record_seen[n][64]);
      end
    end
    if (registers[1] != ORDER_SWEEPS && why == "") begin
      why = $sformatf("SWEEP_COUNT %0d after a run of %0d sweeps", registers[1], ORDER_SWEEPS);
    end
    if ((moved == 0 || accepted == 0 || energies == 0) && why == "") begin
      why = $sformatf("the run moved %0d sites with %0d accepted moves, %0d energy totals not 0", moved, accepted, energies);
    end

    if (first_beat != ((which == HOLD_ENGINE) ? 5 : 4) && why == "") begin
      why = $sformatf("the load's first beat taken at C%0d, not C%0d", first_beat, (which == HOLD_ENGINE) ? 5 : 4);
    end

    // Against the run with no hold
    if (which == HOLD_NONE) begin
      reference_dump = dump_seen;
      reference_records = record_seen;
      reference_registers = registers;
      reference_done = (why == "");
    end else if (!reference_done) begin
      add_reason(why, "no reference run");
    end else begin
      for (int n = 0; n < BEATS && why == ""; n++) begin
        if (dump_seen[n] != reference_dump[n]) begin
          why = $sformatf("dump beat %0d reads %h tlast %b, %h tlast %b with no hold", n, dump_seen[n][63:0],
                          dump_seen[n][64], reference_dump[n][63:0], reference_dump[n][64]);
        end
      end
      for (int n = 0; n < ORDER_SWEEPS * RECORD_BEATS && why == ""; n++) begin
        if (record_seen[n] != reference_records[n]) begin
          why = $sformatf("record beat %0d reads %h tlast %b, %h tlast %b with no hold", n, record_seen[n][63:0],
                          record_seen[n][64], reference_records[n][63:0], reference_records[n][64]);
        end
      end
      for (int k = 0; k < ORDER_REGISTERS && why == ""; k++) begin
        if (registers[k] != reference_registers[k]) begin
          why = $sformatf("register %h reads %h, %h with no hold", order_register(k), registers[k], reference_registers[k]);
        end
      end
    end
    report_case(name, why);
  endtask

  // MAIN
  initial begin
    string why;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("pending=%s", pending_file));
    $display("INFO reset cases bench, cases %s, LANES %0d, core_clk %0.3f ns, apb_clk %0.3f ns", cases, LANES,
             CORE_PERIOD, APB_PERIOD);
    #200.0;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (AFTER_RESET_APB_CYCLES) @(posedge apb_clk);
    if (cases == "ab") begin
      why = "";
      check_id(1, why);
      if (why != "") begin
        report_case("run_end_in_core_reset", {"not revision 1: ", why});
        report_case("clear_write_in_core_reset", {"not revision 1: ", why});
      end else begin
        case_run_end_in_core_reset();
        case_clear_write_in_core_reset();
      end
    end else if (cases == "c") begin
      case_run_done_reads_zero_rev0();
    end else if (cases == "d") begin
      case_apb_reset_order(HOLD_NONE, "apb_reset_same_edge");
      case_apb_reset_order(HOLD_CORE_FLAG, "apb_reset_core_flag_late");
      case_apb_reset_order(HOLD_APB_PORT, "apb_reset_slave_late");
    end else if (cases == "e") begin
      case_core_reset_order(HOLD_NONE, "core_reset_same_edge");
      case_core_reset_order(HOLD_TILE, "core_reset_tile_late");
      case_core_reset_order(HOLD_ENGINE, "core_reset_tiles_early");
    end else begin
      $display("ERROR unknown +cases=%s (ab, c, d or e)", cases);
      failed++;
    end
    $display("INFO %0d failed, %0d listed", failed, listed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("CASE watchdog FAIL the bench ran past 5 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
