diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
       "+test=resets",
       "+test=rebuild",
       "+test=sameword",
-      "+test=rowready"
+      "+test=rowready",
+      "+test=rebuildtime"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the thirteen runs, one line each, failing if any run fails
+#   make bench                the fourteen runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -12,6 +12,7 @@
 BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets rebuild sameword rowready
 BENCH_ARGS      ?=
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
+BENCH_RUNS      += rebuildtime
 
 # The options that the sign-off bench build uses, so both see the same bench
 BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2091,6 +2091,129 @@
   endtask
 
   // ------------------------------------------------------------------
+  // rebuildtime: R2 of a late kernel write at the rise of BVALID that
+  // answers the commit carrying the word
+
+  // Rises of BVALID and RVALID, numbered as core_cycle counts clk_core's
+  // rising edges. The slave registers its read data, so a read's data is
+  // taken at the edge at which its RVALID rises.
+  longint response_rise_edge = -1;
+  longint read_rise_edge = -1;
+  longint write_taken_edge = -1;
+  logic   response_before = 1'b0;
+  logic   read_before = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (s_axil_bvalid === 1'b1 && response_before !== 1'b1) response_rise_edge = core_cycle;
+    if (s_axil_rvalid === 1'b1 && read_before !== 1'b1) read_rise_edge = core_cycle;
+    // clk_reg is low from an even edge to the odd one after it, at which it rises
+    if (clk_reg === 1'b0 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) write_taken_edge = core_cycle + 1;
+    response_before = s_axil_bvalid;
+    read_before = s_axil_rvalid;
+  end
+
+  // A late commit that meets a kernel read of the engine waits a cycle, and
+  // that puts E0 between two clk_reg edges, which the ports cannot show. The
+  // engine reads the kernel every other cycle while it builds row 0 from the
+  // 50 highlights of the frame before, in a phase set by the start of the
+  // build, so a run of commits can stay in one phase. The frame is therefore
+  // sent in both phases of clk_reg, and 30 commits follow each, two clk_core
+  // cycles further from the rebuild before each time. IRQ_STATUS is read back
+  // to back from one of three clk_reg edges, so that some reads take their
+  // data at R2.
+  task automatic run_rebuildtime();
+    int     address = KERNEL_BASE + 4 * (1 * 256 + 5 * 16 + 8);
+    int     rounds = 60;
+    int     at_r2 = 0;
+    int     after_r2 = 0;
+    longint latency_low = -1;
+    longint latency_high = -1;
+    longint last_r2 = -1;
+
+    power_on();
+    cfg = make_config(32, 32, 20000, 16, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    start_core(cfg);
+    for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(0, 31));
+
+    for (int round = 0; round < rounds; round++) begin
+      string  what = $sformatf("commit round %0d", round);
+      longint r2;
+      longint taken [$];
+      int     values [$];
+      bit     answered = 0;
+
+      // A frame that waits for row 0, just restarted by a rebuild, or for
+      // the start-up clear takes its phase from that wait, so it comes once
+      // the engine is long idle
+      if (round % 30 == 0) begin
+        repeat (1000) core_edge();
+        if (core_cycle % 2 != round / 30) core_edge();
+        send_image(top_image(32, 32, 50));
+        wait_drained();
+        last_r2 = -1;
+      end
+      write_reg(REG_IRQ_STATUS, 'hf);
+
+      // A rebuild sweeps the row first, about 70 cycles in which the row is
+      // not begun and a commit rebuilds nothing
+      while (core_cycle < last_r2 + 90 + 2 * (round % 30)) core_edge();
+      irq_rise_edge = -1;
+      response_rise_edge = -1;
+      fork
+        begin
+          table_write(address + 4 * 7, random_triple(0, 31));
+          answered = 1;
+        end
+        begin
+          int data;
+          int resp;
+          int extra = 2;
+          repeat (round % 3) reg_edge();
+          while (extra > 0) begin
+            if (answered) extra--;
+            axil_read(REG_IRQ_STATUS, data, resp);
+            if (resp != RESP_OKAY) fail($sformatf("%s: read of IRQ_STATUS answered %0d", what, resp));
+            taken.push_back(read_rise_edge);
+            values.push_back(data);
+          end
+        end
+      join
+
+      r2 = response_rise_edge;
+      if (irq_rise_edge < 0)
+        fail($sformatf("%s: irq did not rise, the commit's BVALID rose at clk_core edge %0d", what, r2));
+      else if (irq_rise_edge != r2)
+        fail($sformatf("%s: irq rose at clk_core edge %0d, the commit's BVALID at %0d, expected both at R2", what,
+                       irq_rise_edge, r2));
+      foreach (taken[i]) begin
+        bit want = taken[i] > r2;
+        if (values[i][3] != want)
+          fail($sformatf("%s: a read whose data was taken at clk_core edge %0d gives bit 3 %0b, expected %0b (R2 %0d)",
+                         what, taken[i], values[i][3], want, r2));
+        if (taken[i] == r2) at_r2++;
+        if (taken[i] == r2 + 2) after_r2++;
+      end
+      last_r2 = r2;
+      if (latency_low < 0 || r2 - write_taken_edge < latency_low) latency_low = r2 - write_taken_edge;
+      if (r2 - write_taken_edge > latency_high) latency_high = r2 - write_taken_edge;
+    end
+
+    $display("rebuildtime: %0d late commits, R2 %0d to %0d clk_core edges after the commit's handshake", rounds,
+             latency_low, latency_high);
+    $display("rebuildtime: %0d reads with data taken at R2 and %0d at the next clk_reg edge", at_r2, after_r2);
+    if (at_r2 == 0) fail("no read had its data taken at R2");
+    if (after_r2 == 0) fail("no read had its data taken at the clk_reg edge after R2");
+
+    write_reg(REG_IRQ_STATUS, 'hf);
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    check_events("frame after the late commits");
+  endtask
+
+  // ------------------------------------------------------------------
   // rebuild: ROW_REBUILD after a late kernel write and a list abort, kernel
   // loads around a stop, W1C, and resets and clears swept around the event
 
@@ -2686,6 +2809,7 @@
       "highlights":   begin watchdog_limit = 600_000;   run_highlights();   end
       "resets":       begin watchdog_limit = 400_000;   run_resets();       end
       "rebuild":      begin watchdog_limit = 600_000;   run_rebuild();      end
+      "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
       "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
       "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
       default: fail($sformatf("unknown test %s", test_name));
