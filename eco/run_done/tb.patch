--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -27,8 +27,9 @@
   localparam logic [31:0] LATTICE_VALID = 32'h08;
   localparam logic [31:0] LOAD_ERROR    = 32'h10;
   localparam logic [31:0] STOP_PENDING  = 32'h20;
+  localparam logic [31:0] RUN_DONE      = 32'h40;
 
-  localparam logic [31:0] ID_BASE        = 32'h4D43_0000;
+  localparam logic [31:0] ID_BASE        = 32'h4D43_1000;  // revision 1
   localparam logic [31:0] XCHG_SEED_INIT = 32'h2545_F491;
   localparam logic [43:0] CONFIG_END     = 44'hFFF_FFFF_FFFF;
 
@@ -124,7 +125,7 @@
   // Each fork ends with join_none and a wait on its own pair of done bits,
   // because the bench runner's compiler splits long processes and then loses
   // the synchronization of a plain fork-join.
-  bit [1:0] fork_done [0:8];
+  bit [1:0] fork_done [0:9];
   logic [31:0] fork_data;   // read data of an access inside a fork
   int          fork_result; // its outcome
   longint      fork_mark;   // beat count a branch waits for
@@ -250,6 +251,9 @@
   longint busy_until = 0;    // s_axis_tready must stay low until m_beats reaches this
   bit     hold_pending = 1'b0;
   beat_t  held_beat = '0;
+  logic   load_ready_before = 1'b0;
+  longint load_ready_fell = 0;   // core edge at which s_axis_tready last fell
+  longint load_ready_rose = 0;   // and last rose
 
   // Nothing is judged or collected before both domains are known clean,
   // because the engine may start in any state.
@@ -291,6 +295,9 @@
       if (busy_until > m_beats && core_rst_n === 1'b1 && s_axis_tready === 1'b1) begin
         fail("s_axis_tready high while the engine runs or dumps");
       end
+      if (load_ready_before === 1'b1 && s_axis_tready === 1'b0) load_ready_fell = core_cycle - 1;
+      if (load_ready_before === 1'b0 && s_axis_tready === 1'b1) load_ready_rose = core_cycle - 1;
+      load_ready_before = s_axis_tready;
 
       if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && core_rst_n === 1'b1) begin
         beat.data = m_axis_tdata;
@@ -350,6 +357,7 @@
   longint apb_start_cycle = 0;  // cycle with PSEL first high
   int     apb_last_waits = 0;   // wait states of the latest completed access
   longint apb_end_cycle = 0;    // last cycle of the access
+  longint apb_setup_core_cycle = 0;  // latest core_clk edge at the end of the setup phase
 
   function automatic string result_name(input int result);
     case (result)
@@ -446,6 +454,7 @@
       apb_pwdata = request_write ? request_data : 32'h0;
       apb_start_cycle = apb_cycle;
       @(posedge apb_clk or negedge apb_rst_n);
