--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -14,8 +14,8 @@
   localparam int TILE_BASE   = 'h1000;
   localparam int KERNEL_BASE = 'h2000;
 
-  // ID above the lane count, with REVISION 3 in bits 7:4 from release 1.3
-  localparam int ID_REVISION = 3;
+  // ID above the lane count, with REVISION 4 in bits 7:4 from release 1.4
+  localparam int ID_REVISION = 4;
   localparam int ID_BASE     = 'h5544_c000 | ID_REVISION << 4;
 
   typedef struct {
