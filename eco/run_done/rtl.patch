--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -60,7 +60,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D43_0000 + 32'(LANES);
-  localparam logic [3:0] REVISION = 4'h0;     // set by the metal layers
+  localparam logic [3:0] REVISION = 4'h1;     // set by the metal layers
   localparam int LAST_BEAT = 2047;
   localparam int RECORD_BEATS = 17;
   // The sweep's last command is issued at R-2 and its energy change is
@@ -73,6 +73,7 @@
   logic        stop_pending_q;
   logic        lattice_valid_q;
   logic        load_error_q;
+  logic        run_done_q;
   logic [10:0] load_beat_q;
   logic [15:0] run_sweeps_q;
   logic [31:0] sweep_count_q;
@@ -191,8 +192,8 @@
   always_comb begin
     access_rdata = 32'd0;
     if (is_status) begin
-      access_rdata[5:0] = {stop_pending_q, load_error_q, lattice_valid_q, loading, dumping_q,
-                           running_q};
+      access_rdata[6:0] = {run_done_q, stop_pending_q, load_error_q, lattice_valid_q, loading,
+                           dumping_q, running_q};
     end
     if (is_run_sweeps) begin
       access_rdata[15:0] = run_sweeps_q;
@@ -411,6 +412,18 @@
     end
   end
 
+  // RUN DONE
+  // A run that ends in the cycle of a clearing write leaves the bit set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_done_q <= 1'b0;
+    end else if (run_end) begin
+      run_done_q <= 1'b1;
+    end else if (write_ok && is_status && access_wdata[6]) begin
+      run_done_q <= 1'b0;
+    end
+  end
+
   assign run_start = run_start_q;
   assign sweep_go = sweep_go_q;
   assign xchg_start = xchg_start_q;