+      apb_setup_core_cycle = core_cycle;
       if (apb_rst_n === 1'b1 && apb_reset_count == resets_before) begin
         @(negedge apb_clk or negedge apb_rst_n);
       end
@@ -841,11 +850,66 @@
   endtask
 
   // RUN CONTROL
+  longint start_latency = 0;  // core edges from the setup phase of START to RUNNING
+
   task automatic start_run(input int sweeps);
     longint beats_before;
     beats_before = m_beats;
     reg_write(ADDR_CTRL, CTRL_START);
     busy_until = beats_before + sweeps * RECORD_BEATS;
+    start_latency = load_ready_fell - apb_setup_core_cycle;
+  endtask
+
+  // The run's last beat is held and then accepted so that the run ends
+  // offset core cycles after a write of 1 to RUN_DONE takes effect. The
+  // write's latency is taken from the run's START, which takes effect where
+  // s_axis_tready falls, as the run ends where it rises. The tests use
+  // offsets -1, 0 and 1, so a misplaced end would fail one of them.
+  task automatic end_run_against_clear(input longint mark, input int offset);
+    longint write_cycle;
+    longint accept_cycle;
+    int waited;
+    wait (m_beats >= mark);
+    @(negedge core_clk);
+    ready_mode = READY_LOW;
+    m_axis_tready = 1'b0;
+    if (m_beats != mark) fail("bench: the run's last beat left before it was held");
+    waited = 0;
+    while (m_axis_tvalid !== 1'b1 && waited < record_timeout) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+    end
+    if (m_axis_tlast !== 1'b1 || m_axis_tuser !== 1'b1) fail("bench: the held beat is not a record's last");
+    if (start_latency <= 0) fail("bench: the run's START was not seen on s_axis_tready");
+
+    write_cycle = 0;
+    accept_cycle = 0;
+    fork_done[9] = 2'b00;
+    fork
+      begin
+        reg_write(ADDR_STATUS, RUN_DONE);
+        fork_done[9][0] = 1'b1;
+      end
+      begin
+        begin
+          wait (apb_penable === 1'b1);
+          write_cycle = apb_setup_core_cycle + start_latency;
+          accept_cycle = write_cycle + offset;
+          while (core_cycle < accept_cycle - 1) @(posedge core_clk);
+          @(negedge core_clk);
+          if (core_cycle != accept_cycle - 1) fail("bench: too late to place the run's end");
+          ready_mode = READY_HIGH;
+          m_axis_tready = 1'b1;
+        end
+        fork_done[9][1] = 1'b1;
+      end
+    join_none
+    wait (fork_done[9] == 2'b11);
+    wait_core_cycles(2);
+    if (load_ready_rose != write_cycle + offset) begin
+      fail($sformatf("bench: the run ended %0d core cycles after the clearing write, not %0d",
+                     load_ready_rose - write_cycle, offset));
+    end
   endtask
 
   task automatic run_and_check(input int first, input int count);
@@ -891,7 +955,7 @@
     if (id == ID_BASE + 4 || id == ID_BASE + 8) begin
       lanes = id - ID_BASE;
     end else begin
-      fail($sformatf("ID reads %h, expected 4D430004 or 4D430008", id));
+      fail($sformatf("ID reads %h, expected %h or %h", id, ID_BASE + 4, ID_BASE + 8));
       finish_bench();
     end
     case_root = $sformatf("tests/cases/lanes%0d", lanes);
@@ -911,7 +975,7 @@
     if (measure) $display("FIGURE sweeps_start_ns %0d", longint'($realtime));
     run_and_check(0, case_sweeps);
     if (measure) $display("FIGURE sweeps_end_ns %0d", longint'($realtime));
-    status_expect(LATTICE_VALID, "after the run");
+    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
     reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the run");
     dump_and_check(FROM_MODEL);
     expect_no_beats("after the dump");
@@ -935,6 +999,7 @@
         fail($sformatf("first access after an APB reset in test mode took %0d wait states, others %0d",
                        apb_last_waits, baseline));
       end
+      status_expect(LATTICE_VALID | RUN_DONE, "after an APB reset in test mode");
     end
 
     if (measure) begin
@@ -1060,40 +1125,54 @@
     load_lattice(LATTICE_VALID);
     ready_mode = READY_HIGH;
 
-    // run 1, stopped in its second sweep
+    // run 1, stopped in its second sweep, ending after a clearing write
     beats_before = m_beats;
-    reg_write(ADDR_CTRL, CTRL_START);
-    busy_until = beats_before + 2 * RECORD_BEATS;
+    start_run(2);
     expect_record(0);
     wait_core_cycles(1000);
     reg_write(ADDR_CTRL, CTRL_STOP);
     status_expect(RUNNING | LATTICE_VALID | STOP_PENDING, "after STOP in a sweep");
+    end_run_against_clear(beats_before + 2 * RECORD_BEATS - 1, 1);
     expect_record(1);
     wait_idle(100);
-    status_expect(LATTICE_VALID, "after a stopped run");
+    status_expect(LATTICE_VALID | RUN_DONE, "after a stopped run");
     reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + 2, "SWEEP_COUNT after the stopped run");
     wait_core_cycles(SWEEP_SITES / lanes + 1000);
     expect_no_beats("after the stopped run");
 
-    // run 2, one sweep on the same lattice
+    // RUN_DONE cleared by a written 1 only
+    reg_write(ADDR_STATUS, ~RUN_DONE);
+    status_expect(LATTICE_VALID | RUN_DONE, "after writing 0 to RUN_DONE");
+    reg_write(ADDR_STATUS, RUN_DONE);
+    status_expect(LATTICE_VALID, "after clearing RUN_DONE");
+
+    // run 2, one sweep on the same lattice, ending before a clearing write
     reg_write(ADDR_RUN_SWEEPS, 1);
-    run_and_check(2, 1);
+    beats_before = m_beats;
+    start_run(1);
+    end_run_against_clear(beats_before + RECORD_BEATS - 1, -1);
+    expect_record(2);
+    wait_idle(200);
+    status_expect(LATTICE_VALID, "after a run that ended the cycle before a clearing write");
     reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + 3, "SWEEP_COUNT after the second run");
 
     // dump and reload
     dump_and_check(CAPTURE);
+    status_expect(LATTICE_VALID, "after a dump");
     send_data = capture_data;
     load_lattice(LATTICE_VALID);
 
-    // run 3, STOP in its last sweep
+    // run 3, STOP in its last sweep, ending in the cycle of a clearing write
     reg_write(ADDR_RUN_SWEEPS, case_sweeps - 3);
+    beats_before = m_beats;
     start_run(case_sweeps - 3);
     expect_records(3, case_sweeps - 4);
     wait_core_cycles(1000);
     reg_write(ADDR_CTRL, CTRL_STOP);
+    end_run_against_clear(beats_before + (case_sweeps - 3) * RECORD_BEATS - 1, 0);
     expect_record(case_sweeps - 1);
     wait_idle(100);
-    status_expect(LATTICE_VALID, "after the last run");
+    status_expect(LATTICE_VALID | RUN_DONE, "after a run that ended in the cycle of a clearing write");
     reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the last run");
     dump_and_check(FROM_MODEL);
     expect_no_beats("at the end");
@@ -1164,7 +1243,7 @@
                        gap, SWEEP_SITES / lanes));
       end
     end
-    status_expect(LATTICE_VALID, "after the run");
+    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
     dump_and_check(FROM_MODEL);
     expect_no_beats("at the end");
   endtask
@@ -1274,6 +1353,12 @@
     run_and_check(0, case_sweeps);
     dump_and_check(FROM_MODEL);
     expect_no_beats("at the end");
+
+    // RUN_DONE cleared by a core reset
+    status_expect(LATTICE_VALID | RUN_DONE, "after the rerun and its dump");
+    core_reset(RESET_CYCLES);
+    repeat (6) @(posedge apb_clk);
+    status_expect(0, "after a core reset that followed a run");
   endtask
 
   // TEST: APB RESET
@@ -1404,6 +1489,11 @@
     for (int i = 0; i < TEMPERATURES; i++) begin
       reg_expect(word(ADDR_BETA, i), shadow_beta[i], $sformatf("BETA[%0d] after the run", i));
     end
+
+    // RUN_DONE kept through an apb reset
+    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
+    apb_reset_during(1'b0, ADDR_STATUS, 0, 1, result);
+    status_expect(LATTICE_VALID | RUN_DONE, "after an apb reset that followed the run");
     dump_and_check(FROM_MODEL);
     expect_no_beats("at the end");
   endtask
@@ -1752,7 +1842,7 @@
     wait_idle(200);
 
     // state after the run agrees with the last record
-    status_expect(LATTICE_VALID, "after the run");
+    status_expect(LATTICE_VALID | RUN_DONE, "after the run");
     reg_expect(ADDR_RUN_SWEEPS, shadow_run_sweeps, "RUN_SWEEPS after the run");
     reg_expect(ADDR_SWEEP_COUNT, shadow_sweep_count + case_sweeps, "SWEEP_COUNT after the run");
     for (int k = 0; k < RECORD_BEATS; k++) begin
@@ -1775,13 +1865,25 @@
     end
     reg_write_refused(ADDR_CTRL, CTRL_START);
     reg_write_refused(ADDR_CTRL, CTRL_DUMP);
-    status_expect(DUMPING | LATTICE_VALID, "while dumping");
+    status_expect(DUMPING | LATTICE_VALID | RUN_DONE, "while dumping");
     ready_mode = READY_RANDOM;
     expect_dump(FROM_MODEL, BEATS);
     wait_idle(200);
     reg_write(ADDR_CTRL, CTRL_STOP);
-    status_expect(LATTICE_VALID, "at the end");
+    status_expect(LATTICE_VALID | RUN_DONE, "after the dump");
     expect_no_beats("at the end");
+
+    // LOAD_ERROR and RUN_DONE cleared each on its own bit
+    send_beats(0, 1, 0, 1'b0);
+    status_expect(LOAD_ERROR | RUN_DONE, "after tlast on beat 0");
+    reg_write(ADDR_STATUS, LOAD_ERROR);
+    status_expect(RUN_DONE, "after clearing LOAD_ERROR");
+    send_beats(0, 1, 0, 1'b0);
+    status_expect(LOAD_ERROR | RUN_DONE, "after a second tlast on beat 0");
+    reg_write(ADDR_STATUS, RUN_DONE);
+    status_expect(LOAD_ERROR, "after clearing RUN_DONE");
+    reg_write(ADDR_STATUS, LOAD_ERROR | RUN_DONE);
+    status_expect(0, "after clearing both");
   endtask
 
   // TEST SELECTION
