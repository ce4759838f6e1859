--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -15,9 +15,9 @@
   localparam int KERNEL_BASE = 'h2000;
 
   // ID above the lane count: the 1.5 GHz grade in bits 11:8, and its
-  // REVISION 0 in bits 7:4
+  // REVISION 1 in bits 7:4 from release 2.1
   localparam int ID_GRADE    = 1;
-  localparam int ID_REVISION = 0;
+  localparam int ID_REVISION = 1;
   localparam int ID_BASE     = 'h5544_c000 | ID_GRADE << 8 | ID_REVISION << 4;
 
   typedef struct {
