Bench runs of the three port defects of release 1.3, as the 1.5 GHz grade
has them, applied after the grade's patches. Each fails on the release 2.0
RTL (make grade21-cases-on-grade1500).

- lastbeaterror: frames broken on one of their last beats, after a frame
  whose ten highlights on row 9 cover row 0 of the next: a missing TLAST on
  beat 31 of row 31, an early TUSER on each of beats 28 to 31, and an early
  TLAST on beat 30 with both streams pausing at random from five seeds. The
  frame after the broken one must come out uncorrected, as the model gives
  it, HL_COUNT and HL_DROPPED read 0, and ROW_REBUILD is set, since the list
  is aborted after the engine has begun that row 0.
- enablefall: ENABLE cleared while a frame is in progress, which it is from
  the transfer of its TUSER beat: at beat 300 of a frame at full rate, 19
  cycles after a TUSER beat at half rate with BLEND written in between, and
  19 cycles after a TUSER beat that came early in a broken frame and waits
  for the padding. ENABLE is set again at once or after a while. The frame in
  progress must complete on its old values with its correction, no beat of
  the next frame may transfer before the start-up clear after it (exactly as
  long after the write response as a first start when ENABLE was left at
  0), and the next frame runs as the first of the new start.
- axilreset: a write and a read answered and left waiting, then rst_reg_n
  low for 20 core cycles from between two clk_reg edges. BVALID and RVALID
  must be low 0.05 ns after its fall and after every clk_core edge while it
  is low.
- The three runs sit in a process of their own, so that they add little to
  the Verilator build of the bench. That build inlines every task into its
  caller, and the compile time of the main process grows faster than its
  length.
- A run named resets,lastbeaterror,enablefall,axilreset runs the resets run
  and all three, since sign-off takes twelve runs at most and the grade has
  twelve.

diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the fourteen runs, one line each, failing if any run fails
+#   make bench                the seventeen runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -13,6 +13,7 @@
 BENCH_ARGS      ?=
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
 BENCH_RUNS      += rebuildtime
+BENCH_RUNS      += lastbeaterror enablefall axilreset
 
 # The options that the sign-off bench build uses, so both see the same bench
 BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -2820,6 +2820,409 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Port events of the last-beat, enable and register reset runs, as the
