Bench runs of the two-lane derivative, which also run at eight lanes where they apply: fullload, fetchphase, rebuildphase, commitreset and rebuildhold, with sameword and rowready placing their highlights for two lanes as well.

diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the fourteen runs, one line each, failing if any run fails
+#   make bench                the nineteen runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -13,6 +13,7 @@
 BENCH_ARGS      ?=
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
 BENCH_RUNS      += rebuildtime
+BENCH_RUNS      += fullload fetchphase rebuildphase commitreset rebuildhold
 
 # The options that the sign-off bench build uses, so both see the same bench
 BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -296,6 +296,13 @@
 
   // Pixel sink and scoreboard
 
+  // Output beats that may match either of two expectations, for a case
+  // whose table state is known only as one of two. The sink then takes a
+  // beat from this queue beside each of the model's and notes for each
+  // beat which of the two it matched (bit 0 the model's, bit 1 this one's).
+  udc_expected_t other_expected [$];
+  int            other_matched [$];
+
   localparam int SINK_READY = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_FETCH = 2;
@@ -332,6 +339,9 @@
 
   always @(posedge clk_core) begin : sink
     udc_expected_t want;
+    udc_expected_t other;
+    bit main_match;
+    bit other_match;
     longint latency;
     bit low;
     int depth;
@@ -358,7 +368,15 @@
                        pixel_text(seen_m_data), seen_m_user, seen_m_last));
       end else begin
         want = model.expected.pop_front();
-        if (seen_m_data !== want.beat.data || seen_m_user !== want.beat.user || seen_m_last !== want.beat.last)
+        main_match = seen_m_data === want.beat.data && seen_m_user === want.beat.user && seen_m_last === want.beat.last;
+        other_match = 0;
+        if (other_expected.size() > 0) begin
+          other = other_expected.pop_front();
+          other_match = seen_m_data === other.beat.data && seen_m_user === other.beat.user
+                        && seen_m_last === other.beat.last;
+          other_matched.push_back(int'(main_match) | int'(other_match) << 1);
+        end
+        if (!main_match && !other_match)
           fail_beat($sformatf("output frame %0d row %0d beat %0d (x %0d): got %s user %0b last %0b, expected %s user %0b last %0b",
                          want.frame, want.row, want.column, 2 * want.column, pixel_text(seen_m_data),
                          seen_m_user, seen_m_last, pixel_text(want.beat.data), want.beat.user, want.beat.last));
@@ -442,6 +460,74 @@
     irq_before = irq;
   end
 
