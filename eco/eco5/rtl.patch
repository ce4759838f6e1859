--- a/rtl/udc_axis_in.sv
+++ b/rtl/udc_axis_in.sv
@@ -69,9 +69,11 @@
     // They load on the registered ready alone and carry TVALID as data, so
     // no input port reaches further than these flops.
     logic        ready;
+    logic        ready_free;
     logic        port_fresh;
     logic        port_valid;
     logic        port_user;
+    logic        port_free;
     logic        port_last;
     logic [95:0] port_data;
 
@@ -83,10 +85,13 @@
         end
     end
 
-    // The payload loads only with a beat, so its flops stay still while idle
+    // The payload loads only with a beat, so its flops stay still while idle.
+    // port_free marks a beat let in before the fall of ENABLE reached the
+    // core, rather than one that the frame in progress owed.
     always_ff @(posedge clk) begin
         if (ready && s_axis_tvalid) begin
             port_user <= s_axis_tuser;
+            port_free <= ready_free;
             port_last <= s_axis_tlast;
             port_data <= s_axis_tdata;
         end
@@ -108,6 +113,7 @@
     // ready falls.
     logic [95:0] buffer_data [3];
     logic [2:0]  buffer_user;
+    logic [2:0]  buffer_stray;
     logic [2:0]  buffer_last;
     logic [1:0]  buffer_count;
     logic        push;
@@ -116,6 +122,8 @@
     logic [1:0]  count_next;
     logic        head_valid;
     logic        head_user;
+    logic        head_stray;
+    logic        port_stray;
     logic        head_last;
 
     assign push = port_fresh & port_valid;
@@ -123,6 +131,11 @@
     assign count_next = count_after_pop + {1'b0, push};
     assign head_valid = buffer_count != 2'd0;
     assign head_user = buffer_user[0];
+    assign head_stray = buffer_stray[0];
+
+    // A TUSER beat that the frame in progress owed after the fall starts no
+    // frame: it breaks the frame in progress and is dropped
+    assign port_stray = port_user & ~port_free;
     assign head_last = buffer_last[0];
 
     always_ff @(posedge stage_clk) begin
@@ -148,10 +161,12 @@
             if (take_port) begin
                 buffer_data[entry] <= port_data;
                 buffer_user[entry] <= port_user;
+                buffer_stray[entry] <= port_stray;
                 buffer_last[entry] <= port_last;
             end else if (shift) begin
                 buffer_data[entry] <= buffer_data[(entry + 1) % 3];
                 buffer_user[entry] <= buffer_user[(entry + 1) % 3];
+                buffer_stray[entry] <= buffer_stray[(entry + 1) % 3];
                 buffer_last[entry] <= buffer_last[(entry + 1) % 3];
             end
         end
@@ -200,7 +215,7 @@
     assign at_row_start = beat == 9'd0;
     assign at_row_end = beat == last_beat;
     assign in_row_last = in_row == last_row;
-    assign start_allowed = head_valid & head_user & run & ~in_frame & ~((row_kind == KindDrain) & drain_alone);
+    assign start_allowed = head_valid & head_user & ~head_stray & run & ~in_frame & ~((row_kind == KindDrain) & drain_alone);
     assign frame_start = at_row_start & (row_kind != KindInput) & start_allowed;
 
     always_comb begin
@@ -221,7 +236,7 @@
     assign beat_error = early_user | early_last | missing_last;
 
     // A stray beat is dropped whether or not the pipeline moves
-    assign drop_beat = ~in_frame & head_valid & ~head_user & run;
+    assign drop_beat = ~in_frame & head_valid & (~head_user | head_stray) & run;
     assign pop = (advance & take_beat) | drop_beat;
     assign issue = column_ready | pending;
 
@@ -302,7 +317,7 @@
                 if (beat_error) begin
                     padding <= 1'b1;
                 end
-                if (early_last || missing_last) begin
+                if (early_last || missing_last || (early_user && head_stray)) begin
                     hunting <= 1'b1;
                 end
                 if (at_row_end) begin
@@ -351,8 +366,9 @@
     end
 
     // Framing error event
-    // After an early or missing TLAST the stray beats up to the next TUSER
-    // belong to that error. Any other stray beat is an error of its own.
+    // After an early or missing TLAST, or a TUSER beat that starts no frame,
+    // the stray beats up to the next TUSER belong to that error. Any other
+    // stray beat is an error of its own.
     always_ff @(posedge stage_clk) begin
         if (!rst_n) begin
             frame_error <= 1'b0;
@@ -364,6 +380,9 @@
     // Frame in progress at the port
     // A frame is in progress from the transfer of its TUSER beat until its
     // last beat has transferred, an early TUSER starting the count again.
+    // After the fall of ENABLE has reached the core, a TUSER beat among the
+    // beats owed ends the count instead and starts none, so the port owes at
+    // most one frame's beats from the fall on, whatever the source sends.
     // The count follows the port register, one cycle behind the port.
     logic        port_frame;
     logic [8:0]  port_beat;
@@ -377,10 +396,12 @@
         port_frame_next = port_frame;
         port_beat_next = port_beat;
         port_row_next = port_row;
-        if (push && port_user) begin
+        if (push && port_user && port_free) begin
             port_frame_next = 1'b1;
             port_beat_next = 9'd1;
             port_row_next = 12'd0;
+        end else if (push && port_user) begin
+            port_frame_next = 1'b0;
         end else if (push && port_frame) begin
             if (port_beat == last_beat) begin
                 port_beat_next = 9'd0;
@@ -422,8 +443,10 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             ready <= 1'b0;
+            ready_free <= 1'b0;
         end else begin
             ready <= run & (~stop_req | frame_owed) & (committed <= 3'd2);
+            ready_free <= run & ~stop_req & (committed <= 3'd2);
         end
     end
 
--- a/rtl/udc_core_ctrl.sv
+++ b/rtl/udc_core_ctrl.sv
@@ -1,7 +1,8 @@
 // Core control on clk_core. A start takes the configuration from the register
 // side, pulses core_init and lets frames in once the correction side reports
 // the clear done. A fall of ENABLE holds off new frames, and the core stops
-// when the pixel path is idle, to start again at once if ENABLE is back.
+// when the pixel path is idle, to start again at once if ENABLE is back. A
+// fall during the clear stops the core as the clear ends, before any frame.
 // The module also holds the core-side flops of every crossing with the
 // register slave and passes committed table words to the units.
 module udc_core_ctrl (
@@ -130,6 +131,18 @@
     logic       drain_done;
     assign drain_done = &drain_wait;
 
+    // A fall of ENABLE during the clear, kept to the clear's end even when
+    // ENABLE is 1 again by then
+    logic clear_fall;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || state != CLEARING) begin
+            clear_fall <= 1'b0;
+        end else if (!enable_q) begin
+            clear_fall <= 1'b1;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             state <= STOPPED;
@@ -149,7 +162,10 @@
                     end
                 end
                 CLEARING: begin
-                    if (init_done) begin
+                    if (init_done && (clear_fall || !enable_q)) begin
+                        state <= STOPPED;
+                        core_active <= 1'b0;
+                    end else if (init_done) begin
                         state <= RUNNING;
                         run <= 1'b1;
                     end
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -77,8 +77,9 @@
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 for 1.3, 4 from 1.4 on
-    localparam logic [3:0] REVISION = 4'd4;
+    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 for 1.3, 4 for 1.4,
+    // 5 from 1.5 on
+    localparam logic [3:0] REVISION = 4'd5;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
