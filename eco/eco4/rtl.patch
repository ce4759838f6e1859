diff -ruN a/rtl/dibber_udc.sv b/rtl/dibber_udc.sv
--- a/rtl/dibber_udc.sv
+++ b/rtl/dibber_udc.sv
@@ -95,6 +95,7 @@
     ) u_regs (
         .clk            (clk_reg),
         .rst_n          (reg_rst_n),
+        .port_rst_n     (rst_reg_n),
         .s_axil_awaddr  (s_axil_awaddr),
         .s_axil_awvalid (s_axil_awvalid),
         .s_axil_awready (s_axil_awready),
diff -ruN a/rtl/udc_axis_in.sv b/rtl/udc_axis_in.sv
--- a/rtl/udc_axis_in.sv
+++ b/rtl/udc_axis_in.sv
@@ -3,8 +3,9 @@
 // current row (an input beat, a zero pad or a drain column), carries the
 // output beat one column behind it, or only closes the previous output row.
 // The framing checks run on the buffer head and decide padding and drops.
-// The port registers and the ready run on the free clock, the rest on the
-// path's stage clock, which stops while the path holds nothing.
+// The port registers, the ready and the count of the frame in progress at the
+// port run on the free clock, the rest on the path's stage clock, which stops
+// while the path holds nothing.
 module udc_axis_in (
     input  logic        clk,
     input  logic        stage_clk,
@@ -39,6 +40,7 @@
     output logic        slot_last_beat,
 
     output logic        frame_error,
+    output logic        port_idle,
     output logic        input_idle,
     output logic        input_waiting
 );
@@ -177,6 +179,7 @@
     logic        in_frame;
     logic        padding;
     logic        hunting;
+    logic        drain_alone;
 
     // Slot decision
     logic at_row_start;
@@ -197,7 +200,7 @@
     assign at_row_start = beat == 9'd0;
     assign at_row_end = beat == last_beat;
     assign in_row_last = in_row == last_row;
-    assign start_allowed = head_valid & head_user & run & ~stop_req & ~in_frame;
+    assign start_allowed = head_valid & head_user & run & ~in_frame & ~((row_kind == KindDrain) & drain_alone);
     assign frame_start = at_row_start & (row_kind != KindInput) & start_allowed;
 
     always_comb begin
@@ -329,6 +332,24 @@
         end
     end
 
+    // Drain alone after an error in the last row
+    // The abort of a frame's list travels with the faulty beat and lands a
+    // few slots after the beat's column has passed the window stage. Taken in
+    // step with the drain row, the next frame's row 0 would take its first
+    // correction sample in that gap, before the abort could rebuild it, so
+    // the drain row then runs on its own and row 0 follows a row later.
+    always_ff @(posedge stage_clk) begin
+        if (!rst_n || core_init) begin
+            drain_alone <= 1'b0;
+        end else if (advance && column_ready) begin
+            if (beat_error && in_row_last && row_kind == KindInput) begin
+                drain_alone <= 1'b1;
+            end else if (frame_start) begin
+                drain_alone <= 1'b0;
+            end
+        end
+    end
+
     // Framing error event
     // After an early or missing TLAST the stray beats up to the next TUSER
     // belong to that error. Any other stray beat is an error of its own.
@@ -340,21 +361,74 @@
         end
     end
 
+    // Frame in progress at the port
+    // A frame is in progress from the transfer of its TUSER beat until its
+    // last beat has transferred, an early TUSER starting the count again.
+    // The count follows the port register, one cycle behind the port.
+    logic        port_frame;
+    logic [8:0]  port_beat;
+    logic [11:0] port_row;
+    logic        port_frame_next;
+    logic [8:0]  port_beat_next;
+    logic [11:0] port_row_next;
+    logic        port_last_due;
+
+    always_comb begin
+        port_frame_next = port_frame;
+        port_beat_next = port_beat;
+        port_row_next = port_row;
+        if (push && port_user) begin
+            port_frame_next = 1'b1;
+            port_beat_next = 9'd1;
+            port_row_next = 12'd0;
+        end else if (push && port_frame) begin
+            if (port_beat == last_beat) begin
+                port_beat_next = 9'd0;
+                port_row_next = port_row + 12'd1;
+                port_frame_next = port_row != last_row;
+            end else begin
+                port_beat_next = port_beat + 9'd1;
+            end
+        end
+    end
+
+    assign port_last_due = (port_row_next == last_row) & (port_beat_next == last_beat);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || core_init) begin
+            port_frame <= 1'b0;
+        end else if (push) begin
+            port_frame <= port_frame_next;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (push) begin
+            port_beat <= port_beat_next;
+            port_row <= port_row_next;
+        end
+    end
+
     // Ready
     // Counted as if a beat arrived in every ready cycle, so the buffer can
