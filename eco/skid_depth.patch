diff --git a/rtl/berm_txa_pkg.sv b/rtl/berm_txa_pkg.sv
index 52486cf..12e1062 100644
--- a/rtl/berm_txa_pkg.sv
+++ b/rtl/berm_txa_pkg.sv
@@ -27,7 +27,9 @@ package berm_txa_pkg;
   localparam int CORDIC_STAGES = 16;
 
   // capture
-  localparam int SKID_DEPTH = 4;
+  // Five entries, because the registered tready counts the boundary
+  // register's beat too, so a lead of four beats is never throttled.
+  localparam int SKID_DEPTH = 5;
   localparam int ALIGN_WINDOW = 16;
 
   // scan chains
