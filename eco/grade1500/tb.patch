Bench edits of the 1.5 GHz grade, applied after its RTL and model patches:

- The rebuild run's two ID checks expect the grade's ID, 5544_C10n (GRADE 1
  in bits 11:8, REVISION 0 in bits 7:4, n the kernel lanes), in place of
  1.3's 5544_C03n. The value is written out here, as 1.3's was, so that the
  check does not lean on the model's ID.
- Two joined runs, "rebuild,rebuildtime" and "sameword,rowready", each
  running its two tests one after the other with the core stopped in
  between. Sign-off takes at most twelve runs, and the grade's bench has
  fourteen, so the grade's design file lists these two pairs as one run
  each. The watchdog limit of a joined run is the sum of its tests' own.

diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2213,7 +2213,7 @@
   localparam int ROUND_BOTH  = 3;
   localparam int ROUND_CLEAR = 4;
 
-  localparam int ID_RELEASE_1_3 = 'h5544_c030;
+  localparam int ID_GRADE_1500 = 'h5544_c100;
 
   // Edges are numbered as core_cycle counts them, and clk_reg rises at the odd ones
   function automatic longint first_reg_edge_from(longint number);
@@ -2278,8 +2278,8 @@
     reg_edge();
     if (core_cycle % 2 != 1) fail("clk_reg does not rise with the odd-numbered clk_core edges");
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_3 | expected_lanes))
-      fail($sformatf("ID reads %08h, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+    if (id != (ID_GRADE_1500 | expected_lanes))
+      fail($sformatf("ID reads %08h, expected %08h", id, ID_GRADE_1500 | expected_lanes));
 
     cfg = make_config(32, 32, 20000, 16, 16, 64);
     load_tile(96, 160);
@@ -2380,8 +2380,8 @@
     run_rebuild_sweeps();
 
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_3 | expected_lanes))
-      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+    if (id != (ID_GRADE_1500 | expected_lanes))
+      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_GRADE_1500 | expected_lanes));
   endtask
 
   // One frame after a fresh start, broken by an early TLAST in its last row,
@@ -2834,6 +2834,19 @@
       "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
       "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
       "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
+      // Joined runs for sign-off, which takes twelve runs at most
+      "rebuild,rebuildtime": begin
+        watchdog_limit = 800_000;
+        run_rebuild();
+        stop_core();
+        run_rebuildtime();
+      end
+      "sameword,rowready": begin
+        watchdog_limit = 900_000;
+        run_sameword();
+        stop_core();
+        run_rowready();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
