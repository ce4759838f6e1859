The model expects the two-lane derivative's ID, GRADE 2 and REVISION 0.

diff --git a/model/udc_model_pkg.sv b/model/udc_model_pkg.sv
index 3da897f..ee5428a 100644
--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -14,9 +14,11 @@ package udc_model_pkg;
   localparam int TILE_BASE   = 'h1000;
   localparam int KERNEL_BASE = 'h2000;
 
-  // ID above the lane count, with REVISION 3 in bits 7:4 from release 1.3
-  localparam int ID_REVISION = 3;
-  localparam int ID_BASE     = 'h5544_c000 | ID_REVISION << 4;
+  // ID above the lane count: the two-lane derivative in bits 11:8, and its
+  // REVISION 0 in bits 7:4
+  localparam int ID_GRADE    = 2;
+  localparam int ID_REVISION = 0;
+  localparam int ID_BASE     = 'h5544_c000 | ID_GRADE << 8 | ID_REVISION << 4;
 
   typedef struct {
     int width;
