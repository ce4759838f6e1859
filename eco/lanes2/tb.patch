Bench edits of the two-lane derivative, applied after its RTL and model patches:

- The expected lane count defaults to 2, because the derivative's ID reads
  two lanes and sign-off gives each run only its +test argument.
- The workload sends 108 highlights a frame unless +highlights says
  otherwise. That is the derivative's workload, from which sign-off takes
  the throughput figure and the full-load power.
- The rebuild run's two ID checks expect the derivative's ID, 5544_C20n
  (GRADE 2, REVISION 0, n the kernel lanes), in place of 1.3's 5544_C03n.
  The value is written out, as 1.3's was. Every other ID check takes the
  value from the model, whose ID the derivative's model patch sets.
- A run whose name lists tests with commas runs them one after the other,
  with the core stopped in between, and the watchdog counts from the start
  of each test. Sign-off takes twelve runs at most and the derivative's
  bench has nineteen.
- The count sweep of the highlights run waits 2,500 cycles before each
  frame. At two lanes the engine is still building row 0 from the crowded
  list when the next frame comes at once, and the wait that this puts on the
  frame moved the count change by a register cycle from round to round. The
  run's watchdog rises from 600,000 to 1,500,000 core cycles, since it now
  takes about a million.

diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -196,8 +196,9 @@
   string       test_name = "workload";
   int          failures = 0;
   int          lanes = 8;
-  int          expected_lanes = 8;
+  int          expected_lanes = 2;
   longint      watchdog_limit = 400_000;
+  longint      watchdog_base = 0;
 
   function automatic void fail(string message);
     failures++;
@@ -215,7 +216,7 @@
 
   // Watchdog
   always @(posedge clk_core) begin
-    if (core_cycle > watchdog_limit) begin
+    if (core_cycle - watchdog_base > watchdog_limit) begin
       fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_limit));
       $display("BENCH FAIL");
       $finish;
@@ -883,7 +884,7 @@
 
   task automatic run_workload();
     int frames = 4;
-    int highlights = 256;
+    int highlights = 108;
     int busiest = 0;
     int need;
     int budget;
@@ -1980,6 +1981,10 @@
       bit count_first = (i / 2) % 2 == 0;
       frame = to_crowded ? crowded : light;
       addresses = count_first ? '{REG_HL_COUNT, REG_HL_DROPPED} : '{REG_HL_DROPPED, REG_HL_COUNT};
+      // At two lanes the engine is still building row 0 from the crowded
+      // list when a frame comes at once, and the wait that this puts on the
+      // frame moves the change by a cycle from round to round
+      repeat (2500) core_edge();
       reg_edge();
       send_image(frame);
       wait (model.expected.size() <= lead);
@@ -2309,7 +2314,7 @@
   localparam int ROUND_BOTH  = 3;
   localparam int ROUND_CLEAR = 4;
 
-  localparam int ID_RELEASE_1_3 = 'h5544_c030;
+  localparam int ID_TWO_LANE = 'h5544_c200;
 
   // Edges are numbered as core_cycle counts them, and clk_reg rises at the odd ones
   function automatic longint first_reg_edge_from(longint number);
@@ -2374,8 +2379,8 @@
     reg_edge();
     if (core_cycle % 2 != 1) fail("clk_reg does not rise with the odd-numbered clk_core edges");
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_3 | expected_lanes))
-      fail($sformatf("ID reads %08h, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+    if (id != (ID_TWO_LANE | expected_lanes))
+      fail($sformatf("ID reads %08h, expected %08h", id, ID_TWO_LANE | expected_lanes));
 
     cfg = make_config(32, 32, 20000, 16, 16, 64);
     load_tile(96, 160);
@@ -2476,8 +2481,8 @@
     run_rebuild_sweeps();
 
     read_reg(REG_ID, id);
-    if (id != (ID_RELEASE_1_3 | expected_lanes))
-      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+    if (id != (ID_TWO_LANE | expected_lanes))
+      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_TWO_LANE | expected_lanes));
   endtask
 
   // One frame after a fresh start, broken by an early TLAST in its last row,
@@ -3433,17 +3438,9 @@
     check_events("rebuildhold");
   endtask
 
-  // ------------------------------------------------------------------
-
-  initial begin
-    int seed;
-    seed = 1;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("lanes=%d", expected_lanes));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-
-    case (test_name)
+  task automatic run_test(input string name);
+    watchdog_base = core_cycle;
+    case (name)
       "workload":     begin watchdog_limit = 600_000;   run_workload();     end
       "idle":         begin watchdog_limit = 20_000;    run_idle();         end
       "halfrate":     begin watchdog_limit = 300_000;   run_halfrate();     end
@@ -3452,7 +3449,7 @@
       "framing":      begin watchdog_limit = 300_000;   run_framing();      end
       "registers":    begin watchdog_limit = 300_000;   run_registers();    end
       "tables":       begin watchdog_limit = 300_000;   run_tables();       end
-      "highlights":   begin watchdog_limit = 600_000;   run_highlights();   end
+      "highlights":   begin watchdog_limit = 1_500_000; run_highlights();   end
       "resets":       begin watchdog_limit = 400_000;   run_resets();       end
       "rebuild":      begin watchdog_limit = 600_000;   run_rebuild();      end
       "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
@@ -3463,8 +3460,36 @@
       "rebuildphase": begin watchdog_limit = 300_000;   run_rebuildphase(); end
       "commitreset":  begin watchdog_limit = 400_000;   run_commitreset();  end
       "rebuildhold":  begin watchdog_limit = 600_000;   run_rebuildhold();  end
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // ------------------------------------------------------------------
+
+  initial begin
+    int seed;
+    seed = 1;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("lanes=%d", expected_lanes));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+
+    // Tests named with commas run one after the other, the core stopped in
+    // between, so that sign-off's twelve runs hold them all
+    begin
+      string name = "";
+      int    tests = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          if (tests > 0) stop_core();
+          run_test(name);
+          tests++;
+          name = "";
+        end else begin
+          name = {name, test_name.substr(i, i)};
+        end
+      end
+    end
 
     if (model.expected.size() != 0) fail($sformatf("%0d output beats never arrived", model.expected.size()));
     if (beat_mismatches > 10) $display("%0d output beats differed from the model in all", beat_mismatches);