-    // never overflow and TVALID stays out of this path.
+    // never overflow and TVALID stays out of this path. Once stop_req is up,
+    // only the beats that the frame in progress still owes are let in.
     logic [2:0] committed;
+    logic       frame_owed;
 
     assign committed = {1'b0, count_next} + {2'b0, ready};
+    assign frame_owed = port_frame_next & ~(ready & port_last_due);
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             ready <= 1'b0;
         end else begin
-            ready <= run & (in_frame | ~stop_req) & (committed <= 3'd2);
+            ready <= run & (~stop_req | frame_owed) & (committed <= 3'd2);
         end
     end
 
+    assign port_idle = ~port_frame & ~push & ~head_valid;
+
     assign input_idle = ~in_frame & (row_kind == KindIdle) & at_row_start & ~pending;
 
     // A beat at the port, in the port register or in the buffer
diff -ruN a/rtl/udc_core_ctrl.sv b/rtl/udc_core_ctrl.sv
--- a/rtl/udc_core_ctrl.sv
+++ b/rtl/udc_core_ctrl.sv
@@ -124,8 +124,8 @@
     end
 
     // Start, clear, run and stop
-    // The pixel path may take a frame's first beat in the cycles just after
-    // stop_req rises, so pixel_idle is trusted only after a short wait.
+    // A beat that transfers as stop_req rises shows in pixel_idle only two
+    // cycles later, so pixel_idle is trusted only after a short wait.
     logic [1:0] drain_wait;
     logic       drain_done;
     assign drain_done = &drain_wait;
diff -ruN a/rtl/udc_pixel_path.sv b/rtl/udc_pixel_path.sv
--- a/rtl/udc_pixel_path.sv
+++ b/rtl/udc_pixel_path.sv
@@ -111,6 +111,7 @@
     logic        slot_last_row;
     logic        slot_first_beat;
     logic        slot_last_beat;
+    logic        port_idle;
     logic        input_idle;
 
     udc_axis_in u_axis_in (
@@ -142,6 +143,7 @@
         .slot_first_beat (slot_first_beat),
         .slot_last_beat  (slot_last_beat),
         .frame_error     (ev_frame_error),
+        .port_idle       (port_idle),
         .input_idle      (input_idle),
         .input_waiting   (input_waiting)
     );
@@ -362,7 +364,7 @@
         if (!rst_n) begin
             pixel_idle <= 1'b1;
         end else begin
-            pixel_idle <= stages_idle & ~output_busy;
+            pixel_idle <= stages_idle & ~output_busy & port_idle;
         end
     end
 
diff -ruN a/rtl/udc_regs.sv b/rtl/udc_regs.sv
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         port_rst_n,
 
     // Register port, address bits 1:0 ignored
     // verilator lint_off UNUSEDSIGNAL
@@ -76,8 +77,8 @@
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 from 1.3 on
-    localparam logic [3:0] REVISION = 4'd3;
+    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 for 1.3, 4 from 1.4 on
+    localparam logic [3:0] REVISION = 4'd4;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -512,12 +513,14 @@
     end
 
     // Port outputs
+    // The raw reset takes BVALID and RVALID low at once, since the flops see
+    // the reset only after the synchronizer.
     assign s_axil_awready = awready_q;
     assign s_axil_wready = wready_q;
-    assign s_axil_bvalid = bvalid_q;
+    assign s_axil_bvalid = bvalid_q & port_rst_n;
     assign s_axil_bresp = bresp_q;
     assign s_axil_arready = arready_q;
-    assign s_axil_rvalid = rvalid_q;
+    assign s_axil_rvalid = rvalid_q & port_rst_n;
     assign s_axil_rresp = rresp_q;
     assign s_axil_rdata = rdata_q;
     assign irq = irq_q;