+  // Engine steps and bank fetches at the bank read ports. Below eight lanes
+  // a cycle in which all eight banks read one address is a fetch, and a
+  // cycle with fewer reads is one engine step. At eight lanes every read is
+  // taken as a step, which holds only while no pixels flow. A job is a run
+  // of steps on one row parity, and a change of parity or three cycles
+  // without a step start the next, so the clear of a rebuilt row 0 ends a
+  // job too. Whether a fetch held a step is known from the cycle after it.
+  bind fakeregfile_128x64 udc_bank_probe bank_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in));
+
+  int     job_steps = 0;
+  int     job_parity = -1;
+  int     quiet_cycles = 100;
+  bit     fetch_waiting = 0;
+  int     fetch_steps = 0;
+  longint fetch_step_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+  longint fetch_between = 0;
+  longint fetch_first = 0;
+  longint fetch_outside = 0;
+  longint fetch_count = 0;
+  longint step_count = 0;
+  longint accept_job_steps = -1;
+  int     accept_quiet = 0;
+
+  always @(negedge clk_core) begin
+    int reads;
+    bit fetch;
+    bit new_job;
+    reads = bank_reads;
+    fetch = reads == 8 && bank_reads_one_address && lanes < 8;
+    new_job = bank_read_parity != job_parity || quiet_cycles >= 3;
+    bank_reads = 0;
+    bank_reads_one_address = 1;
+
+    // Engine state at the edge that takes a write's data
+    if (clk_reg === 1'b0 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+      accept_job_steps = job_steps;
+      accept_quiet = quiet_cycles;
+    end
+
+    if (fetch) begin
+      fetch_count++;
+      if (fetch_waiting) fetch_outside++;
+      fetch_waiting = 1;
+      fetch_steps = quiet_cycles == 0 ? job_steps : -1;
+    end else if (reads > 0) begin
+      if (new_job) begin
+        job_steps = 0;
+        job_parity = bank_read_parity;
+      end
+      if (fetch_waiting) begin
+        if (new_job) fetch_first++;
+        else if (fetch_steps < 0) fetch_outside++;
+        else begin
+          fetch_step_count[fetch_steps % engine_steps()]++;
+          if (fetch_steps % engine_steps() == 0) fetch_between++;
+        end
+        fetch_waiting = 0;
+      end
+      job_steps++;
+      step_count++;
+      quiet_cycles = 0;
+    end else begin
+      if (fetch_waiting) fetch_outside++;
+      fetch_waiting = 0;
+      quiet_cycles++;
+    end
+  end
+
   // AXI4-Lite master. A register reset ends the access with no response.
 
   longint last_write_cycle = 0;
@@ -2717,6 +2803,33 @@
     return image;
   endfunction
 
+  // Two lanes: highlight n + 1 on a row follows n by 4m pixels, so it
+  // meets n's samples 8 - m engine cycles after n did. Steps of 28 to 12
+  // pixels give distances 1 to 5, and steps of 26, 18 and 14 two distances
+  // each, one for each lane. Each row runs through the steps from its own
+  // point, so that the same pair of steps meets at many columns.
+  function automatic udc_image sameword_two_lane_image(int width, int height, int first_row, int rows, int span,
+                                                       int turn);
+    udc_image image = lit_image(width, height);
+    int steps [9] = '{28, 24, 20, 16, 12, 26, 18, 14, 30};
+    int placed = 0;
+    for (int k = 0; k < rows && placed < 250; k++) begin
+      int y = first_row + 2 * k;
+      int x = random_range(17, 40);
+      int last = x + span < width - 18 ? x + span : width - 18;
+      int step = (k + turn) % 9;
+      image.set_bright(x, y, 40000);
+      placed++;
+      while (x + steps[step % 9] <= last && placed < 250) begin
+        x += steps[step % 9];
+        image.set_bright(x, y, 40000);
+        placed++;
+        step++;
+      end
+    end
+    return image;
+  endfunction
+
   task automatic sameword_frames(input int width, input int first_row, input int rows, input int span,
                                  input int frames, ref longint hits [6]);
     int first;
@@ -2724,7 +2837,9 @@
     cfg = make_config(width, 32, 30000, width / 2, 16, 64);
     start_core(cfg);
     first = model.finished.size();
-    for (int n = 0; n < frames; n++) send_image(sameword_image(width, 32, first_row, rows, span, random_range(0, 4)));
+    for (int n = 0; n < frames; n++)
+      if (lanes == 8) send_image(sameword_image(width, 32, first_row, rows, span, random_range(0, 4)));
+      else send_image(sameword_two_lane_image(width, 32, first_row, rows, span, random_range(0, 8)));
     send_image(lit_image(width, 32));
     for (int n = first; n < first + frames; n++) count_distances(model.finished[n].list, width, 32, hits);
     wait_drained();
@@ -2767,7 +2882,8 @@
     power_on();
     load_tile(128, 128);
     load_kernel_range(1, 7);
-    if (lanes != 8) fail($sformatf("sameword places its highlights for 8 kernel lanes, the block has %0d", lanes));
+    if (lanes != 8 && lanes != 2)
+      fail($sformatf("sameword places its highlights for 8 or 2 kernel lanes, the block has %0d", lanes));
 
     // 64 samples a row, where the engine often has the banks to itself,
     // then 512 samples, where the fetches take one cycle in eight
@@ -2778,6 +2894,27 @@
              hits[3], hits[4], hits[5]);
     for (int d = 1; d <= 5; d++)
       if (hits[d] == 0) fail($sformatf("sameword: no two operations on one sample %0d engine cycles apart", d));
