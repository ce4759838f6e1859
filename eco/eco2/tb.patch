diff -ruN a/sim/TIEHIx1_ASAP7_75t_R.sv b/sim/TIEHIx1_ASAP7_75t_R.sv
--- a/sim/TIEHIx1_ASAP7_75t_R.sv
+++ b/sim/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-high cell
+module TIEHIx1_ASAP7_75t_R (
+    output H
+);
+
+    assign H = 1'b1;
+
+endmodule
diff -ruN a/sim/TIELOx1_ASAP7_75t_R.sv b/sim/TIELOx1_ASAP7_75t_R.sv
--- a/sim/TIELOx1_ASAP7_75t_R.sv
+++ b/sim/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-low cell
+module TIELOx1_ASAP7_75t_R (
+    output L
+);
+
+    assign L = 1'b0;
+
+endmodule
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -27,9 +27,6 @@
   localparam int IRQ_FRAME_ERROR = 2;
   localparam int IRQ_HL_OVERFLOW = 4;
 
-  // REVISION in bits 7:4 is 1 from release 1.1
-  localparam int ID_BASE = 'h5544_c010;
-
   // Clocks, resets and ports
 
   logic        clk_core = 1'b0;
@@ -688,6 +685,7 @@
     core_armed = 1;
     reg_armed = 1;
     read_reg(REG_ID, id);
+    if (id[7:4] != ID_REVISION) fail($sformatf("ID gives revision %0d, expected %0d", id[7:4], ID_REVISION));
     if (id[31:4] != ID_BASE[31:4]) fail($sformatf("ID reads %08h", id));
     lanes = id[3:0];
     if (lanes != expected_lanes) fail($sformatf("ID gives %0d kernel lanes, expected %0d", lanes, expected_lanes));
