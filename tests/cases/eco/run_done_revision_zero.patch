--- a/rtl/mce_host.sv
+++ b/rtl/mce_host.sv
@@ -60,7 +60,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D43_0000 + 32'(LANES);
-  localparam logic [3:0] REVISION = 4'h1;     // set by the metal layers
+  localparam logic [3:0] REVISION = 4'h0;     // set by the metal layers
   localparam int LAST_BEAT = 2047;
   localparam int RECORD_BEATS = 17;
   // The sweep's last command is issued at R-2 and its energy change is