+    if (lanes != 8) eight_lane_distances();
+  endtask
+
+  // The distances that the eight-lane frames reach at this lane count, from
+  // a copy of the model that takes them in place of the block
+  task automatic eight_lane_distances();
+    longint hits [6] = '{0, 0, 0, 0, 0, 0};
+    int widths [2] = '{128, 1024};
+    int spans [2] = '{64, 300};
+    foreach (widths[i]) begin
+      udc_model copy = new model;
+      udc_beat_t beats [$];
+      copy.expected.delete();
+      copy.finished.delete();
+      copy.start(make_config(widths[i], 32, 30000, widths[i] / 2, 16, 64));
+      for (int n = 0; n < 3; n++) sameword_image(widths[i], 32, 3, 14, spans[i], random_range(0, 4)).append_beats(beats);
+      foreach (beats[j]) copy.push(beats[j]);
+      foreach (copy.finished[n]) count_distances(copy.finished[n].list, widths[i], 32, hits);
+    end
+    $display("sameword: the eight-lane frames at %0d lanes: operations 1 to 5 engine cycles apart: %0d %0d %0d %0d %0d",
+             lanes, hits[1], hits[2], hits[3], hits[4], hits[5]);
   endtask
 
   // 255 highlights on rows 12 to 20 and one last, alone on row 22 near the
@@ -2811,6 +2948,15 @@
       if (list.size() != 256 || record_x(list[255]) != tails[i] || record_y(list[255]) != 22)
         fail($sformatf("rowready frame %0d: %0d highlights, the last not at (%0d, 22)", i, list.size(), tails[i]));
     end
+
+    // The last step of the last highlight must write into the row's first fetch
+    foreach (tails[i]) begin
+      int low = (tails[i] >> 1) - 8 + lanes * (engine_steps() - 1);
+      $display("rowready: the last step of the highlight at x %0d writes samples %0d to %0d", tails[i],
+               low < 0 ? 0 : low, low + lanes - 1);
+      if (low > 7) fail($sformatf("rowready: the last step at x %0d misses the first fetch's samples", tails[i]));
+    end
+
     watch_stalls = 1;
     wait_drained();
     watch_stalls = 0;
@@ -2820,6 +2966,474 @@
   endtask
 
   // ------------------------------------------------------------------
