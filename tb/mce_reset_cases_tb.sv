// Directed bench of RUN_DONE against the core reset, and of STATUS bit 6 in revision 0.
module mce_reset_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mce_pkg::LANES;

  // REGISTER MAP (doc/interface.rst)
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_RUN_SWEEPS  = 12'h008;
  localparam logic [11:0] ADDR_SWEEP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ID          = 12'h014;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;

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

  task automatic bg_write(logic [11:0] addr, logic [31:0] data, longint setup_edge);
    bg_done = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        int resp;
        apb_access(1'b1, addr, data, setup_edge, rdata, resp);
        bg_rdata = rdata;
        bg_resp = resp;
        bg_done = 1'b1;
      end
    join_none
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

  task automatic load_lattice(inout string why);
    int n;
    int cycles;
    bit hs;
    logic [31:0] status;
    n = 0;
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

  task automatic check_id(int revision, inout string why);
    logic [31:0] id;
    logic [31:0] expected;
    reg_read(ADDR_ID, id, why);
    expected = 32'h4D43_0000 + 32'(LANES) + (32'(revision) << 12);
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
    end else begin
      $display("ERROR unknown +cases=%s (ab or c)", cases);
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
