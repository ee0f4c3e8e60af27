--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -419,7 +419,7 @@
       run_done_q <= 1'b0;
     end else if (run_end) begin
       run_done_q <= 1'b1;
-    end else if (write_ok && is_status && access_wdata[6]) begin
+    end else if ((write_ok && is_status && access_wdata[6]) || (access_valid && !access_write && is_status)) begin
       run_done_q <= 1'b0;
     end
   end
