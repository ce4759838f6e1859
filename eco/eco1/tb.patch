diff -ruN a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -17,6 +17,7 @@
   localparam int REG_HL_COUNT     = 'h024;
   localparam int REG_FRAME_COUNT  = 'h028;
   localparam int REG_ID           = 'h02c;
+  localparam int REG_HL_DROPPED   = 'h030;
 
   localparam int STATUS_ACTIVE       = 1;
   localparam int STATUS_CORE_RESET   = 2;
@@ -26,7 +27,8 @@
   localparam int IRQ_FRAME_ERROR = 2;
   localparam int IRQ_HL_OVERFLOW = 4;
 
-  localparam int ID_BASE = 'h5544_c000;
+  // REVISION in bits 7:4 is 1 from release 1.1
+  localparam int ID_BASE = 'h5544_c010;
 
   // Clocks, resets and ports
 
@@ -736,12 +738,20 @@
     if (check_count) begin
       read_reg(REG_HL_COUNT, data);
       if (data != model.hl_count) fail($sformatf("%s: HL_COUNT %0d, expected %0d", what, data, model.hl_count));
+      read_reg(REG_HL_DROPPED, data);
+      if (data != model.hl_dropped)
+        fail($sformatf("%s: HL_DROPPED %0d, expected %0d", what, data, model.hl_dropped));
     end
     read_reg(REG_IRQ_STATUS, status);
     read_reg(REG_IRQ_ENABLE, enable);
     check_irq_level(status, enable);
   endtask
 
+  task automatic expect_counts(input int count, input int dropped, input string what);
+    expect_reg(REG_HL_COUNT, count, what);
+    expect_reg(REG_HL_DROPPED, dropped, what);
+  endtask
+
   task automatic expect_irq_status(input int value, input string what);
     int status;
     int enable;
@@ -854,6 +864,7 @@
     expect_reg(REG_IRQ_STATUS, 0, "idle");
     expect_reg(REG_FRAME_COUNT, 0, "idle");
     expect_reg(REG_HL_COUNT, 0, "idle");
+    expect_reg(REG_HL_DROPPED, 0, "idle");
     expect_reg(REG_FRAME_SIZE, 32 << 16 | 1024, "idle");
     expect_reg(REG_ID, ID_BASE | expected_lanes, "idle");
   endtask
@@ -1183,7 +1194,8 @@
       '{REG_BLEND,        0,            'h0000_00ff, "BLEND"},
       '{REG_HL_COUNT,     0,            0,           "HL_COUNT"},
       '{REG_FRAME_COUNT,  0,            0,           "FRAME_COUNT"},
-      '{REG_ID,           ID_BASE | expected_lanes, 0, "ID"}
+      '{REG_ID,           ID_BASE | expected_lanes, 0, "ID"},
+      '{REG_HL_DROPPED,   0,            0,           "HL_DROPPED"}
     };
   endfunction
 
@@ -1305,7 +1317,7 @@
     for (int k = 0; k < 8; k++) begin
       int address;
       case (k)
-        0: address = 'h030;
+        0: address = 'h034;
         1: address = 'hffc;
         2: address = 'h3000;
         3: address = 'h3ffc;
@@ -1493,6 +1505,7 @@
     end
     check_events("tables, late kernel writes");
     run_late_commit_sweep();
+    run_late_kernel_frame();
 
     // ENABLE cleared and set again mid-frame: the new values apply at the frame's end
     beats.delete();
@@ -1558,6 +1571,51 @@
     check_events("tables, kernel commits in the last eight beats");
   endtask
 
