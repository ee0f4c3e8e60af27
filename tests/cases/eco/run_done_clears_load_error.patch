--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -573,7 +573,7 @@
       s_ready_q <= !running_next && !dumping_next;
       load_valid_q <= load_beat;
 
-      if (write_ok && is_status && access_wdata[4]) begin
+      if (write_ok && is_status && (access_wdata[4] || access_wdata[6])) begin
         load_error_q <= 1'b0;
       end
 
