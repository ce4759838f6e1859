--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -15,9 +15,9 @@
   localparam int KERNEL_BASE = 'h2000;
 
   // ID above the lane count: the 1.5 GHz grade in bits 11:8, and its
-  // REVISION 1 in bits 7:4 from release 2.1
+  // REVISION 2 in bits 7:4 from release 2.2
   localparam int ID_GRADE    = 1;
-  localparam int ID_REVISION = 1;
+  localparam int ID_REVISION = 2;
   localparam int ID_BASE     = 'h5544_c000 | ID_GRADE << 8 | ID_REVISION << 4;
 
   typedef struct {
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2223,7 +2223,7 @@
   localparam int ROUND_BOTH  = 3;
   localparam int ROUND_CLEAR = 4;
 
-  localparam int ID_GRADE_1500 = 'h5544_c110;
+  localparam int ID_GRADE_1500 = 'h5544_c120;
 
   // Edges are numbered as core_cycle counts them, and clk_reg rises at the odd ones
   function automatic longint first_reg_edge_from(longint number);