+  // A kernel commit that lands once the first beat of a back-to-back frame's
+  // output row 0 has taken its sample. Kernel row 1 of quadrant 3 scatters
+  // the highlight at (56, 15) into correction row 0 of the next frame and the
+  // one at (44, 30) into row 8. Row 0 must keep the old taps, with no rebuild,
+  // while row 8 and row 0 of the frame after take the new ones.
+  task automatic run_late_kernel_frame();
+    udc_image image = quiet_image(cfg.width, cfg.height);
+    udc_beat_t beats [$];
+    int address = KERNEL_BASE + 4 * (3 * 256 + 1 * 16);
+    int committed = random_triple(0, 63);
+    int row_beats = cfg.width / 2;
+    int frame_beats = row_beats * cfg.height;
+    longint start_beats;
+    longint beats_at_answer;
+    int resp;
+
+    if (cfg.width != 64 || cfg.height != 32 || cfg.centre_x > 44 || cfg.centre_y > 15)
+      fail("the late kernel frame needs 64 x 32 pixels with both highlights in quadrant 3");
+    image.set_bright(56, 15, 40000);
+    image.set_bright(44, 30, 40000);
+    image.set_bright(10, 5, 40000);
+    for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(0, 63));
+
+    // Three frames back to back; the model builds the second's row 0 on the old taps
+    image.append_beats(beats);
+    image.append_beats(beats);
+    image.append_beats(beats);
+    for (int i = 0; i < frame_beats; i++) model.push(beats[i]);
+    model.hold_row_zero();
+    void'(model.table_write(address + 4 * 7, committed, 'hf, 0));
+    for (int i = frame_beats; i < beats.size(); i++) model.push(beats[i]);
+
+    start_beats = output_beats;
+    foreach (beats[i]) source_queue.push_back(beats[i]);
+    wait (output_beats > start_beats + frame_beats);
+    axil_write(address + 4 * 7, committed, 'hf, resp);
+    beats_at_answer = output_beats - start_beats - frame_beats;
+    if (resp != RESP_OKAY) fail($sformatf("kernel commit after row 0's first sample answered %0d", resp));
+    $display("tables: kernel commit answered after %0d beats of the frame's output", beats_at_answer);
+    if (beats_at_answer >= 14 * row_beats)
+      fail("the kernel commit was answered after output row 14 began, when row 8 may be built");
+    wait_drained();
+    check_events("tables, kernel commit after output row 0's first sample");
+  endtask
+
   // ENABLE cleared and set again in frames whose highlights make the next
   // frame's row 0 slow to build, so that its first groups are fetched around
   // the frame's end. The sink holds each frame's last beat a cycle longer
@@ -1685,6 +1743,173 @@
       wait_drained();
       check_events($sformatf("H = %0d", cfg.height));
     end
+
+    run_drop_counts();
+  endtask
+
+  // Two reads back to back, each with the register cycle that took its address
+  task automatic read_back_to_back(input int first, input int second, output int data [2],
+                                   output longint taken [2]);
+    int addresses = 0;
+    int answered = 0;
+    data = '{0, 0};
+    taken = '{0, 0};
+    s_axil_araddr <= 14'(first);
+    s_axil_arvalid <= 1'b1;
+    s_axil_rready <= 1'b1;
+    for (int cycle = 0; cycle < 64 && answered < 2; cycle++) begin
+      reg_edge();
+      if (s_axil_arvalid && seen_arready) begin
+        taken[addresses] = reg_cycle;
+        addresses++;
+        if (addresses == 1) s_axil_araddr <= 14'(second);
+        else s_axil_arvalid <= 1'b0;
+      end
+      if (seen_rvalid && s_axil_rready) begin
+        if (seen_rresp != RESP_OKAY) fail($sformatf("read of %03h answered %0d", answered == 0 ? first : second,
+                                                    seen_rresp));
+        data[answered] = seen_rdata;
+        answered++;
+      end
+    end
+    s_axil_arvalid <= 1'b0;
+    s_axil_rready <= 1'b0;
+    if (answered < 2) fail($sformatf("reads back to back: %0d addresses taken, %0d answered", addresses, answered));
+  endtask
+
+  // 300 highlights, the next frame without a drop, writes to HL_DROPPED, a
+  // broken frame, a stop and a start, and a frame that saturates the count
+  task automatic run_drop_counts();
+    udc_image crowded;
+    udc_image saturating;
+    udc_beat_t beats [$];
+    int first;
+
+    stop_core();
+    cfg = make_config(64, 32, 20000, 0, 0, 64);
+    start_core(cfg);
+    write_reg(REG_IRQ_STATUS, 7);
+
+    // Every other pixel of every other row, 256 kept and 44 dropped
+    crowded = grid_image(64, 32, 2, 0, 300);
+    first = model.finished.size();
+    send_image(crowded);
+    wait_drained();
+    if (model.finished[first].found != 300)
+      fail($sformatf("the crowded frame holds %0d highlights, not 300", model.finished[first].found));
+    expect_counts(256, 44, "300 highlights");
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_HL_OVERFLOW, "300 highlights");
+    check_events("300 highlights");
+
+    write_reg(REG_HL_DROPPED, 'hffff_ffff);
+    write_reg(REG_HL_DROPPED, 0);
+    expect_counts(256, 44, "after writes to HL_DROPPED");
+
+    first = model.finished.size();
+    send_image(scattered_image(64, 32, 12));
+    wait_drained();
+    if (model.finished[first].found > 256) fail("the frame after the crowded one overflows");
+    expect_counts(model.finished[first].found, 0, "the frame after 300 highlights");
+
+    run_count_change_sweep(crowded);
+
+    // Early TLAST in row 28, after all the drops: the emptied list closes
+    send_image(crowded);
+    wait_drained();
+    expect_counts(256, 44, "300 highlights before a broken frame");
+    crowded.append_beats(beats);
+    beats[28 * cfg.width / 2 + 5].last = 1;
+    send_beats(beats);
+    wait_drained();
+    expect_counts(0, 0, "a broken frame after 44 drops");
+    check_events("broken frame");
+
+    // A stop keeps the counts, the start empties them
+    send_image(crowded);
+    wait_drained();
+    stop_core();
+    expect_counts(256, 44, "after a stop");
+    cfg = make_config(1024, 260, 20000, 0, 0, 64);
+    start_core(cfg);
+    wait_status(STATUS_ACTIVE, STATUS_ACTIVE, 20, "start at 1,024 x 260");
+    expect_counts(0, 0, "after a start");
+
+    // The smallest frame whose drops reach 0xFFFF: 129 rows of 511
+    // highlights, one in each 2x2 group
+    saturating = grid_image(1024, 260, 2, 0, 1 << 20);
+    first = model.finished.size();
+    send_image(saturating);
+    wait_drained(300_000);
+    if (model.finished[first].found != 65_919)
+      fail($sformatf("the saturating frame holds %0d highlights, not 65,919", model.finished[first].found));
+    expect_counts(256, 'hffff, "65,919 highlights");
+    check_events("65,919 highlights");
+  endtask
+
+  // HL_COUNT and HL_DROPPED read back to back around the cycle in which they
+  // change, a register cycle later each time and in both orders, with frames
+  // alternating between 256 and 44 and 19 and 0. One cycle must part every old
+  // read of both registers from every new one, so they change together.
+  task automatic run_count_change_sweep(input udc_image crowded);
+    udc_image light = grid_image(64, 32, 6, 1, 19);
+    udc_image frame;
+    int steps = 12;
+    int lead = 6;
+    int values [2][2];
+    longint last_old [2];
+    longint first_new [2];
+    int data [2];
+    longint taken [2];
+    int addresses [2];
+    bit is_new [2];
+    longint reference;
+    string change [2];
+
+    change = '{"to 19 and 0", "to 256 and 44"};
+    values[0] = '{19, 0};
+    values[1] = '{256, 44};
+    last_old = '{-1000, -1000};
+    first_new = '{1000, 1000};
+    send_image(light);
+    wait_drained();
+    for (int i = 0; i < 4 * steps; i++) begin
+      int to_crowded = i % 2 == 0;
+      int offset = i / 4;
+      bit count_first = (i / 2) % 2 == 0;
+      frame = to_crowded ? crowded : light;
+      addresses = count_first ? '{REG_HL_COUNT, REG_HL_DROPPED} : '{REG_HL_DROPPED, REG_HL_COUNT};
+      reg_edge();
+      send_image(frame);
+      wait (model.expected.size() <= lead);
+      reference = reg_cycle;
+      repeat (offset) reg_edge();
+      read_back_to_back(addresses[0], addresses[1], data, taken);
+      wait_drained();
+      for (int j = 0; j < 2; j++) begin
+        int index = addresses[j] == REG_HL_COUNT ? 0 : 1;
+        int old_value = values[1 - to_crowded][index];
+        int new_value = values[to_crowded][index];
+        longint at = taken[j] - reference;
+        is_new[j] = data[j] == new_value;
+        if (is_new[j]) begin
+          if (at < first_new[to_crowded]) first_new[to_crowded] = at;
+        end else if (data[j] == old_value) begin
+          if (at > last_old[to_crowded]) last_old[to_crowded] = at;
+        end else begin
+          fail($sformatf("register %03h reads %0h, neither old %0h nor new %0h", addresses[j], data[j], old_value,
+                         new_value));
+        end
+      end
+      if (is_new[0] && !is_new[1])
+        fail($sformatf("register %03h read the new list and then %03h the old one", addresses[0], addresses[1]));
+    end
+    for (int d = 0; d < 2; d++) begin
+      $display("highlights: counts change %s between register cycles %0d and %0d of the sweep", change[d],
+               last_old[d], first_new[d]);
+      if (first_new[d] != last_old[d] + 1)
+        fail($sformatf("the reads of the change %s are not parted at one cycle (last old %0d, first new %0d)",
+                       change[d], last_old[d], first_new[d]));
+    end
   endtask
 
   // ------------------------------------------------------------------
@@ -1771,6 +1996,24 @@
     wait_drained();
     check_events("both resets");
 
+    // Counts held through each reset alone
+    send_image(grid_image(96, 32, 2, 0, 300));
+    wait_drained();
+    check_events("300 highlights before the resets");
+    expect_counts(256, 44, "300 highlights before the resets");
+    frame_count_base = output_frames;
+    reset_reg();
+    repeat (4) reg_edge();
+    expect_counts(256, 44, "register reset alone");
+    expect_reg(REG_CTRL, 0, "CTRL after a register reset");
+    core_edge();
+    rst_core_n <= 1'b0;
+    repeat (8) core_edge();
+    rst_core_n <= 1'b1;
+    model.reset_core();
+    expect_counts(0, 0, "core reset alone");
+    start_core(cfg);
+
     run_table_reset_sweep();
   endtask
 
@@ -1850,7 +2093,7 @@
       "framing":      begin watchdog_limit = 300_000;   run_framing();      end
       "registers":    begin watchdog_limit = 300_000;   run_registers();    end
       "tables":       begin watchdog_limit = 300_000;   run_tables();       end
-      "highlights":   begin watchdog_limit = 400_000;   run_highlights();   end
+      "highlights":   begin watchdog_limit = 600_000;   run_highlights();   end
       "resets":       begin watchdog_limit = 400_000;   run_resets();       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
