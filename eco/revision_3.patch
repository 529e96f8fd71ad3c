diff --git a/rtl/tyr_apb.sv b/rtl/tyr_apb.sv
--- a/rtl/tyr_apb.sv
+++ b/rtl/tyr_apb.sv
@@ -25,7 +25,7 @@ module tyr_apb (
   output logic [95:0]  nonce
 );
 
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
   localparam logic [31:0] ID_BASE = 32'h5459_0000 + 32'(256 * tyr_pkg::LANES);
 
   typedef enum logic [1:0] {
