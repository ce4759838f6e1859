--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -14,8 +14,8 @@
   localparam int TILE_BASE   = 'h1000;
   localparam int KERNEL_BASE = 'h2000;
 
-  // ID above the lane count, with REVISION 4 in bits 7:4 from release 1.4
-  localparam int ID_REVISION = 4;
+  // ID above the lane count, with REVISION 5 in bits 7:4 from release 1.5
+  localparam int ID_REVISION = 5;
   localparam int ID_BASE     = 'h5544_c000 | ID_REVISION << 4;
 
   typedef struct {
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2100,7 +2100,7 @@
   localparam int ROUND_BOTH  = 3;
   localparam int ROUND_CLEAR = 4;
 
-  localparam int ID_RELEASE_1_4 = 'h5544_c040;
+  localparam int ID_RELEASE_1_5 = 'h5544_c050;
 
   // Edges are numbered as core_cycle counts them, and clk_reg rises at the odd ones
   function automatic longint first_reg_edge_from(longint number);
@@ -2165,8 +2165,8 @@
     reg_edge();
     if (core_cycle % 2 != 1) fail("clk_reg does not rise with the odd-numbered clk_core edges");
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_4 | expected_lanes))
-      fail($sformatf("ID reads %08h, expected %08h", id, ID_RELEASE_1_4 | expected_lanes));
+    if (id != (ID_RELEASE_1_5 | expected_lanes))
+      fail($sformatf("ID reads %08h, expected %08h", id, ID_RELEASE_1_5 | expected_lanes));
 
     cfg = make_config(32, 32, 20000, 16, 16, 64);
     load_tile(96, 160);
@@ -2267,8 +2267,8 @@
     run_rebuild_sweeps();
 
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_4 | expected_lanes))
-      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_RELEASE_1_4 | expected_lanes));
+    if (id != (ID_RELEASE_1_5 | expected_lanes))
+      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_RELEASE_1_5 | expected_lanes));
   endtask
 
   // One frame after a fresh start, broken by an early TLAST in its last row,
