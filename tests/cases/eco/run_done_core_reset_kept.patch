--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        apb_rst_n,
   input  logic        scan_en,
 
   input  logic        access_valid,       // register access from the APB crossing
@@ -414,8 +415,8 @@
 
   // RUN DONE
   // A run that ends in the cycle of a clearing write leaves the bit set.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
       run_done_q <= 1'b0;
     end else if (run_end) begin
       run_done_q <= 1'b1;
--- a/rtl/mce_engine.sv
+++ b/rtl/mce_engine.sv
@@ -420,6 +420,7 @@
   mce_host u_host (
     .clk             (core_clk),
     .rst_n           (rst_n),
+    .apb_rst_n       (apb_rst_n),
     .scan_en         (scan_en),
     .access_valid    (access_valid),
     .access_write    (access_write),