+  // clk_core edge at which each happens, numbered as core_cycle counts them
+
+  bit     port_log = 0;
+  longint port_transfers [$];
+  longint port_frame_ends [$];
+  longint port_ready_edge = -1;
+  longint port_bvalid_edge = -1;
+  logic   port_ready_before = 1'b0;
+  logic   port_bvalid_before = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (port_log && rst_core_n && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
+      port_transfers.push_back(core_cycle + 1);
+    if (s_axis_tready === 1'b1 && port_ready_before !== 1'b1) port_ready_edge = core_cycle + 1;
+    if (s_axil_bvalid === 1'b1 && port_bvalid_before !== 1'b1) port_bvalid_edge = core_cycle;
+    port_ready_before = s_axis_tready;
+    port_bvalid_before = s_axil_bvalid;
+  end
+
+  // The sink counts a frame in the cycle that takes its last beat
+  always @(output_frames) if (port_log) port_frame_ends.push_back(last_output);
+
+  // ------------------------------------------------------------------
+  // lastbeaterror: a framing error on one of a frame's last beats. Frame B
+  // has ten highlights on row 9, which reach correction row 0 of frame C, so
+  // the engine has begun C's row 0 from B's list when the error comes, and
+  // must clear it and build it again from the emptied list.
+
+  localparam int LAST_MISSING_TLAST = 0;
+  localparam int LAST_EARLY_TUSER   = 1;
+  localparam int LAST_EARLY_TLAST   = 2;
+
+  function automatic udc_image row_nine_image(int width, int height);
+    udc_image image = quiet_image(width, height);
+    for (int k = 0; k < 10; k++) image.set_bright(3 + 6 * k, 9, 40000);
+    return image;
+  endfunction
+
+  // Frames A (whole), B (broken at the beat from_end beats before its last)
+  // and C (no highlights), back to back. A seed other than 0 makes both
+  // streams pause now and then.
+  task automatic last_beat_round(input int kind, input int from_end, input int seed);
+    udc_beat_t beats [$];
+    string kinds [3] = '{"missing TLAST", "early TUSER", "early TLAST"};
+    string what = $sformatf("%s on beat %0d of row 31", kinds[kind], cfg.width / 2 - 1 - from_end);
+    int frame_beats = cfg.width / 2 * cfg.height;
+    int first = model.finished.size();
+    int mismatches = beat_mismatches;
+
+    if (seed != 0) what = $sformatf("%s, pauses seeded %08h", what, seed);
+    source_mode = seed != 0 ? SOURCE_RANDOM : SOURCE_FULL;
+    source_gap_percent = 20;
+    source_gap_state = seed;
+    sink_mode = seed != 0 ? SINK_RANDOM : SINK_READY;
+    sink_gap_percent = 20;
+    sink_gap_state = ~seed;
+    write_reg(REG_IRQ_STATUS, 'hf);
+
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    row_nine_image(cfg.width, cfg.height).append_beats(beats);
+    case (kind)
+      LAST_MISSING_TLAST: beats[2 * frame_beats - 1 - from_end].last = 0;
+      LAST_EARLY_TLAST:   beats[2 * frame_beats - 1 - from_end].last = 1;
+      default:            beats = beats[0 : 2 * frame_beats - 2 - from_end];
+    endcase
+    quiet_image(cfg.width, cfg.height).append_beats(beats);
+    send_beats(beats);
+    if (model.finished.size() != first + 3 || model.finished[first].broken || !model.finished[first + 1].broken
+        || model.finished[first + 1].found != 10 || model.finished[first + 2].found != 0)
+      fail($sformatf("%s: the model does not see frame A, B broken with ten highlights, and C without", what));
+
+    wait_drained();
+    if (beat_mismatches != mismatches)
+      fail($sformatf("%s: %0d output beats differ from the model", what, beat_mismatches - mismatches));
+    check_events(what);
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR | IRQ_ROW_REBUILD, what);
+  endtask
+
+  // Pauses that bring the list abort after an early TLAST on beat 30 within
+  // a few cycles of the first sample of the next frame's row 0, at the
+  // timing of the 1.3 RTL and of the 1.5 GHz grade
+  int last_beat_seeds [5] = '{32'h1003_bef2, 32'h1003_dde1, 32'h1000_1ef0, 32'h1000_3ddf, 32'h1001_2f7c};
+
+  task automatic run_lastbeaterror();
+    int kinds [10] = '{LAST_MISSING_TLAST, LAST_EARLY_TUSER, LAST_EARLY_TUSER, LAST_EARLY_TUSER, LAST_EARLY_TUSER,
+                       LAST_EARLY_TLAST, LAST_EARLY_TLAST, LAST_EARLY_TLAST, LAST_EARLY_TLAST, LAST_EARLY_TLAST};
+    int from_end [10] = '{0, 0, 1, 2, 3, 1, 1, 1, 1, 1};
+    power_on();
+    cfg = make_config(64, 32, 20000, 32, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    start_core(cfg);
+    send_image(scattered_image(64, 32, 12));
+    foreach (kinds[i]) last_beat_round(kinds[i], from_end[i], i < 5 ? 0 : last_beat_seeds[i - 5]);
+    source_mode = SOURCE_FULL;
+    sink_mode = SINK_READY;
+  endtask
+
+  // ------------------------------------------------------------------
+  // enablefall: a frame is in progress from the transfer of its TUSER beat.
+  // When ENABLE falls, that frame completes on the values it started with and
+  // with its correction, and no beat of a later frame transfers until the
+  // core has started again and its start-up clear is over. The fall counts
+  // from the rise of BVALID for the write that clears ENABLE, and each round
+  // keeps it at least 15 cycles from the TUSER beat that decides the round.
+
+  localparam int START_CLEAR_CYCLES = 128;
+
+  localparam int FALL_IN_FRAME    = 0;
+  localparam int FALL_AFTER_START = 1;
+  localparam int FALL_IN_PADDING  = 2;
+
+  // A start, from the rise of BVALID for the write that sets ENABLE to the
+  // first edge with the input ready, and a write, from the edge at which it
+  // is issued to the rise of its BVALID
+  longint start_delay = -1;
+  longint write_delay = -1;
+
+  task automatic wait_transfers(input int count, input string what);
+    longint deadline = core_cycle + 20_000;
+    while (port_transfers.size() < count && core_cycle < deadline) core_edge();
+    if (port_transfers.size() < count)
+      fail($sformatf("%s: %0d beats transferred at the input, expected %0d", what, port_transfers.size(), count));
+  endtask
+
+  task automatic set_enable(input bit wait_ready, input string what, output longint response, output longint ready);
+    longint deadline;
+    longint issue = core_cycle;
+    write_reg(REG_CTRL, 1);
+    response = port_bvalid_edge;
+    write_delay = response - issue;
+    ready = -1;
+    if (!wait_ready) return;
+    deadline = core_cycle + 2000;
+    while (port_ready_edge <= response && core_cycle < deadline) core_edge();
+    if (port_ready_edge > response) ready = port_ready_edge;
+    else fail($sformatf("%s: s_axis_tready still low 2,000 cycles after ENABLE was set", what));
+  endtask
+
+  // In the first kind of round ENABLE is cleared while beat 300 of A
+  // transfers, the source at full rate. In the second it is cleared 19
+  // cycles after B's TUSER beat transferred while A goes out, with BLEND
+  // written 6 cycles after that beat and the source valid every other cycle.
+  // In the third it is cleared 19 cycles after the TUSER beat of a frame that
+  // came early inside a broken frame and waits for the padding. ENABLE is set
+  // again at once, or after the frame in progress has drained and a while.
+  task automatic enable_round(input int kind, input bit stay, input string what);
+    udc_beat_t beats [$];
+    udc_beat_t later [$];
+    udc_config_t next = cfg;
+    int frame_beats = cfg.width / 2 * cfg.height;
+    int start = kind == FALL_IN_PADDING ? 20 * cfg.width / 2 + 5 : frame_beats;
+    int last = start + frame_beats - 1;
+    int mismatches = beat_mismatches;
+    longint trigger;
+    longint fall;
+    longint response = -1;
+    longint ready;
+    longint drained;
+    longint resume = -1;
+
+    next.weight = cfg.weight == 200 ? 40 : 200;
+    source_mode = kind == FALL_AFTER_START ? SOURCE_HALF : SOURCE_FULL;
+    write_reg(REG_IRQ_STATUS, 'hf);
+
+    // Old values for the frame in progress and the one before it, new ones
+    // for the two after it, which the model takes once the core has started
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    if (kind == FALL_IN_PADDING) beats = beats[0 : start - 1];
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(later);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(later);
+    foreach (beats[i]) model.push(beats[i]);
+    port_transfers.delete();
+    port_frame_ends.delete();
+    port_log = 1;
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+    foreach (later[i]) source_queue.push_back(later[i]);
+
+    wait_transfers(kind == FALL_IN_FRAME ? start + 282 : start + 1, what);
+    if (port_transfers.size() <= start) return;
+    trigger = port_transfers[kind == FALL_IN_FRAME ? start + 281 : start];
+    while (core_cycle < trigger + 6) core_edge();
+    write_reg(REG_BLEND, next.weight);
+    while (core_cycle < trigger + 19 - write_delay) core_edge();
+    write_reg(REG_CTRL, 0);
+    fall = port_bvalid_edge;
+    $display("enablefall: %s: TUSER beat in at clk_core edge %0d, ENABLE cleared %0d edges later", what,
+             port_transfers[start], fall - port_transfers[start]);
+    if (fall - port_transfers[start] < 15)
+      fail($sformatf("%s: ENABLE cleared only %0d edges after the TUSER beat", what, fall - port_transfers[start]));
+
+    // Left stopped: the frame in progress drains, STATUS and the counts of
+    // its list read as after a stop, and no beat transfers
+    if (stay) begin
+      longint deadline = core_cycle + 20_000;
+      while (model.expected.size() > 0 && core_cycle < deadline) core_edge();
+      if (model.expected.size() > 0)
+        fail($sformatf("%s: %0d output beats of the frame in progress still due with the core stopped", what,
+                       model.expected.size()));
+      repeat (1000) core_edge();
+      expect_reg(REG_STATUS, 0, what);
+      check_events(what);
+      if (port_transfers.size() > last + 1)
+        fail($sformatf("%s: %0d beats of the next frame transferred with the core stopped", what,
+                       port_transfers.size() - last - 1));
+      else if (port_transfers.size() <= last)
+        fail($sformatf("%s: %0d beats of the frame in progress still held at the input with the core stopped", what,
+                       last + 1 - port_transfers.size()));
+    end
+    set_enable(stay, what, response, ready);
+    cfg = next;
+    model.start(next);
+    foreach (later[i]) model.push(later[i]);
+
+    // The next frame waits for the end of the frame in progress and for the
+    // start-up clear after it
+    wait_transfers(last + 2, what);
+    while (port_frame_ends.size() < 2 && core_cycle < port_transfers[$] + 20_000) core_edge();
+    if (port_transfers.size() >= last + 2 && port_frame_ends.size() >= 2) begin
+      drained = port_frame_ends[1];
+      $display("enablefall: %s: its last beat in at %0d and out at %0d, the next frame's first beat in at %0d", what,
+               port_transfers[last], drained, port_transfers[last + 1]);
+      if (!stay && port_transfers[last + 1] < drained + START_CLEAR_CYCLES)
+        fail($sformatf("%s: a beat of the next frame transferred at clk_core edge %0d, %0d edges after the last beat of the frame in progress and %0d before its last output beat, with no start-up clear between",
+                       what, port_transfers[last + 1], port_transfers[last + 1] - port_transfers[last],
+                       drained - port_transfers[last + 1]));
+      if (stay && port_transfers[last + 1] <= response)
+        fail($sformatf("%s: a beat of the next frame transferred at clk_core edge %0d with the core stopped, %0d edges after the last beat of the frame in progress",
+                       what, port_transfers[last + 1], port_transfers[last + 1] - port_transfers[last]));
+      else if (stay && port_transfers[last + 1] != response + start_delay)
+        fail($sformatf("%s: the next frame's first beat transferred %0d edges after ENABLE was set, a start takes %0d",
+                       what, port_transfers[last + 1] - response, start_delay));
+    end else begin
+      fail($sformatf("%s: %0d beats in and %0d frames out", what, port_transfers.size(), port_frame_ends.size()));
+    end
+    if (kind == FALL_IN_PADDING) begin
+      for (int i = start + 1; i < port_transfers.size() && resume < 0; i++)
+        if (port_transfers[i] > port_transfers[i - 1] + 100) resume = port_transfers[i];
+      if (resume <= fall)
+        fail($sformatf("%s: the input took the frame on at clk_core edge %0d, before ENABLE was cleared at %0d", what,
+                       resume, fall));
+    end
+
+    wait_drained();
+    port_log = 0;
+    source_mode = SOURCE_FULL;
+    if (beat_mismatches != mismatches)
+      fail($sformatf("%s: %0d output beats differ from the model", what, beat_mismatches - mismatches));
+    check_events(what);
+    expect_irq_status(kind == FALL_IN_PADDING ? IRQ_FRAME_DONE | IRQ_FRAME_ERROR : IRQ_FRAME_DONE, what);
+  endtask
+
+  task automatic run_enablefall();
+    int     kinds [5] = '{FALL_IN_FRAME, FALL_IN_FRAME, FALL_AFTER_START, FALL_AFTER_START, FALL_IN_PADDING};
+    string  names [3] = '{"cleared at beat 300", "cleared after a TUSER beat at half rate",
+                          "cleared with a TUSER beat waiting for the padding"};
+    longint response;
+    longint ready;
+    power_on();
+    source_mode = SOURCE_FULL;
+    sink_mode = SINK_READY;
+    cfg = make_config(64, 32, 20000, 32, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    write_config(cfg);
+    model.start(cfg);
+    set_enable(1, "first start", response, ready);
+    start_delay = ready - response;
+    $display("enablefall: a start takes %0d edges from the write response to the input ready", start_delay);
+    if (start_delay < START_CLEAR_CYCLES)
+      fail($sformatf("the start-up clear held the input only %0d cycles", start_delay));
+    send_image(scattered_image(64, 32, 12));
+    wait_drained();
+    foreach (kinds[i])
+      enable_round(kinds[i], i % 2 == 1, $sformatf("ENABLE %s, %s", names[kinds[i]], i % 2 ? "left at 0" : "set again"));
+  endtask
+
+  // ------------------------------------------------------------------
+  // axilreset: BVALID and RVALID low for as long as ARESETn is low. A write
+  // and a read are answered and left waiting, then rst_reg_n falls between
+  // two clk_reg edges and stays low for 20 clk_core cycles.
+
+  int    reset_checks;
+  int    reset_high [2];
+  string reset_first [2];
+
+  function automatic void response_low(string when);
+    logic valid [2];
+    valid[0] = s_axil_bvalid;
+    valid[1] = s_axil_rvalid;
+    reset_checks++;
+    for (int i = 0; i < 2; i++)
+      if (valid[i] !== 1'b0) begin
+        if (reset_high[i] == 0) reset_first[i] = when;
+        reset_high[i]++;
+      end
+  endfunction
+
+  task automatic run_axilreset();
+    string names [2] = '{"s_axil_bvalid", "s_axil_rvalid"};
+    real   offsets [2] = '{0.3, 1.3};
+    power_on();
+    foreach (offsets[k]) begin
+      string what = $sformatf("register reset %0.1f clk_core periods after a clk_reg edge", offsets[k]);
+      int    cycles = 0;
+
+      // A write and a read answered, BREADY and RREADY low
+      s_axil_bready <= 1'b0;
+      s_axil_rready <= 1'b0;
+      s_axil_awaddr <= 14'(REG_THRESHOLD);
+      s_axil_awvalid <= 1'b1;
+      s_axil_wdata <= 32'h4d2;
+      s_axil_wstrb <= 4'hf;
+      s_axil_wvalid <= 1'b1;
+      s_axil_araddr <= 14'(REG_ID);
+      s_axil_arvalid <= 1'b1;
+      while (cycles < 16 && !(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1)) begin
+        reg_edge();
+        cycles++;
+        if (s_axil_awvalid && seen_awready) s_axil_awvalid <= 1'b0;
+        if (s_axil_wvalid && seen_wready) s_axil_wvalid <= 1'b0;
+        if (s_axil_arvalid && seen_arready) s_axil_arvalid <= 1'b0;
+      end
+      repeat (2) reg_edge();
+      if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1 || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
+        fail($sformatf("%s: the write and the read are not both answered and waiting", what));
+      else if (s_axil_bresp != RESP_OKAY || s_axil_rresp != RESP_OKAY || s_axil_rdata != (ID_BASE | expected_lanes))
+        fail($sformatf("%s: responses %0d and %0d with %08h", what, s_axil_bresp, s_axil_rresp, s_axil_rdata));
+
+      // The reset, with the responses checked just after its fall and after
+      // every clk_core edge while it is low
+      reset_checks = 0;
+      reset_high = '{0, 0};
+      reset_first = '{"", ""};
+      @(posedge clk_reg);
+      #(offsets[k] * period_ns);
+      frame_count_base = output_frames;
+      rst_reg_n = 1'b0;
+      fork
+        begin
+          #(20 * period_ns);
+          rst_reg_n = 1'b1;
+        end
+        begin
+          #(drive_delay);
+          response_low($sformatf("%0.2f ns after the fall", drive_delay));
+          for (int edges = 1; edges <= 40; edges++) begin
+            @(clk_core);
+            #(drive_delay);
+            if (rst_reg_n) break;
+            response_low($sformatf("%0.2f ns after clk_core edge %0d of the reset", drive_delay, edges));
+          end
+        end
+      join
+      foreach (reset_high[i])
+        if (reset_high[i] > 0)
+          fail($sformatf("%s: %s high at %0d of %0d checks while rst_reg_n was low, the first %s", what, names[i],
+                         reset_high[i], reset_checks, reset_first[i]));
+
+      repeat (4) reg_edge();
+      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
+        fail($sformatf("%s: a response still waits after the reset", what));
+      expect_reg(REG_THRESHOLD, 0, what);
+      expect_reg(REG_ID, ID_BASE | expected_lanes, what);
+    end
+  endtask
+
+  // These runs go in a process of their own, which the test dispatch starts
+  // and waits for. The Verilator build inlines every task into the process
+  // that calls it, and the C++ compiler's time for that one function grows
+  // faster than its length, so in the main process they would double the
+  // bench's build time.
+  localparam int PORT_RUN_LAST_BEAT  = 0;
+  localparam int PORT_RUN_ENABLE     = 1;
+  localparam int PORT_RUN_AXIL_RESET = 2;
+  localparam int PORT_RUN_RESETS     = 3;
+
+  int port_runs [$];
+  bit port_busy = 0;
+
+  initial forever begin
+    wait (port_busy);
+    foreach (port_runs[i]) begin
+      if (i > 0) stop_core();
+      case (port_runs[i])
+        PORT_RUN_LAST_BEAT:  run_lastbeaterror();
+        PORT_RUN_ENABLE:     run_enablefall();
+        PORT_RUN_AXIL_RESET: run_axilreset();
+        PORT_RUN_RESETS:     run_resets();
+      endcase
+    end
+    port_busy = 0;
+  end
+
+  task automatic run_in_port_process(input int runs [$]);
+    port_runs = runs;
+    port_busy = 1;
+    wait (!port_busy);
+  endtask
+
+  // ------------------------------------------------------------------
 
   initial begin
     int seed;
@@ -2844,7 +3247,14 @@
       "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
       "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
       "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
+      "lastbeaterror": begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_LAST_BEAT});  end
+      "enablefall":    begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_ENABLE});     end
+      "axilreset":     begin watchdog_limit = 20_000;  run_in_port_process('{PORT_RUN_AXIL_RESET}); end
       // Joined runs for sign-off, which takes twelve runs at most
+      "resets,lastbeaterror,enablefall,axilreset": begin
+        watchdog_limit = 820_000;
+        run_in_port_process('{PORT_RUN_RESETS, PORT_RUN_LAST_BEAT, PORT_RUN_ENABLE, PORT_RUN_AXIL_RESET});
+      end
       "rebuild,rebuildtime": begin
         watchdog_limit = 800_000;
         run_rebuild();
