diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,5 +1,5 @@
 # Testbench in Verilator, from the repository root (also included by the top Makefile):
-#   make bench                the ten runs, one line each, failing if any run fails
+#   make bench                the eleven runs, one line each, failing if any run fails
 #   make bench-narrow         one run, its log on the terminal
 #   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes
 
@@ -9,7 +9,7 @@
 BENCH_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
 BENCH_MACROS    ?= $(wildcard sim/*.v sim/*.sv)
 BENCH_FILES     := $(shell cat tb/files.f)
-BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets
+BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets rebuild
 BENCH_ARGS      ?=
 BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb
 
diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -26,6 +26,7 @@
   localparam int IRQ_FRAME_DONE  = 1;
   localparam int IRQ_FRAME_ERROR = 2;
   localparam int IRQ_HL_OVERFLOW = 4;
+  localparam int IRQ_ROW_REBUILD = 8;
 
   // Clocks, resets and ports
 
@@ -430,6 +431,17 @@
       fail($sformatf("irq is %0b with IRQ_STATUS %0h and IRQ_ENABLE %0h", seen_irq, status, enable));
   endfunction
 
+  // Edges of irq, numbered as core_cycle counts clk_core's rising edges
+  longint irq_rise_edge = -1;
+  longint irq_fall_edge = -1;
+  logic   irq_before = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (irq === 1'b1 && irq_before !== 1'b1) irq_rise_edge = core_cycle;
+    if (irq === 1'b0 && irq_before === 1'b1) irq_fall_edge = core_cycle;
+    irq_before = irq;
+  end
+
   // AXI4-Lite master. A register reset ends the access with no response.
 
   longint last_write_cycle = 0;
@@ -844,7 +856,7 @@
     longint ready_cycle = -1;
     power_on();
     cfg = make_config(1024, 32, 20000, 512, 16, 64);
-    write_reg(REG_IRQ_ENABLE, 7);
+    write_reg(REG_IRQ_ENABLE, 'hf);
     start_core(cfg);
     for (int i = 0; i < 400 && ready_cycle < 0; i++) begin
       core_edge();
@@ -1146,9 +1158,15 @@
     wait_drained();
     $display("framing: %0d frames out, %0d framing errors so far", model.frames_done, model.frame_errors);
     check_events("framing");
-    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR, "framing");
+
+    // The frame broken in its last row aborts its list after row 0 of the
+    // next frame was begun, so that row is rebuilt in the running state. No
+    // other break of this run comes after that point of its frame.
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR | IRQ_ROW_REBUILD, "framing");
     write_reg(REG_IRQ_STATUS, IRQ_FRAME_ERROR);
-    expect_irq_status(IRQ_FRAME_DONE, "framing, after W1C");
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_ROW_REBUILD, "framing, after W1C");
+    write_reg(REG_IRQ_STATUS, IRQ_ROW_REBUILD);
+    expect_irq_status(IRQ_FRAME_DONE, "framing, after W1C of ROW_REBUILD");
 
         // Beats without TUSER where a frame must start, last because the rest of
     // the run follows from it. They are dropped with no frame to pad, and
@@ -1184,7 +1202,7 @@
       '{REG_CTRL,         0,            'h0000_0001, "CTRL"},
       '{REG_STATUS,       0,            0,           "STATUS"},
       '{REG_IRQ_STATUS,   0,            0,           "IRQ_STATUS"},
-      '{REG_IRQ_ENABLE,   0,            'h0000_0007, "IRQ_ENABLE"},
+      '{REG_IRQ_ENABLE,   0,            'h0000_000f, "IRQ_ENABLE"},
       '{REG_FRAME_SIZE,   'h0300_0400,  'h0ffe_07fe, "FRAME_SIZE"},
       '{REG_THRESHOLD,    0,            'h0000_ffff, "THRESHOLD"},
       '{REG_FIELD_CENTRE, 0,            'h0fff_03ff, "FIELD_CENTRE"},
@@ -2073,6 +2091,414 @@
   endtask
 
   // ------------------------------------------------------------------
+  // rebuild: ROW_REBUILD after a late kernel write and a list abort, kernel
+  // loads around a stop, W1C, and resets and clears swept around the event
+
+  localparam int ROUND_PLAIN = 0;
+  localparam int ROUND_CORE  = 1;
+  localparam int ROUND_REG   = 2;
+  localparam int ROUND_BOTH  = 3;
+  localparam int ROUND_CLEAR = 4;
+
+  localparam int ID_RELEASE_1_3 = 'h5544_c030;
+
+  // Edges are numbered as core_cycle counts them, and clk_reg rises at the odd ones
+  function automatic longint first_reg_edge_from(longint number);
+    return number % 2 == 1 ? number : number + 1;
+  endfunction
+
+  task automatic wait_until_edge(input longint number, input string what);
+    if (core_cycle > number) fail($sformatf("%s: clk_core edge %0d had passed when it was due", what, number));
+    while (core_cycle < number) core_edge();
+  endtask
+
+  task automatic wait_ready(input int limit, input string what);
+    for (int i = 0; i < limit && !seen_s_ready; i++) core_edge();
+    if (!seen_s_ready) fail($sformatf("%s: s_axis_tready still low %0d cycles after ENABLE", what, limit));
+  endtask
+
+  // Taps 0 to 7 of one kernel row, the last write committing them
+  longint commit_edge = -1;
+
+  task automatic write_half_row(input int q, input int u, input int high);
+    for (int t = 0; t < 8; t++) begin
+      if (t == 7) commit_edge = core_cycle;
+      table_write(KERNEL_BASE + 4 * (q * 256 + u * 16 + t), random_triple(0, high));
+    end
+  endtask
+
+  // A commit is answered once its word is in the macro, and the banks
+  // rebuild as the word reaches them, so R2 is at most two clk_reg edges on
+  task automatic wait_past_r2();
+    repeat (2) reg_edge();
+  endtask
+
+  task automatic expect_irq_rise(input longint commit, input longint deadline, input string what);
+    if (irq_rise_edge < 0)
+      fail($sformatf("%s: irq did not rise from clk_core edge %0d to %0d, expected it at R2", what, commit, deadline));
+    else if (irq_rise_edge <= commit || irq_rise_edge > deadline || irq_rise_edge % 2 != 1)
+      fail($sformatf("%s: irq rose at clk_core edge %0d, expected R2 at a clk_reg edge from %0d to %0d", what,
+                     irq_rise_edge, commit + 1, deadline));
+  endtask
+
+  task automatic expect_irq_enable(input int status, input int enable, input string what);
+    write_reg(REG_IRQ_ENABLE, enable);
+    repeat (2) reg_edge();
+    if (seen_irq !== ((status & enable) != 0))
+      fail($sformatf("%s: irq is %0b with IRQ_STATUS %0h and IRQ_ENABLE %0h", what, seen_irq, status, enable));
+  endtask
+
+  // An early TLAST at beat 2 of a frame's row
+  function automatic void break_row(udc_image image, int row, ref udc_beat_t beats [$]);
+    beats.delete();
+    image.append_beats(beats);
+    beats[row * image.width / 2 + 2].last = 1;
+  endfunction
+
+  task automatic run_rebuild();
+    int id;
+    longint answered;
+    longint start_beats;
+    udc_beat_t beats [$];
+
+    power_on();
+    reg_edge();
+    if (core_cycle % 2 != 1) fail("clk_reg does not rise with the odd-numbered clk_core edges");
+    read_reg(REG_ID, id);
+    if (id != (ID_RELEASE_1_3 | expected_lanes))
+      fail($sformatf("ID reads %08h, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+
+    cfg = make_config(32, 32, 20000, 16, 16, 64);
+    load_tile(96, 160);
+    load_kernels('b1111, 31);
+    start_core(cfg);
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    expect_irq_status(IRQ_FRAME_DONE, "first frame");
+
+    // Late kernel write: the frame has ended and the next has not come, so
+    // row 0 of the next frame is begun and has not given its first sample
+    write_half_row(0, 0, 31);
+    wait_past_r2();
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_ROW_REBUILD, "late kernel write, IRQ_ENABLE 0");
+    write_reg(REG_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_irq_status(IRQ_ROW_REBUILD, "late kernel write, FRAME_DONE cleared");
+    expect_irq_enable(IRQ_ROW_REBUILD, IRQ_ROW_REBUILD, "late kernel write");
+    expect_irq_enable(IRQ_ROW_REBUILD, 7, "late kernel write");
+    expect_irq_enable(IRQ_ROW_REBUILD, 'hf, "late kernel write");
+    expect_irq_enable(IRQ_ROW_REBUILD, 0, "late kernel write");
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    write_reg(REG_IRQ_STATUS, 7);
+    expect_irq_status(IRQ_ROW_REBUILD, "late kernel write, W1C of bits 2:0");
+    write_reg(REG_IRQ_STATUS, IRQ_ROW_REBUILD);
+    expect_irq_status(0, "late kernel write, W1C of ROW_REBUILD");
+    if (seen_irq !== 1'b0) fail("irq still high after the W1C of ROW_REBUILD");
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    check_events("frame after a late kernel write");
+
+    // The same with IRQ_ENABLE bit 3 set beforehand: irq rises at R2
+    write_reg(REG_IRQ_STATUS, 'hf);
+    irq_rise_edge = -1;
+    write_half_row(1, 3, 31);
+    answered = core_cycle;
+    wait_past_r2();
+    expect_irq_rise(commit_edge, core_cycle, "late kernel write");
+    expect_irq_status(IRQ_ROW_REBUILD, "late kernel write, bit 3 enabled");
+    $display("rebuild: late kernel write, commit issued at clk_core edge %0d and answered at %0d, irq rose at %0d",
+             commit_edge, answered, irq_rise_edge);
+
+    // A list aborted in row 5, before row 0 of the next frame is begun
+    write_reg(REG_IRQ_ENABLE, 0);
+    write_reg(REG_IRQ_STATUS, 'hf);
+    break_row(scattered_image(32, 32, 6), 5, beats);
+    send_beats(beats);
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR, "list aborted in row 5");
+
+    // A list aborted in the last row, after row 0 of the next frame was begun
+    write_reg(REG_IRQ_STATUS, 'hf);
+    break_row(scattered_image(32, 32, 6), 31, beats);
+    send_beats(beats);
+    wait_drained();
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR | IRQ_ROW_REBUILD, "list aborted in row 31, IRQ_ENABLE 0");
+    write_reg(REG_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_FRAME_ERROR);
+    expect_irq_enable(IRQ_ROW_REBUILD, IRQ_ROW_REBUILD, "list abort");
+    expect_irq_enable(IRQ_ROW_REBUILD, 7, "list abort");
+    expect_irq_enable(IRQ_ROW_REBUILD, 0, "list abort");
+    expect_irq_status(IRQ_ROW_REBUILD, "list aborted in row 31, bits 1:0 cleared");
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    check_events("frame after a list abort");
+
+    // Stop, kernel load and restart. Commits land while the last frame
+    // drains (its last beat held at the sink), while stopped and during the
+    // start-up clear, and none of them sets the bit.
+    write_reg(REG_IRQ_STATUS, 'hf);
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    irq_rise_edge = -1;
+    sink_mode = SINK_FRAME_END;
+    end_hold_depth = 0;
+    end_hold_length = 600;
+    start_beats = output_beats;
+    send_image(scattered_image(32, 32, 6));
+    wait (output_beats > start_beats + 8);
+    write_reg(REG_CTRL, 0);
+    wait (model.expected.size() <= 1);
+    write_half_row(2, 0, 63);
+    if (model.expected.size() == 0) fail("stop: the kernel commit was answered after the frame had drained");
+    wait_drained();
+    sink_mode = SINK_READY;
+    end_hold_depth = -1;
+    end_hold_length = 2;
+    stop_core();
+    load_kernels('b0011, 63);
+    start_core(cfg);
+    write_half_row(3, 0, 63);
+    if (seen_s_ready) fail("restart: the kernel commit was answered after the start-up clear");
+    send_image(scattered_image(32, 32, 6));
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+    expect_irq_status(IRQ_FRAME_DONE, "stop, kernel load and restart");
+    if (irq_rise_edge >= 0) fail($sformatf("stop, kernel load and restart: irq rose at clk_core edge %0d", irq_rise_edge));
+    check_events("stop, kernel load and restart");
+
+    run_rebuild_sweeps();
+
+    read_reg(REG_ID, id);
+    if (id != (ID_RELEASE_1_3 | expected_lanes))
+      fail($sformatf("ID reads %08h after the sweeps, expected %08h", id, ID_RELEASE_1_3 | expected_lanes));
+  endtask
+
+  // One frame after a fresh start, broken by an early TLAST in its last row,
+  // so that its list is aborted after row 0 of the next frame was begun and
+  // the banks rebuild that row in the running state. E0 lies inside the
+  // core, but the specification's table gives every outcome from R2 and
+  // from R1, one clk_reg cycle before it. A plain round finds R2 from the
+  // rise of irq, and the other rounds put a reset or a W1C of bit 3 at R2 +
+  // offset, with R2 as far from the queueing of the frame as in the plain
+  // round of the same phase (the parity of the clk_core edge at which the
+  // frame is queued). The way from the queued beats to E0 is all on
+  // clk_core, so the two phases put E0 on a clk_reg edge and off one.
+  udc_beat_t late_break_beats [$];
+  longint    r2_delay [2] = '{-1, -1};
+  longint    r2_given [2] = '{-1, -1};
+  longint    write_latency = -1;
+  int        sweep_rounds = 0;
+
+  task automatic rebuild_round(input int kind, input int phase, input int offset);
+    string  names [5] = '{"plain", "core reset", "register reset", "both resets", "W1C"};
+    string  what = $sformatf("%s round, phase %0d, offset %0d", names[kind], phase, offset);
+    longint queued;
+    longint r2;
+    longint at;
+    longint reg_low;
+    longint rise_want = -1;
+    longint fall_want = -1;
+    bit     want = 0;
+    int     status;
+    int     resp;
+
+    write_reg(REG_IRQ_STATUS, 'hf);
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    write_reg(REG_CTRL, 1);
+    model.start(cfg);
+    wait_ready(600, what);
+    repeat (32) core_edge();
+    if (core_cycle % 2 != phase) core_edge();
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    queued = core_cycle;
+    send_beats(late_break_beats);
+    r2 = r2_delay[phase] >= 0 ? queued + r2_delay[phase] : -1;
+    at = r2 + offset;
+
+    // Expected outcome by the specification's table
+    case (kind)
+      ROUND_CORE: begin
+        // EC is the third edge at which the reset is low, R1 is R2 - 2
+        want = at + 2 >= r2 - 2;
+        rise_want = want ? r2 : -1;
+      end
+      ROUND_REG, ROUND_BOTH: begin
+        // ER is the third clk_reg edge with the reset low, and the reset
+        // holds to the second edge at which it is high again
+        reg_low = first_reg_edge_from(at);
+        if (reg_low + 4 <= r2 && r2 <= reg_low + 18) begin
+          rise_want = -1;
+        end else if (reg_low + 4 > r2) begin
+          rise_want = r2;
+          fall_want = reg_low + 4;
+        end else begin
+          fail($sformatf("%s: a case the table does not give", what));
+        end
+      end
+      ROUND_CLEAR: begin
+        // at is the clk_reg edge at which the write takes effect
+        want = at <= r2;
+        rise_want = r2;
+        fall_want = want ? -1 : at;
+      end
+      default: begin
+        want = 1;
+        rise_want = r2;
+      end
+    endcase
+
+    case (kind)
+      ROUND_CORE: begin
+        wait_until_edge(at - 1, what);
+        rst_core_n <= 1'b0;
+        repeat (8) core_edge();
+        rst_core_n <= 1'b1;
+      end
+      ROUND_REG, ROUND_BOTH: begin
+        wait_until_edge(at - 1, what);
+        frame_count_base = output_frames;
+        fork
+          begin
+            rst_reg_n <= 1'b0;
+            repeat (8) reg_edge();
+            rst_reg_n <= 1'b1;
+          end
+          begin
+            if (kind == ROUND_BOTH) begin
+              rst_core_n <= 1'b0;
+              repeat (8) core_edge();
+              rst_core_n <= 1'b1;
+            end
+          end
+        join
+      end
+      ROUND_CLEAR: begin
+        wait_until_edge(at - write_latency - 2, what);
+        axil_write(REG_IRQ_STATUS, IRQ_ROW_REBUILD, 'hf, resp);
+        if (resp != RESP_OKAY) fail($sformatf("%s: W1C answered %0d", what, resp));
+      end
+      default: ;
+    endcase
+
+    // Back to a stopped core with the configuration written
+    if (kind == ROUND_CORE || kind == ROUND_BOTH) begin
+      repeat (8) core_edge();
+      flush_streams();
+      model.reset_core();
+    end else begin
+      wait_drained();
+    end
+    if (kind == ROUND_REG || kind == ROUND_BOTH) begin
+      repeat (4) reg_edge();
+      write_config(cfg);
+    end
+    write_reg(REG_CTRL, 0);
+    wait_status(STATUS_ACTIVE, 0, 200, what);
+    model.halt();
+    write_reg(REG_IRQ_ENABLE, IRQ_ROW_REBUILD);
+    read_reg(REG_IRQ_STATUS, status);
+
+    // Calibration: irq rises at R2, a clk_reg edge
+    if (kind == ROUND_PLAIN && r2 < 0) begin
+      if (irq_rise_edge >= 0 && irq_rise_edge % 2 == 1) begin
+        r2_delay[phase] = irq_rise_edge - queued;
+        if (r2_given[phase] >= 0 && r2_delay[phase] != r2_given[phase])
+          fail($sformatf("%s: R2 %0d clk_core edges after the frame was queued, +rebuild_r2_phase%0d gives %0d", what,
+                         r2_delay[phase], phase, r2_given[phase]));
+      end else begin
+        if (irq_rise_edge < 0) fail($sformatf("%s: irq did not rise, so R2 is not found", what));
+        else fail($sformatf("%s: irq rose at clk_core edge %0d, not at a clk_reg edge, so R2 is not found", what,
+                            irq_rise_edge));
+        r2_delay[phase] = r2_given[phase];
+      end
+      r2 = r2_delay[phase] >= 0 ? queued + r2_delay[phase] : -1;
+      rise_want = r2;
+    end
+    if (kind == ROUND_PLAIN) begin
+      $display("rebuild: %s: frame queued at clk_core edge %0d, R2 %0d edges later at %0d", what, queued, r2 - queued,
+               r2);
+      if (status != (IRQ_FRAME_DONE | IRQ_FRAME_ERROR | IRQ_ROW_REBUILD))
+        fail($sformatf("%s: IRQ_STATUS %0h, expected %0h", what, status,
+                       IRQ_FRAME_DONE | IRQ_FRAME_ERROR | IRQ_ROW_REBUILD));
+    end
+
+    // Bits 2:0 are not compared, since the resets cut the frame's own
+    // events at cycles that the specification does not give
+    if (status[3] != want)
+      fail($sformatf("%s: IRQ_STATUS bit 3 is %0b, expected %0b (R2 %0d, at %0d)", what, status[3], want, r2, at));
+    if (seen_irq !== status[3]) fail($sformatf("%s: irq is %0b with IRQ_STATUS bit 3 %0b", what, seen_irq, status[3]));
+    if (irq_rise_edge != rise_want || irq_fall_edge != fall_want)
+      fail($sformatf("%s: irq rose at %0d and fell at %0d, expected %0d and %0d (R2 %0d)", what, irq_rise_edge,
+                     irq_fall_edge, rise_want, fall_want, r2));
+    if (kind != ROUND_PLAIN) begin
+      if (offset < 0) $display("rebuild: %s: at R2 - %0d, bit 3 %0b", what, -offset, status[3]);
+      else $display("rebuild: %s: at R2 + %0d, bit 3 %0b", what, offset, status[3]);
+      sweep_rounds++;
+    end
+  endtask
+
+  task automatic run_rebuild_sweeps();
+    int kinds [3] = '{ROUND_CORE, ROUND_REG, ROUND_BOTH};
+    int resp;
+    int given;
+    longint issue;
+    udc_image image = scattered_image(32, 32, 6);
+
+    // R2 as clk_core edges after the queueing, for a block whose irq does
+    // not show it, so that the sweeps still run and every check is seen
+    if ($value$plusargs("rebuild_r2_phase0=%d", given)) r2_given[0] = given;
+    if ($value$plusargs("rebuild_r2_phase1=%d", given)) r2_given[1] = given;
+
+    write_reg(REG_IRQ_STATUS, 'hf);
+    stop_core();
+    break_row(image, 31, late_break_beats);
+
+    // R2 found in each phase, then found again where the first round put it
+    for (int repeat_round = 0; repeat_round < 2; repeat_round++)
+      for (int phase = 0; phase < 2; phase++) rebuild_round(ROUND_PLAIN, phase, 0);
+    if (r2_delay[0] >= 0 && r2_delay[1] >= 0 && r2_delay[0] - r2_delay[1] != 1 && r2_delay[1] - r2_delay[0] != 1)
+      fail($sformatf("R2 %0d and %0d clk_core edges after the frame was queued in the two phases, not one apart",
+                     r2_delay[0], r2_delay[1]));
+
+    // Write latency, from the first clk_reg edge that samples a W1C to the
+    // edge at which it takes effect, from the fall of irq
+    write_reg(REG_IRQ_STATUS, 'hf);
+    write_reg(REG_CTRL, 1);
+    model.start(cfg);
+    send_image(image);
+    wait_drained();
+    write_reg(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
+    repeat (2) reg_edge();
+    if (seen_irq !== 1'b1) fail("W1C latency: irq low with FRAME_DONE set and enabled");
+    issue = core_cycle + 2;
+    irq_fall_edge = -1;
+    axil_write(REG_IRQ_STATUS, IRQ_FRAME_DONE, 'hf, resp);
+    repeat (4) reg_edge();
+    write_latency = irq_fall_edge - issue;
+    $display("rebuild: a W1C takes effect %0d clk_core edges after the first clk_reg edge that samples it", write_latency);
+    if (irq_fall_edge < 0 || write_latency < 0 || write_latency % 2 != 0)
+      fail($sformatf("W1C latency: irq fell at clk_core edge %0d for a write sampled from %0d", irq_fall_edge, issue));
+    stop_core();
+
+    if (r2_delay[0] < 0 || r2_delay[1] < 0 || write_latency < 0) return;
+
+    // Resets started at every clk_core edge from eight before R2 to three after
+    foreach (kinds[k])
+      for (int phase = 0; phase < 2; phase++)
+        for (int offset = -8; offset <= 3; offset++) rebuild_round(kinds[k], phase, offset);
+
+    // W1C taking effect at every clk_reg edge from eight clk_core edges before R2 to four after
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = -8; offset <= 4; offset += 2) rebuild_round(ROUND_CLEAR, phase, offset);
+    $display("rebuild: %0d sweep rounds", sweep_rounds);
+
+    // A clean frame after the sweeps
+    start_core(cfg);
+    send_image(scattered_image(32, 32, 6));
+    send_image(scattered_image(32, 32, 6));
+    wait_drained();
+  endtask
+
+  // ------------------------------------------------------------------
 
   initial begin
     int seed;
@@ -2093,6 +2519,7 @@
       "tables":       begin watchdog_limit = 300_000;   run_tables();       end
       "highlights":   begin watchdog_limit = 600_000;   run_highlights();   end
       "resets":       begin watchdog_limit = 400_000;   run_resets();       end
+      "rebuild":      begin watchdog_limit = 600_000;   run_rebuild();      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
