Bench runs of the 1.5 GHz grade, also run on the 1.3 copy: sameword (operations on one
bank word 1 to 5 engine cycles apart) and rowready (rows whose last bank write lands
just before their first fetch), both checked against the model.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -50,7 +50,10 @@
       "+test=registers",
       "+test=tables",
       "+test=highlights",
-      "+test=resets"
+      "+test=resets",
+      "+test=rebuild",
+      "+test=sameword",
+      "+test=rowready"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the eleven runs, one line each, failing if any run fails
+#   make bench                the thirteen runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -9,7 +9,7 @@
 BENCH_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
 BENCH_MACROS    ?= $(wildcard sim/*.v sim/*.sv)
 BENCH_FILES     := $(shell cat tb/files.f)
-BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets rebuild
+BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets rebuild sameword rowready
 BENCH_ARGS      ?=
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
 
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2499,6 +2499,204 @@
   endtask
 
   // ------------------------------------------------------------------
+  // sameword and rowready: bank pipeline hazards and row readiness
+
+  // Lit background below the threshold, so that a correction sample moves
+  // every output pixel it covers and a lost product shows
+  function automatic udc_image lit_image(int width, int height);
+    udc_image image = new(width, height);
+    image.fill_random(8000, 16000);
+    return image;
+  endfunction
+
+  // Kernel taps from low to high, none zero, in all four quadrants
+  task automatic load_kernel_range(input int low, input int high);
+    for (int entry = 0; entry < 1024; entry++) table_write(KERNEL_BASE + 4 * entry, random_triple(low, high));
+  endtask
+
+  function automatic int engine_steps();
+    return (16 + lanes - 1) / lanes;
+  endfunction
+
+  // Engine cycles between two operations on one correction sample, counted
+  // as the engine steps a row: the highlights that cover it in list order,
+  // ceil(16/L) cycles each, lane j of cycle c on tap L * c + j. Cycles that
+  // the subtractor's fetches take are left out, so a count is a nominal
+  // distance.
+  function automatic void count_distances(bit [63:0] list [$], int width, int height, ref longint hits [6]);
+    int samples = width / 2;
+    int last [] = new[samples];
+    for (int r = 0; r < height / 2; r++) begin
+      int cycle = 0;
+      foreach (last[s]) last[s] = -100;
+      foreach (list[n]) begin
+        int x = record_x(list[n]);
+        int y = record_y(list[n]);
+        if (r < (y >> 1) - 8 || r > (y >> 1) + 7) continue;
+        for (int c = 0; c < engine_steps(); c++) begin
+          for (int j = 0; j < lanes; j++) begin
+            int t = lanes * c + j;
+            int s = (x >> 1) - 8 + t;
+            if (t > 15 || s < 0 || s >= samples) continue;
+            if (cycle - last[s] <= 5) hits[cycle - last[s]]++;
+            last[s] = cycle;
+          end
+          cycle++;
+        end
+      end
+    end
+  endfunction
+
+  // Highlight rows from first_row down, every other image row, in pairs. The
+  // first row of a pair starts near the left edge and steps right by 16
+  // pixels (one engine cycle on the same samples), 6, 17 or 3 (partly
+  // overlapping) and 40 (clear of each other). The second row starts where
+  // the first one's last highlight puts it, by turns in the same column (two
+  // cycles), 16 pixels to the left (three), past a far highlight in the same
+  // column (four) or 16 to the left (five), or in the column of a last pair
+  // 16 apart, so that its read finds writes at distances 2 and 3 and must
+  // take the younger. Its second highlight steps 16, so the same-column
+  // turn also meets writes at distances 1 and 3.
+  function automatic udc_image sameword_image(int width, int height, int first_row, int rows, int span, int turn);
+    udc_image image = lit_image(width, height);
+    int steps [6] = '{16, 6, 17, 40, 16, 3};
+    int placed = 0;
+    int x = 0;
+    for (int k = 0; k < rows && placed < 250; k++) begin
+      int y = first_row + 2 * k;
+      int kind = (k / 2 + turn) % 5;
+      if (k % 2 == 0) begin
+        int last;
+        x = random_range(17, 40);
+        last = random_range(x + 24, x + span < width - 54 ? x + span : width - 54);
+        image.set_bright(x, y, 40000);
+        placed++;
+        for (int step = 0; x + steps[step % 6] <= last; step++) begin
+          x += steps[step % 6];
+          image.set_bright(x, y, 40000);
+          placed++;
+        end
+        case (kind)
+          2, 3: image.set_bright(x + 48, y, 40000);
+          4: begin
+            x += 16;
+            image.set_bright(x, y, 40000);
+          end
+          default: ;
+        endcase
+        if (kind >= 2) placed++;
+        if (kind == 1 || kind == 3) x -= 16;
+      end else begin
+        for (int j = 0; j < 3; j++) image.set_bright(x + 16 * j, y, 40000);
+        placed += 3;
+      end
+    end
+    return image;
+  endfunction
+
+  task automatic sameword_frames(input int width, input int first_row, input int rows, input int span,
+                                 input int frames, ref longint hits [6]);
+    int first;
+    stop_core();
+    cfg = make_config(width, 32, 30000, width / 2, 16, 64);
+    start_core(cfg);
+    first = model.finished.size();
+    for (int n = 0; n < frames; n++) send_image(sameword_image(width, 32, first_row, rows, span, random_range(0, 4)));
+    send_image(lit_image(width, 32));
+    for (int n = first; n < first + frames; n++) count_distances(model.finished[n].list, width, 32, hits);
+    wait_drained();
+    check_events($sformatf("sameword, %0d wide", width));
+  endtask
+
+  // Highlights at (100, 40), (164, 40) and (100, 42). On each row that all
+  // three cover, the third one's first step reads samples 42 to 49 four
+  // engine cycles after the first one's, on the edge where a write issued
+  // four cycles after its read would land.
+  function automatic udc_image sameword_example_image();
+    udc_image image = lit_image(256, 64);
+    image.set_bright(100, 40, 40000);
+    image.set_bright(164, 40, 40000);
+    image.set_bright(100, 42, 40000);
+    return image;
+  endfunction
+
+  task automatic sameword_example(ref longint hits [6]);
+    int first;
+    stop_core();
+    cfg = make_config(256, 64, 30000, 128, 32, 64);
+    start_core(cfg);
+    first = model.finished.size();
+    repeat (2) send_image(sameword_example_image());
+    send_image(lit_image(256, 64));
+    wait_drained();
+    for (int n = first; n < first + 2; n++) begin
+      bit [63:0] list [$] = model.finished[n].list;
+      if (list.size() != 3 || record_x(list[0]) != 100 || record_y(list[0]) != 40 || record_x(list[1]) != 164
+          || record_y(list[1]) != 40 || record_x(list[2]) != 100 || record_y(list[2]) != 42)
+        fail($sformatf("sameword frame %0d: the list is not (100, 40), (164, 40), (100, 42)", n - first));
+      count_distances(list, 256, 64, hits);
+    end
+    check_events("sameword, three highlights");
+  endtask
+
+  task automatic run_sameword();
+    longint hits [6] = '{0, 0, 0, 0, 0, 0};
+    power_on();
+    load_tile(128, 128);
+    load_kernel_range(1, 7);
+    if (lanes != 8) fail($sformatf("sameword places its highlights for 8 kernel lanes, the block has %0d", lanes));
+
+    // 64 samples a row, where the engine often has the banks to itself,
+    // then 512 samples, where the fetches take one cycle in eight
+    sameword_frames(128, 3, 14, 64, 3, hits);
+    sameword_frames(1024, 3, 14, 300, 2, hits);
+    sameword_example(hits);
+    $display("sameword: operations on one sample 1 to 5 engine cycles apart: %0d %0d %0d %0d %0d", hits[1], hits[2],
+             hits[3], hits[4], hits[5]);
+    for (int d = 1; d <= 5; d++)
+      if (hits[d] == 0) fail($sformatf("sameword: no two operations on one sample %0d engine cycles apart", d));
+  endtask
+
+  // 255 highlights on rows 12 to 20 and one last, alone on row 22 near the
+  // left edge. Correction rows 3 to 13 are covered by all 256, so each is
+  // built in 512 engine cycles or more against the 112 that the 64-sample
+  // row gives, and the subtractor waits for it. The last highlight's last
+  // cycle writes samples 0 to 8, which the first fetch of the row reads as
+  // soon as the row is ready.
+  function automatic udc_image rowready_image(int tail_x);
+    udc_image image = lit_image(128, 32);
+    for (int y = 12; y <= 18; y += 2)
+      for (int x = 3; x <= 125; x += 2) image.set_bright(x, y, 40000);
+    for (int k = 0; k < 7; k++) image.set_bright(65 + 2 * k, 20, 40000);
+    image.set_bright(tail_x, 22, 40000);
+    return image;
+  endfunction
+
+  task automatic run_rowready();
+    int first;
+    int tails [3] = '{1, 2, 3};
+    power_on();
+    load_tile(128, 128);
+    load_kernel_range(1, 3);
+    cfg = make_config(128, 32, 30000, 64, 16, 64);
+    start_core(cfg);
+    first = model.finished.size();
+    foreach (tails[i]) send_image(rowready_image(tails[i]));
+    send_image(lit_image(128, 32));
+    foreach (tails[i]) begin
+      bit [63:0] list [$] = model.finished[first + i].list;
+      if (list.size() != 256 || record_x(list[255]) != tails[i] || record_y(list[255]) != 22)
+        fail($sformatf("rowready frame %0d: %0d highlights, the last not at (%0d, 22)", i, list.size(), tails[i]));
+    end
+    watch_stalls = 1;
+    wait_drained();
+    watch_stalls = 0;
+    $display("rowready: %0d stall cycles in the 128-pixel stripe", stall_cycles);
+    if (stall_cycles == 0) fail("rowready: the input never waited for a correction row");
+    check_events("rowready");
+  endtask
+
+  // ------------------------------------------------------------------
 
   initial begin
     int seed;
@@ -2520,6 +2718,8 @@
       "highlights":   begin watchdog_limit = 600_000;   run_highlights();   end
       "resets":       begin watchdog_limit = 400_000;   run_resets();       end
       "rebuild":      begin watchdog_limit = 600_000;   run_rebuild();      end
+      "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
+      "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
