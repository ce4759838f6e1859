--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the seventeen runs, one line each, failing if any run fails
+#   make bench                the nineteen runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -14,6 +14,7 @@
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
 BENCH_RUNS      += rebuildtime
 BENCH_RUNS      += lastbeaterror enablefall axilreset
+BENCH_RUNS      += clearfall shortframes
 
 # The options that the sign-off bench build uses, so both see the same bench
 BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -3189,15 +3189,425 @@
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // clearfall: ENABLE falls inside a start-up clear, by a write or a
+  // register reset, and the core must stop when the clear ends. Each round
+  // offers a 64 x 32 frame to the stopped core, its TUSER beat waiting, and
+  // sets ENABLE, answered at edge B. ENABLE set again by the clear's end
+  // starts the core anew, with a clear of its own and the values written
+  // meanwhile. The last rounds clear ENABLE inside the clear of a restart
+  // at a frame's end.
+
+  localparam int CLEAR_WRITE   = 0;
+  localparam int CLEAR_RESET   = 1;
+  localparam int CLEAR_REWRITE = 2;
+
+  localparam int STOPPED_CYCLES = 3000;
+
+  // Last output beat to first edge with the input ready
+  longint restart_delay = -1;
+
+  // Output frame starts
+  longint output_starts [$];
+
+  always @(negedge clk_core)
+    if (port_log && rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser === 1'b1)
+      output_starts.push_back(core_cycle + 1);
+
+  function automatic void begin_port_log();
+    port_transfers.delete();
+    port_frame_ends.delete();
+    output_starts.delete();
+    port_log = 1;
+  endfunction
+
+  // Left stopped past the clear's end
+  task automatic watch_stopped(input int owed, input longint clear_end, input longint fall, input string what);
+    int status;
+    for (int check = 0; check < 2; check++) begin
+      while (core_cycle < (check == 0 ? clear_end + 40 : fall + STOPPED_CYCLES)) core_edge();
+      read_reg(REG_STATUS, status);
+      if (status != 0)
+        fail($sformatf("%s: STATUS reads %08h %0d edges after the start-up clear's end, expected 0", what, status,
+                       core_cycle - clear_end));
+    end
+    if (port_transfers.size() > owed)
+      fail($sformatf("%s: a beat transferred with ENABLE at 0 at clk_core edge %0d, %0d edges after the clear's end, %0d in all",
+                     what, port_transfers[owed], port_transfers[owed] - clear_end, port_transfers.size() - owed));
+  endtask
+
+  // Set again, timed as a start from stopped
+  task automatic expect_start(input int index, input string what);
+    bit waiting = port_transfers.size() <= index;
+    longint response;
+    longint ready;
+    set_enable(0, what, response, ready);
+    if (!waiting) return;
+    while (port_transfers.size() <= index && core_cycle < response + 2000) core_edge();
+    if (port_transfers.size() <= index)
+      fail($sformatf("%s: the waiting TUSER beat did not transfer within 2,000 cycles of ENABLE set again", what));
+    else if (port_transfers[index] != response + start_delay)
+      fail($sformatf("%s: the waiting TUSER beat transferred %0d edges after ENABLE was set again, a start takes %0d",
+                     what, port_transfers[index] - response, start_delay));
+  endtask
+
+  task automatic finish_round(input int mismatches, input string what);
+    wait_drained(20_000);
+    port_log = 0;
+    if (beat_mismatches != mismatches)
+      fail($sformatf("%s: %0d output beats differ from the model", what, beat_mismatches - mismatches));
+    check_events(what);
+    expect_irq_status(IRQ_FRAME_DONE, what);
+    stop_core();
+  endtask
+
+  // The fall is issued at B + offset, or answered there with by_response set
+  task automatic clear_round(input int kind, input int offset, input bit by_response, input string name);
+    udc_beat_t beats [$];
+    udc_config_t next = cfg;
+    int mismatches = beat_mismatches;
+    string what = name;
+    longint start;
+    longint ready;
+    longint fall;
+    longint response;
+    longint clear_end;
+
+    // Frame waiting, the first of a start
+    if (kind == CLEAR_REWRITE) next.weight = 200;
+    write_reg(REG_IRQ_STATUS, 'hf);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    model.start(next);
+    foreach (beats[i]) model.push(beats[i]);
+    begin_port_log();
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+    repeat (8) core_edge();
+
+    // Start, then the fall inside the clear
+    set_enable(0, what, start, ready);
+    clear_end = start + start_delay;
+    wait_until_edge(start + offset - (by_response ? write_delay : 0), what);
+    case (kind)
+      CLEAR_WRITE: begin
+        write_reg(REG_CTRL, 0);
+        fall = port_bvalid_edge;
+      end
+      CLEAR_RESET: begin
+        fall = core_cycle;
+        frame_count_base = output_frames;
+        rst_reg_n <= 1'b0;
+        repeat (16) core_edge();
+        rst_reg_n <= 1'b1;
+        repeat (4) reg_edge();
+        write_config(cfg);
+      end
+      default: begin
+        write_reg(REG_BLEND, next.weight);
+        write_reg(REG_CTRL, 0);
+        fall = port_bvalid_edge;
+        write_reg(REG_CTRL, 1);
+        response = port_bvalid_edge;
+      end
+    endcase
+    what = $sformatf("%s, ENABLE fell at B + %0d", name, fall - start);
+    $display("clearfall: %s, %0d edges before the clear's end", what, clear_end - fall);
+    if (fall + 8 > clear_end)
+      fail($sformatf("%s: ENABLE fell at clk_core edge %0d, too late in a start-up clear that ends at %0d", what, fall,
+                     clear_end));
+
+    // Second start, a whole clear after the first
+    if (kind == CLEAR_REWRITE) begin
+      cfg = next;
+      while (port_transfers.size() == 0 && core_cycle < response + 2000) core_edge();
+      if (port_transfers.size() == 0)
+        fail($sformatf("%s: the waiting TUSER beat did not transfer within 2,000 cycles of ENABLE set again", what));
+      else if (port_transfers[0] < clear_end + START_CLEAR_CYCLES)
+        fail($sformatf("%s: the input opened at clk_core edge %0d, %0d edges after the first start-up clear's end, expected a whole clear of %0d between",
+                       what, port_transfers[0], port_transfers[0] - clear_end, START_CLEAR_CYCLES));
+      else
+        $display("clearfall: %s: the input opened %0d edges after the first clear's end", what,
+                 port_transfers[0] - clear_end);
+    end else begin
+      watch_stopped(0, clear_end, fall, what);
+      expect_start(0, what);
+    end
+    finish_round(mismatches, what);
+  endtask
+
+  // Frame A in progress, frame C behind it. An offset clears ENABLE again,
+  // answered that many edges after A's last output beat; without one, the
+  // round times the restart.
+  task automatic restart_clear_round(input int offset, input string name);
+    udc_beat_t beats [$];
+    int frame_beats = cfg.width / 2 * cfg.height;
+    int mismatches = beat_mismatches;
+    string what = name;
+    longint start;
+    longint ready;
+    longint drained;
+    longint fall;
+    longint clear_end;
+
+    // Frames, C the first of a start
+    write_reg(REG_IRQ_STATUS, 'hf);
+    model.start(cfg);
+    set_enable(1, what, start, ready);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    foreach (beats[i]) model.push(beats[i]);
+    model.start(cfg);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    for (int i = frame_beats; i < beats.size(); i++) model.push(beats[i]);
+    begin_port_log();
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+
+    // Restart at A's end
+    wait_transfers(300, what);
+    write_reg(REG_CTRL, 0);
+    write_reg(REG_CTRL, 1);
+    while (port_frame_ends.size() == 0 && core_cycle < start + 20_000) core_edge();
+    if (port_frame_ends.size() == 0) begin
+      fail($sformatf("%s: frame A did not drain within 20,000 cycles", what));
+      return;
+    end
+    drained = port_frame_ends[0];
+
+    if (offset < 0) begin
+      wait_transfers(frame_beats + 1, what);
+      if (port_transfers.size() > frame_beats) begin
+        restart_delay = port_transfers[frame_beats] - drained;
+        $display("clearfall: a restart takes %0d edges from the last output beat to the input ready", restart_delay);
+        if (restart_delay < START_CLEAR_CYCLES)
+          fail($sformatf("%s: the restart's clear held the input only %0d cycles", what, restart_delay));
+      end
+    end else begin
+      // Fall inside the restart's clear
+      clear_end = drained + restart_delay;
+      wait_until_edge(drained + offset - write_delay, what);
+      write_reg(REG_CTRL, 0);
+      fall = port_bvalid_edge;
+      what = $sformatf("%s, ENABLE fell %0d edges after frame A's last output beat", name, fall - drained);
+      $display("clearfall: %s, %0d edges before the restart's clear ends", what, clear_end - fall);
+      if (fall + 8 > clear_end)
+        fail($sformatf("%s: ENABLE fell at clk_core edge %0d, too late in a restart's clear that ends at %0d", what,
+                       fall, clear_end));
+      watch_stopped(frame_beats, clear_end, fall, what);
+      expect_start(frame_beats, what);
+    end
+    finish_round(mismatches, what);
+  endtask
+
+  task automatic run_clearfall();
+    int     late [4] = '{130, 132, 134, 136};
+    longint response;
+    longint ready;
+    power_on();
+    source_mode = SOURCE_FULL;
+    sink_mode = SINK_READY;
+    cfg = make_config(64, 32, 20000, 32, 16, 0);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    write_config(cfg);
+
+    // A start to time the rounds by
+    model.start(cfg);
+    set_enable(1, "first start", response, ready);
+    start_delay = ready - response;
+    $display("clearfall: a start takes %0d edges from the write response to the input ready", start_delay);
+    if (start_delay < START_CLEAR_CYCLES)
+      fail($sformatf("the start-up clear held the input only %0d cycles", start_delay));
+    send_image(scattered_image(64, 32, 12));
+    wait_drained();
+    stop_core();
+
+    // Falls inside the start-up clear
+    clear_round(CLEAR_WRITE, 10, 0, "CTRL 0 issued at B + 10");
+    clear_round(CLEAR_WRITE, 70, 1, "CTRL 0 answered at B + 70");
+    foreach (late[i]) clear_round(CLEAR_WRITE, late[i], 1, $sformatf("CTRL 0 answered at B + %0d", late[i]));
+    clear_round(CLEAR_RESET, 10, 0, "rst_reg_n low for 16 cycles from B + 10");
+    clear_round(CLEAR_REWRITE, 10, 0, "BLEND 200, CTRL 0 and CTRL 1 issued from B + 10");
+
+    // Falls inside a restart's clear
+    restart_clear_round(-1, "ENABLE cleared and set again in frame A");
+    if (restart_delay < START_CLEAR_CYCLES) return;
+    restart_clear_round(restart_delay - 100, "CTRL 0 in the restart's clear");
+    restart_clear_round(restart_delay - 10, "CTRL 0 late in the restart's clear");
+  endtask
+
+  // ------------------------------------------------------------------
+  // shortframes: 32 x 32 frames into a core set for 64 x 32. Each short
+  // frame breaks at its first TLAST, and the next one's TUSER beat comes at
+  // beat 513 of the 1,024 that the broken frame owes. Once a fall of ENABLE
+  // has reached the core, such a TUSER beat ends the frame in progress, and
+  // it and at most one beat after it are taken and dropped. A whole frame
+  // goes first, and ENABLE falls once the first short frame's TUSER beat is
+  // in: left at 0, then set again with FRAME_SIZE 32 x 32 written before.
+
+  localparam int SHORT_WIDTH = 32;
+
+  // After the fall the port takes at most 1,025 beats, the padding holds it
+  // for at most a frame of 1,024 beats, and the drain takes a row and the
+  // pipeline: some 2,200 cycles, bounded with margin
+  localparam int SHORT_STOP_CYCLES = 6000;
+
+  task automatic short_round(input bit restart, input string what);
+    udc_beat_t beats [$];
+    udc_beat_t later [$];
+    udc_config_t next = cfg;
+    int frame_beats = cfg.width / 2 * cfg.height;
+    int short_beats = SHORT_WIDTH / 2 * cfg.height;
+    int first = frame_beats;
+    int second = first + short_beats;
+    int third = second + short_beats;
+    int mismatches = beat_mismatches;
+    int status = STATUS_ACTIVE;
+    int stopped;
+    int reopen = -1;
+    int early = 0;
+    longint fall;
+    longint deadline;
+
+    // Whole frame, then short frames
+    write_reg(REG_IRQ_STATUS, 'hf);
+    scattered_image(cfg.width, cfg.height, 12).append_beats(beats);
+    scattered_image(SHORT_WIDTH, cfg.height, 6).append_beats(beats);
+    for (int n = 0; n < (restart ? 4 : 3); n++) scattered_image(SHORT_WIDTH, cfg.height, 6).append_beats(later);
+    foreach (beats[i]) model.push(beats[i]);
+    begin_port_log();
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+    foreach (later[i]) source_queue.push_back(later[i]);
+
+    // Fall after the first short frame's TUSER beat
+    next.width = SHORT_WIDTH;
+    if (restart) begin
+      wait_transfers(300, what);
+      write_reg(REG_FRAME_SIZE, next.height << 16 | next.width);
+    end
+    wait_transfers(first + 1, what);
+    write_reg(REG_CTRL, 0);
+    fall = port_bvalid_edge;
+    $display("shortframes: %s: the first short frame's TUSER beat in at clk_core edge %0d, ENABLE cleared %0d edges later",
+             what, port_transfers[first], fall - port_transfers[first]);
+    deadline = fall + SHORT_STOP_CYCLES;
+
+    if (!restart) begin
+      // Stop within the bound
+      while ((status & STATUS_ACTIVE) != 0 && core_cycle < deadline) read_reg(REG_STATUS, status);
+      stopped = port_transfers.size();
+      if ((status & STATUS_ACTIVE) != 0)
+        fail($sformatf("%s: STATUS still reads %08h %0d cycles after ENABLE fell, expected the core stopped", what,
+                       status, SHORT_STOP_CYCLES));
+      if (stopped - first > frame_beats + 1)
+        fail($sformatf("%s: %0d beats transferred from the first short frame's TUSER beat on, expected at most %0d",
+                       what, stopped - first, frame_beats + 1));
+
+      // Nothing more with ENABLE at 0
+      repeat (2000) core_edge();
+      if (port_transfers.size() > stopped)
+        fail($sformatf("%s: a further beat transferred at clk_core edge %0d with ENABLE left at 0, %0d in all, expected none",
+                       what, port_transfers[stopped], port_transfers.size() - stopped));
+      if (output_starts.size() > 2)
+        fail($sformatf("%s: an output frame started at clk_core edge %0d after the first short frame's, %0d in all, expected none",
+                       what, output_starts[2], output_starts.size() - 2));
+      $display("shortframes: %s: %0d beats in from the first short frame's TUSER beat, the last at clk_core edge %0d",
+               what, stopped - first, port_transfers[stopped - 1]);
+
+      // Outputs and events
+      if (model.expected.size() > 0)
+        fail($sformatf("%s: %0d output beats of the frames before the fall still due with the core stopped", what,
+                       model.expected.size()));
+      port_log = 0;
+      if (beat_mismatches != mismatches)
+        fail($sformatf("%s: %0d output beats differ from the model", what, beat_mismatches - mismatches));
+      check_events(what);
+      expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR, what);
+      return;
+    end
+
+    // The restart on 32 x 32 takes the rest of the second short frame as
+    // stray beats and drops them, as the model does
+    write_reg(REG_CTRL, 1);
+    cfg = next;
+    model.start(next);
+    for (int i = 1; i < later.size(); i++) model.push(later[i]);
+
+    // Hold for the restart's clear
+    while (port_transfers.size() <= third && core_cycle < deadline) core_edge();
+    for (int i = second + 1; i < port_transfers.size() && reopen < 0; i++)
+      if (port_transfers[i] - port_transfers[i - 1] >= START_CLEAR_CYCLES) reopen = i;
+    if (reopen < 0) begin
+      fail($sformatf("%s: the input did not hold for a start-up clear after the second short frame's TUSER beat within %0d cycles of the fall",
+                     what, SHORT_STOP_CYCLES));
+    end else begin
+      $display("shortframes: %s: %0d beats in from the first short frame's TUSER beat, the restart's first beat in at clk_core edge %0d",
+               what, reopen - first, port_transfers[reopen]);
+      if (reopen - second - 1 > 1)
+        fail($sformatf("%s: the input took %0d beats after the second short frame's TUSER beat before it held for the restart, expected at most 1",
+                       what, reopen - second - 1));
+    end
+
+    // No output frame from the second short frame
+    if (port_transfers.size() <= third) begin
+      fail($sformatf("%s: the third short frame's TUSER beat was not in %0d cycles after the fall", what,
+                     SHORT_STOP_CYCLES));
+    end else begin
+      foreach (output_starts[i])
+        if (i >= 2 && output_starts[i] < port_transfers[third]) early++;
+      if (early > 0)
+        fail($sformatf("%s: an output frame started at clk_core edge %0d, between the first short frame's and the third's TUSER beat, %0d in all, expected none",
+                       what, output_starts[2], early));
+    end
+
+    // Stray beats raise the framing error up to the third frame's TUSER
+    // beat, so the clear waits for the last one's event to cross to the
+    // register clock
+    if (port_transfers.size() > third) while (core_cycle < port_transfers[third] + 16) core_edge();
+    write_reg(REG_IRQ_STATUS, 'hf);
+
+    // Later frames whole, with no framing error
+    wait_drained(20_000);
+    port_log = 0;
+    if (beat_mismatches != mismatches)
+      fail($sformatf("%s: %0d output beats differ from the model", what, beat_mismatches - mismatches));
+    check_events(what);
+    expect_irq_status(IRQ_FRAME_DONE, what);
+  endtask
+
+  task automatic run_shortframes();
+    longint response;
+    longint ready;
+    power_on();
+    source_mode = SOURCE_FULL;
+    sink_mode = SINK_READY;
+    cfg = make_config(64, 32, 20000, 32, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    start_core(cfg);
+    short_round(0, "ENABLE cleared and left at 0");
+
+    // A source may not take back a beat it offers, so a core reset empties
+    // the port of the second short frame before the next round
+    core_edge();
+    rst_core_n <= 1'b0;
+    repeat (8) core_edge();
+    rst_core_n <= 1'b1;
+    model.reset_core();
+    flush_streams();
+    model.start(cfg);
+    set_enable(1, "start after the core reset", response, ready);
+    short_round(1, "FRAME_SIZE 32 x 32, ENABLE cleared and set again");
+  endtask
+
   // These runs go in a process of their own, which the test dispatch starts
   // and waits for. The Verilator build inlines every task into the process
   // that calls it, and the C++ compiler's time for that one function grows
   // faster than its length, so in the main process they would double the
   // bench's build time.
-  localparam int PORT_RUN_LAST_BEAT  = 0;
-  localparam int PORT_RUN_ENABLE     = 1;
-  localparam int PORT_RUN_AXIL_RESET = 2;
-  localparam int PORT_RUN_RESETS     = 3;
+  localparam int PORT_RUN_LAST_BEAT    = 0;
+  localparam int PORT_RUN_ENABLE       = 1;
+  localparam int PORT_RUN_AXIL_RESET   = 2;
+  localparam int PORT_RUN_RESETS       = 3;
+  localparam int PORT_RUN_CLEAR_FALL   = 4;
+  localparam int PORT_RUN_SHORT_FRAMES = 5;
 
   int port_runs [$];
   bit port_busy = 0;
@@ -3207,10 +3617,12 @@
     foreach (port_runs[i]) begin
       if (i > 0) stop_core();
       case (port_runs[i])
-        PORT_RUN_LAST_BEAT:  run_lastbeaterror();
-        PORT_RUN_ENABLE:     run_enablefall();
-        PORT_RUN_AXIL_RESET: run_axilreset();
-        PORT_RUN_RESETS:     run_resets();
+        PORT_RUN_LAST_BEAT:    run_lastbeaterror();
+        PORT_RUN_ENABLE:       run_enablefall();
+        PORT_RUN_AXIL_RESET:   run_axilreset();
+        PORT_RUN_RESETS:       run_resets();
+        PORT_RUN_CLEAR_FALL:   run_clearfall();
+        PORT_RUN_SHORT_FRAMES: run_shortframes();
       endcase
     end
     port_busy = 0;
@@ -3247,14 +3659,21 @@
       "rebuildtime":  begin watchdog_limit = 200_000;   run_rebuildtime();  end
       "sameword":     begin watchdog_limit = 600_000;   run_sameword();     end
       "rowready":     begin watchdog_limit = 300_000;   run_rowready();     end
-      "lastbeaterror": begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_LAST_BEAT});  end
-      "enablefall":    begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_ENABLE});     end
-      "axilreset":     begin watchdog_limit = 20_000;  run_in_port_process('{PORT_RUN_AXIL_RESET}); end
+      "lastbeaterror": begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_LAST_BEAT});    end
+      "enablefall":    begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_ENABLE});       end
+      "axilreset":     begin watchdog_limit = 20_000;  run_in_port_process('{PORT_RUN_AXIL_RESET});   end
+      "clearfall":     begin watchdog_limit = 200_000; run_in_port_process('{PORT_RUN_CLEAR_FALL});   end
+      "shortframes":   begin watchdog_limit = 100_000; run_in_port_process('{PORT_RUN_SHORT_FRAMES}); end
       // Joined runs for sign-off, which takes twelve runs at most
       "resets,lastbeaterror,enablefall,axilreset": begin
         watchdog_limit = 820_000;
         run_in_port_process('{PORT_RUN_RESETS, PORT_RUN_LAST_BEAT, PORT_RUN_ENABLE, PORT_RUN_AXIL_RESET});
       end
+      "resets,lastbeaterror,enablefall,axilreset,clearfall,shortframes": begin
+        watchdog_limit = 1_120_000;
+        run_in_port_process('{PORT_RUN_RESETS, PORT_RUN_LAST_BEAT, PORT_RUN_ENABLE, PORT_RUN_AXIL_RESET,
+                              PORT_RUN_CLEAR_FALL, PORT_RUN_SHORT_FRAMES});
+      end
       "rebuild,rebuildtime": begin
         watchdog_limit = 800_000;
         run_rebuild();