+  // fullload: the workload's frames at 108 and at 256 highlights
+
+  longint ready_low_cycles = 0;
+  bit     watch_ready = 0;
+
+  always @(posedge clk_core) begin
+    #(drive_delay);
+    if (watch_ready && !seen_s_ready) ready_low_cycles++;
+  end
+
+  // Back-to-back workload frames of one highlight count. Where the plan's
+  // rule gives the engine time enough, s_axis_tready must stay high from the
+  // first beat taken to the last.
+  task automatic load_frames(input int highlights, input int frames);
+    longint beats_before = accepted_beats;
+    longint total = 0;
+    longint span;
+    longint pixels_per_kcycle;
+    int first = model.finished.size();
+    int busiest = 0;
+    int need;
+    int budget = 7 * cfg.width / 8;
+
+    for (int n = 0; n < frames; n++) send_image(workload_image(highlights, n % 2 == 1));
+    for (int n = first; n < model.finished.size(); n++) begin
+      if (model.finished[n].found != highlights)
+        fail($sformatf("fullload frame %0d has %0d highlights, not %0d", n - first, model.finished[n].found,
+                       highlights));
+      if (model.finished[n].busiest_row > busiest) busiest = model.finished[n].busiest_row;
+    end
+    total = source_queue.size();
+    need = row_cycles(busiest);
+
+    first_accept = -1;
+    stall_cycles = 0;
+    ready_low_cycles = 0;
+    wait (accepted_beats > beats_before);
+    watch_ready = 1;
+    watch_stalls = 1;
+    wait (accepted_beats >= beats_before + total);
+    watch_ready = 0;
+    watch_stalls = 0;
+    wait_drained(frames * 60000);
+
+    span = last_accept - first_accept + 1;
+    pixels_per_kcycle = 2 * total * 1000 / span;
+    $display("fullload: %0d highlights, %0d lanes, busiest row %0d highlights, %0d engine cycles against %0d",
+             highlights, lanes, busiest, need, budget);
+    $display("fullload: %0d beats in %0d cycles, s_axis_tready low %0d cycles, %0d stall cycles", total, span,
+             ready_low_cycles, stall_cycles);
+    $display("FIGURE pixels_per_kcycle_%0d %0d", highlights, pixels_per_kcycle);
+    $display("FIGURE stall_cycles_%0d %0d", highlights, stall_cycles);
+    if (need <= budget) begin
+      if (ready_low_cycles > 0)
+        fail($sformatf("%0d highlights: s_axis_tready fell for %0d cycles while frames flowed", highlights,
+                       ready_low_cycles));
+      if (pixels_per_kcycle < 1990)
+        fail($sformatf("%0d highlights: %0d pixels per 1,000 cycles, below 1,990", highlights, pixels_per_kcycle));
+    end
+    if (busiest * engine_steps() > budget && stall_cycles == 0)
+      fail($sformatf("%0d highlights: no stall although the engine needs at least %0d of %0d cycles a row",
+                     highlights, busiest * engine_steps(), budget));
+  endtask
+
+  task automatic run_fullload();
+    power_on();
+    cfg = make_config(1024, 32, 20000, 512, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    start_core(cfg);
+    load_frames(108, 4);
+    check_events("fullload, 108 highlights");
+    stop_core();
+    start_core(cfg);
+    load_frames(256, 4);
+    check_events("fullload, 256 highlights");
+  endtask
+
+  // ------------------------------------------------------------------
+  // fetchphase: bank fetches in every step of a highlight at two lanes
+
+  // Highlights on rows 14 and 16, 18 pixels apart, so that every tap of
+  // each one falls inside the stripe and each step reads two banks. Every
+  // correction row but the last is covered by all of them.
+  function automatic udc_image fetchphase_image(int count);
+    udc_image image = quiet_image(1024, 32);
+    for (int k = 0; k < count; k++) image.set_bright(16 + 18 * (k % 54), k < 54 ? 14 : 16, 40000);
+    return image;
+  endfunction
+
+  // At full rate a fetch comes every eight cycles and the engine makes seven
+  // steps in between, so the step that a fetch holds moves back by one from
+  // each fetch to the next and meets all eight in a row.
+  task automatic run_fetchphase();
+    longint beats_before;
+    longint total;
+    int busiest = 0;
+    int first;
+    power_on();
+    if (lanes != 2) fail($sformatf("fetchphase counts the steps of two kernel lanes, the block has %0d", lanes));
+    cfg = make_config(1024, 32, 20000, 512, 16, 64);
+    load_tile(96, 160);
+    load_kernel_range(1, 31);
+    start_core(cfg);
+
+    first = model.finished.size();
+    beats_before = accepted_beats;
+    for (int n = 0; n < 4; n++) send_image(fetchphase_image(108));
+    for (int n = first; n < model.finished.size(); n++) begin
+      if (model.finished[n].found != 108) fail("a fetchphase frame does not hold 108 highlights");
+      if (model.finished[n].busiest_row > busiest) busiest = model.finished[n].busiest_row;
+    end
+    total = source_queue.size();
+    if (row_cycles(busiest) > 7 * cfg.width / 8)
+      fail($sformatf("fetchphase rows need %0d engine cycles, more than the %0d that they have",
+                     row_cycles(busiest), 7 * cfg.width / 8));
+
+    fetch_step_count = '{0, 0, 0, 0, 0, 0, 0, 0};
+    fetch_between = 0;
+    fetch_first = 0;
+    fetch_outside = 0;
+    fetch_count = 0;
+    step_count = 0;
+    ready_low_cycles = 0;
+    wait (accepted_beats > beats_before);
+    watch_ready = 1;
+    wait (accepted_beats >= beats_before + total);
+    watch_ready = 0;
+    wait_drained();
+
+    $display("fetchphase: %0d fetches and %0d engine steps; a fetch held step 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
+             fetch_count, step_count, fetch_step_count[0], fetch_step_count[1], fetch_step_count[2],
+             fetch_step_count[3], fetch_step_count[4], fetch_step_count[5], fetch_step_count[6],
+             fetch_step_count[7]);
+    $display("fetchphase: %0d between two highlights, %0d before a row's first step, %0d outside the steps",
+             fetch_between, fetch_first, fetch_outside);
+    $display("fetchphase: s_axis_tready low %0d cycles while frames flowed", ready_low_cycles);
+    for (int k = 0; k < 8; k++)
+      if (fetch_step_count[k] == 0) fail($sformatf("fetchphase: no fetch held step %0d of a highlight", k));
+    if (fetch_between == 0) fail("fetchphase: no fetch fell between two highlights");
+    if (ready_low_cycles > 0)
+      fail($sformatf("fetchphase: s_axis_tready fell for %0d cycles with 108 highlights a row", ready_low_cycles));
+    check_events("fetchphase");
+  endtask
+
+  // ------------------------------------------------------------------
+  // rebuildphase: a late kernel commit in each engine step, with R2 at the
+  // rise of the commit's BVALID
+
+  // 50 highlights in rows 2 to 14, all taps inside a 64-pixel stripe, so
+  // each covers row 0 of the next frame and each of its steps reads a bank
+  function automatic udc_image rebuildphase_image();
+    udc_image image = quiet_image(64, 32);
+    for (int k = 0; k < 50; k++) image.set_bright(16 + 3 * (k % 11), 2 + 3 * (k / 11), 40000);
+    return image;
+  endfunction
+
+  // Each round sends one frame in a chosen clk_core phase and commits a
+  // kernel half row a chosen number of cycles after its last output beat,
+  // while the engine builds row 0 of the next frame with no pixels
+  // flowing. The step that the engine is in when the write is taken is read
+  // at the bank ports. Offsets move two cycles a round, and the two phases
+  // give the odd cycles, so the commits meet every step.
+  task automatic run_rebuildphase();
+    int     address = KERNEL_BASE + 4 * (1 * 256 + 6 * 16 + 8);
+    int     phase_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int     between = 0;
+    int     idle = 0;
+    int     rounds = 0;
+    int     status;
+    int     lead;
+    string  counts;
+
+    power_on();
+    // At eight lanes the build of row 0 ends a few tens of cycles after the frame's last beat
+    lead = lanes == 8 ? 2 : 40;
+    cfg = make_config(64, 32, 20000, 32, 16, 64);
+    load_tile(96, 160);
+    load_kernel_range(1, 31);
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    start_core(cfg);
+    for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(1, 31));
+
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = 0; offset < 2 * engine_steps(); offset += 2) begin
+        string  what = $sformatf("phase %0d, offset %0d", phase, offset);
+        longint last_beat;
+        int     step;
+
+        repeat (600) core_edge();
+        if (core_cycle % 2 != phase) core_edge();
+        send_image(rebuildphase_image());
+        write_reg(REG_IRQ_STATUS, 'hf);
+        wait (model.expected.size() == 0);
+        last_beat = core_cycle;
+        wait_until_edge(last_beat + lead + offset, what);
+        irq_rise_edge = -1;
+        response_rise_edge = -1;
+        table_write(address + 4 * 7, random_triple(1, 31));
+        wait_past_r2();
+
+        if (accept_quiet > 0) begin
+          idle++;
+          $display("rebuildphase: %s: the write was taken with the engine between steps", what);
+        end else begin
+          step = int'(accept_job_steps % engine_steps());
+          phase_count[step]++;
+          if (step == 0 && accept_job_steps > 0) between++;
+          $display("rebuildphase: %s: the write was taken in step %0d of highlight %0d", what, step,
+                   accept_job_steps / engine_steps());
+        end
+        if (irq_rise_edge < 0)
+          fail($sformatf("%s: irq did not rise, the commit's BVALID rose at clk_core edge %0d", what,
+                         response_rise_edge));
+        else if (irq_rise_edge != response_rise_edge)
+          fail($sformatf("%s: irq rose at clk_core edge %0d, the commit's BVALID at %0d, expected both at R2", what,
+                         irq_rise_edge, response_rise_edge));
+        read_reg(REG_IRQ_STATUS, status);
+        if (!status[3]) fail($sformatf("%s: IRQ_STATUS %0h after the commit, ROW_REBUILD clear", what, status));
+        rounds++;
+      end
+    end
+
+    counts = "";
+    for (int k = 0; k < engine_steps(); k++) counts = {counts, $sformatf(" %0d", phase_count[k])};
+    $display("rebuildphase: %0d commits taken in step 0 to %0d:%s", rounds, engine_steps() - 1, counts);
+    $display("rebuildphase: %0d between two highlights, %0d with the engine between steps", between, idle);
+    for (int k = 0; k < engine_steps(); k++)
+      if (phase_count[k] == 0) fail($sformatf("rebuildphase: no commit was taken in step %0d", k));
+    if (between == 0) fail("rebuildphase: no commit was taken between two highlights");
+
+    write_reg(REG_IRQ_STATUS, 'hf);
+    send_image(rebuildphase_image());
+    send_image(lit_image(64, 32));
+    wait_drained();
+    check_events("rebuildphase");
+  endtask
+
+  // ------------------------------------------------------------------
+  // commitreset: a core reset in each cycle of a kernel commit
+
+  // One highlight at (40, 17) in quadrant 3 scatters kernel row 8 into
+  // correction row 8, image rows 16 and 17 of the frame after. Tap t of the
+  // row lands on sample 12 + t, so the macro words of a half row each move
+  // their own beats of those rows.
+  localparam int COMMIT_X = 40;
+  localparam int COMMIT_Y = 17;
+  localparam int COMMIT_ROW = 8;
+
+  function automatic udc_image commit_image();
+    udc_image image = lit_image(64, 32);
+    image.set_bright(COMMIT_X, COMMIT_Y, 40000);
+    return image;
+  endfunction
+
+  // The pair of frames that shows the half row, the second corrected by the
+  // first's list
+  task automatic send_commit_frames(udc_model other);
+    udc_beat_t beats [$];
+    commit_image().append_beats(beats);
+    lit_image(64, 32).append_beats(beats);
+    foreach (beats[i]) begin
+      model.push(beats[i]);
+      if (other != null) other.push(beats[i]);
+      source_queue.push_back(beats[i]);
+    end
+    if (other != null) begin
+      other_expected = other.expected;
+      other.expected.delete();
+      other_matched.delete();
+    end
+    wait_drained();
+  endtask
+
+  // Words of the half row that the frames showed new: bit k set when every
+  // beat that word k moves matched the new taps, clear when all matched the
+  // old. A word whose beats split fails.
+  function automatic int new_words(int half, string what);
+    int words = 8 / lanes;
+    int result = 0;
+    int frame_beats = 32 * 32;
+    int s0 = (COMMIT_X >> 1) - 8;
+    for (int k = 0; k < words; k++) begin
+      int old_count = 0;
+      int new_count = 0;
+      for (int row = 2 * COMMIT_ROW; row <= 2 * COMMIT_ROW + 1; row++)
+        for (int j = 0; j < lanes; j++) begin
+          int index = frame_beats + row * 32 + s0 + 8 * half + lanes * k + j;
+          if (index >= other_matched.size()) continue;
+          if (other_matched[index] == 1) old_count++;
+          if (other_matched[index] == 2) new_count++;
+        end
+      if (old_count > 0 && new_count > 0)
+        fail($sformatf("%s: word %0d of the half row shows %0d beats of the old taps and %0d of the new", what, k,
+                       old_count, new_count));
+      else if (old_count == 0 && new_count == 0)
+        fail($sformatf("%s: no beat tells the old taps of word %0d from the new", what, k));
+      if (new_count > 0) result |= 1 << k;
+    end
+    return result;
+  endfunction
+
+  task automatic run_commitreset();
+    int     half = 1;
+    int     address = KERNEL_BASE + 4 * (3 * 256 + COMMIT_ROW * 16 + 8 * half);
+    int     words;
+    int     span;
+    int     previous = 0;
+    int     partial = 0;
+    int     cut = 0;
+    longint taken;
+    udc_model other;
+
+    power_on();
+    words = 8 / lanes;
+    cfg = make_config(64, 32, 30000, 32, 16, 64);
+    load_tile(128, 128);
+    load_kernel_range(1, 3);
+    start_core(cfg);
+
+    // Length of an undisturbed commit, from the edge that takes it to its response
+    for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(1, 3));
+    response_rise_edge = -1;
+    table_write(address + 4 * 7, random_triple(1, 3));
+    span = int'(response_rise_edge - write_taken_edge);
+    $display("commitreset: a kernel commit is answered %0d clk_core edges after the edge that takes it", span);
+    if (response_rise_edge < 0 || span <= 0) fail("commitreset: the commit's response was not seen");
+
+    for (int offset = 0; offset <= span; offset++) begin
+      string what = $sformatf("core reset %0d clk_core edges after the commit was taken", offset);
+      int    low = offset % 2 == 0 ? 800 : 1;
+      int    high = offset % 2 == 0 ? 1023 : 3;
+      int    data = random_triple(low, high);
+      int    resp;
+      int    written;
+
+      // Taps large and small by turns, so that every word's beats differ
+      for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(low, high));
+      taken = write_taken_edge;
+      fork
+        axil_write(address + 4 * 7, data, 'hf, resp);
+        begin
+          wait (write_taken_edge != taken);
+          repeat (offset) core_edge();
+          rst_core_n <= 1'b0;
+          repeat (8) core_edge();
+          rst_core_n <= 1'b1;
+        end
+      join
+      repeat (8) core_edge();
+      flush_streams();
+      model.reset_core();
+
+      // The core starts again with ENABLE still set. The other model has the
+      // committing write taken in full.
+      model.start(cfg);
+      other = new model;
+      void'(other.table_write(address + 4 * 7, data, 'hf, 0));
+      wait_ready(600, what);
+      send_commit_frames(other);
+      written = new_words(half, what);
+      $display("commitreset: %s: response %0d, words new %0b", what, resp, written);
+      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("%s: response %0d", what, resp));
+      if (resp == RESP_OKAY && written != (1 << words) - 1)
+        fail($sformatf("%s: answered OKAY with words %0b of the half row new", what, written));
+      if ((written & previous) != previous)
+        fail($sformatf("%s: words %0b new, after %0b with an earlier reset", what, written, previous));
+      if (written != 0 && written != (1 << words) - 1) partial++;
+      if (resp == RESP_SLVERR) cut++;
+      previous = written;
+
+      // The staging registers kept their taps, so the committing write
+      // again gives the whole half row
+      table_write(address + 4 * 7, data);
+      send_commit_frames(null);
+    end
+
+    $display("commitreset: %0d resets, %0d commits answered SLVERR, %0d left the half row part new", span + 1, cut,
+             partial);
+    if (cut == 0) fail("commitreset: no reset came before the commit's response");
+    if (words > 1 && partial == 0) fail("commitreset: no reset left the half row part new");
+    if (previous != (1 << words) - 1) fail("commitreset: the last reset did not find the whole half row new");
+    check_events("commitreset");
+  endtask
+
+  // ------------------------------------------------------------------
+  // rebuildhold: the input hold of a late kernel write at 108 and 256 highlights
+
+  // Frame A, never corrected, puts every highlight on rows 14 and 16, so
+  // that all of them cover row 0 of frame B, which follows back to back. A
+  // kernel commit is taken once a given number of frame B's beats are in,
+  // before the first beat of its output row 0 takes a sample, and the row is
+  // built again. The hold is counted from the edge that takes the write until
+  // 64 beats of frame B's input row 1 are in, past the pipeline's own depth.
+  // At 256 highlights and two lanes row 0 is late anyway, so the count holds
+  // that wait as well.
+  task automatic hold_round(input int highlights, input int position, output longint hold);
+    int     address = KERNEL_BASE + 4 * (0 * 256 + 1 * 16 + 8);
+    int     status;
+    int     data;
+    int     resp;
+    udc_beat_t beats [$];
+    longint start_beats;
+    longint taken;
+
+    write_reg(REG_IRQ_STATUS, 'hf);
+    for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(0, 31));
+    send_image(workload_image(highlights, 1));
+    lit_image(1024, 32).append_beats(beats);
+    start_beats = accepted_beats + source_queue.size();
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+    wait (accepted_beats >= start_beats + position);
+
+    // The model takes frame B with the new taps before the write goes out,
+    // so that it is ready for B's first output beat however long the
+    // commit waits
+    data = random_triple(0, 31);
+    void'(model.table_write(address + 4 * 7, data, 'hf, 0));
+    foreach (beats[i]) model.push(beats[i]);
+    taken = write_taken_edge;
+    stall_cycles = 0;
+    fork
+      begin
+        axil_write(address + 4 * 7, data, 'hf, resp);
+        if (resp != RESP_OKAY) fail($sformatf("rebuildhold: the commit answered %0d", resp));
+      end
+      begin
+        wait (write_taken_edge != taken);
+        watch_stalls = 1;
+        wait (accepted_beats >= start_beats + cfg.width / 2 + 64);
+        watch_stalls = 0;
+      end
+    join
+    wait_drained(300_000);
+    hold = stall_cycles;
+    read_reg(REG_IRQ_STATUS, status);
+    $display("rebuildhold: %0d highlights, commit taken after %0d beats of the frame: input held %0d cycles",
+             highlights, position, hold);
+    if (!status[3]) fail($sformatf("rebuildhold: no row rebuild from a commit after %0d beats", position));
+  endtask
+
+  task automatic run_rebuildhold();
+    int counts [2] = '{108, 256};
+    int positions [2] = '{240, 480};
+    power_on();
+    cfg = make_config(1024, 32, 20000, 512, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    start_core(cfg);
+
+    foreach (counts[i]) begin
+      int     bound = 64 + counts[i] * engine_steps() + 32;
+      longint worst = 0;
+      foreach (positions[j]) begin
+        longint hold;
+        hold_round(counts[i], positions[j], hold);
+        if (hold > worst) worst = hold;
+      end
+      $display("FIGURE rebuild_hold_%0d %0d", counts[i], worst);
+      $display("FIGURE rebuild_hold_bound_%0d %0d", counts[i], bound);
+      if (worst > bound)
+        fail($sformatf("rebuildhold: %0d highlights held the input %0d cycles, above %0d", counts[i], worst, bound));
+      if (worst == 0) fail($sformatf("rebuildhold: %0d highlights, the rebuild never held the input", counts[i]));
+    end
+    check_events("rebuildhold");
+  endtask
+
+  // ------------------------------------------------------------------
 
   initial begin
     int seed;
@@ -2844,6 +3458,11 @@
       "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
       "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
       "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
+      "fullload":     begin watchdog_limit = 600_000;   run_fullload();     end
+      "fetchphase":   begin watchdog_limit = 200_000;   run_fetchphase();   end
+      "rebuildphase": begin watchdog_limit = 300_000;   run_rebuildphase(); end
+      "commitreset":  begin watchdog_limit = 400_000;   run_commitreset();  end
+      "rebuildhold":  begin watchdog_limit = 600_000;   run_rebuildhold();  end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2857,3 +3476,14 @@
   end
 
 endmodule
+
+// Read port of one correction bank macro, for the testbench's step count
+module udc_bank_probe (
+  input logic       rclk,
+  input logic       ren_in,
+  input logic [6:0] raddr_in
+);
+
+  always @(posedge rclk) if (ren_in === 1'b1) udc_tb_pkg::note_bank_read(raddr_in);
+
+endmodule
diff -ruN a/tb/udc_tb_pkg.sv b/tb/udc_tb_pkg.sv
--- a/tb/udc_tb_pkg.sv
+++ b/tb/udc_tb_pkg.sv
@@ -3,6 +3,20 @@
 
   import udc_model_pkg::*;
 
+  // Bank read ports of the current clk_core cycle, gathered by the probes
+  // bound into the correction bank macros
+  int        bank_reads = 0;
+  int        bank_read_parity = 0;
+  bit        bank_reads_one_address = 1;
+  bit [6:0]  bank_read_address = '0;
+
+  function automatic void note_bank_read(logic [6:0] address);
+    if (bank_reads > 0 && address !== bank_read_address) bank_reads_one_address = 0;
+    bank_read_address = address;
+    bank_read_parity = int'(address[6]);
+    bank_reads++;
+  endfunction
+
   function automatic int random_range(int low, int high);
     return low + int'($urandom % (high - low + 1));
   endfunction
