--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -417,10 +417,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_done_q <= 1'b0;
-    end else if (run_end) begin
-      run_done_q <= 1'b1;
     end else if (write_ok && is_status && access_wdata[6]) begin
       run_done_q <= 1'b0;
+    end else if (run_end) begin
+      run_done_q <= 1'b1;
     end
   end
 
