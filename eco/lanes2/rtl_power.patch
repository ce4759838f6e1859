Correction side: the highlight store, kernel engine and banks each get a gate enable of their own, a flop set a cycle ahead of the unit's work from registered valids and requests (the banks' gate also from the window stage's valid), in place of the shared level held eight cycles after the pixel path's last work, so that at half rate the store and banks stop on empty beats and the engine runs only for its jobs, table writes and bank requests.

diff --git a/rtl/dibber_udc.sv b/rtl/dibber_udc.sv
index 5f12357..934812a 100644
--- a/rtl/dibber_udc.sv
+++ b/rtl/dibber_udc.sv
@@ -147,7 +147,6 @@ module dibber_udc #(
     logic [7:0]   cfg_blend_weight;
     logic         core_init;
     logic         unit_wake;
-    logic         pixel_wake;
     logic         init_done;
     logic         run;
     logic         stop_req;
@@ -233,6 +232,13 @@ module dibber_udc #(
     logic         corr_valid;
     logic [59:0]  corr_sample;
     logic         corr_take;
+    logic         take_due;
+    logic         event_due;
+
+    // The correction side's clocks follow the stage valids, not the stage clock's level
+    // verilator lint_off UNUSEDSIGNAL
+    logic         stage_wake_unused;
+    // verilator lint_on UNUSEDSIGNAL
 
     udc_pixel_path u_pixel_path (
         .clk              (clk_core),
@@ -251,7 +257,9 @@ module dibber_udc #(
         .m_axis_tready    (m_axis_tready),
         .core_init        (core_init),
         .unit_wake        (unit_wake),
-        .stage_wake       (pixel_wake),
+        .stage_wake       (stage_wake_unused),
+        .take_due         (take_due),
+        .event_due        (event_due),
         .run              (run),
         .stop_req         (stop_req),
         .pixel_idle       (pixel_idle),
@@ -291,7 +299,8 @@ module dibber_udc #(
         .scan_mode      (scan_mode),
         .core_init      (core_init),
         .unit_wake      (unit_wake),
-        .pixel_wake     (pixel_wake),
+        .take_due       (take_due),
+        .event_due      (event_due),
         .init_done      (init_done),
         .cfg_width      (cfg_width),
         .cfg_height     (cfg_height),
diff --git a/rtl/udc_corr_banks.sv b/rtl/udc_corr_banks.sv
index bbfc324..01a1954 100644
--- a/rtl/udc_corr_banks.sv
+++ b/rtl/udc_corr_banks.sv
@@ -13,6 +13,9 @@ module udc_corr_banks (
     input  logic                 core_init,
     output logic                 init_done,
     output logic                 active,
+    output logic                 engine_due,
+    output logic                 rebuild_armed,
+    input  logic                 take_due,
 
     input  logic [9:0]           half_width,
     input  logic [11:0]          cfg_height,
@@ -546,11 +549,41 @@ module udc_corr_banks (
         end
     end
 
-    // Work in hand, for the unit clock: a job or clear on its way, a fetch in
-    // any stage, or a sample queue that would still move
-    assign active = engine_busy_q | build_pending_q | sweep_pending_q | row0_wait_q | job_start | job_abort
-                  | ready_delay_q | init_busy_q | init_done | fetch_want | now_q | land_q
-                  | clear2_q | clear3_q | (consume & (a_valid_q | t_valid_q | b_valid_q)) | move_b;
+    // Unit clocks
+    // Work that goes on here without a new input, seen a cycle ahead of the
+    // gate: a job to dispatch, a schedule or ready step, a fetch due or in
+    // flight, a sample queue that moves by itself, and the four pipeline
+    // stages behind every bank operation. A take changes nothing else
+    // unless it empties group A or starts or ends a row, so only such takes
+    // count. The engine may start a job next cycle where engine_due is set.
+    logic       bank_operation;
+    logic [2:0] pipe_busy_q;
+    logic       fetch_due;
+    logic       queue_moves;
+    logic       take_follows;
+
+    assign bank_operation = (|bank_valid) | (now_q & stage_clear_q[0]);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            pipe_busy_q <= 3'd0;
+        end else if (bank_operation | (|pipe_busy_q)) begin
+            pipe_busy_q <= {pipe_busy_q[1:0], bank_operation};
+        end
+    end
+
+    assign fetch_due = ~now_q & ~land_q & ~b_valid_q & ~(t_valid_q & (decide_last == 3'd0))
+                     & ready_q[fetch_parity_q];
+    assign queue_moves = (~sample_valid_q & (a_valid_q | t_valid_q | b_valid_q))
+                       | (b_valid_q & ~a_valid_q & ~t_valid_q);
+    assign take_follows = take_due & (~a_valid_q | a_on_last_q | (take_sample_q == 10'd0) | sample_last);
+
+    assign engine_due = ~engine_busy_q & (sweep_pending_q | build_pending_q);
+    assign rebuild_armed = row0_armed_q & row0_started_q;
+
+    assign active = engine_due | row0_wait_q | job_start | job_abort | ready_delay_q | init_done
+                  | fetch_due | now_q | land_q | clear2_q | clear3_q | queue_moves | take_follows
+                  | bank_operation | (|pipe_busy_q);
 
     assign fetch_now = now_q;
 
diff --git a/rtl/udc_correction.sv b/rtl/udc_correction.sv
index 4d9a807..f62bbcc 100644
--- a/rtl/udc_correction.sv
+++ b/rtl/udc_correction.sv
@@ -1,6 +1,8 @@
-// Correction side: highlight store, kernel engine and correction banks. The
-// three run on clocks that stop while the pixel path and the engine are both
-// idle and no table write or start-up clear is on its way.
+// Correction side: highlight store, kernel engine and correction banks. Each
+// runs on a clock of its own that opens a cycle ahead of its work and stops
+// once it has none. The work is seen from registers: the stage valids that
+// the pixel path passes over, unit_wake, and what each unit says it hands to
+// the others next cycle.
 module udc_correction #(
     parameter int KERNEL_LANES = 2
 ) (
@@ -10,7 +12,8 @@ module udc_correction #(
     input  logic         scan_mode,
     input  logic         core_init,
     input  logic         unit_wake,
-    input  logic         pixel_wake,
+    input  logic         take_due,
+    input  logic         event_due,
     output logic         init_done,
     input  logic [10:0]  cfg_width,
     input  logic [11:0]  cfg_height,
@@ -46,60 +49,6 @@ module udc_correction #(
     assign width_odd_unused = cfg_width[0];
     // verilator lint_on UNUSEDSIGNAL
 
-    // Unit clocks
-    // The level rises a cycle ahead of work, since the pixel path's own level
-    // is taken before its register, and it stays up for eight cycles after the
-    // banks and the engine have settled, which covers the bank pipelines.
-    localparam int UnitHold = 8;
-
-    logic       unit_busy_q;
-    logic       unit_work;
-    logic       unit_wake_next;
-    logic [3:0] unit_hold_q;
-    logic       banks_active;
-    logic       engine_active;
-    logic       store_clk;
-    logic       engine_clk;
-    logic       banks_clk;
-
-    assign unit_work = unit_wake | pixel_wake | kernel_wr_req | banks_active | engine_active;
-    assign unit_wake_next = unit_work | (unit_hold_q != 4'd0);
-
-    always_ff @(posedge clk) begin
-        if (!rst_n) begin
-            unit_busy_q <= 1'b1;
-            unit_hold_q <= 4'(UnitHold);
-        end else begin
-            unit_busy_q <= unit_wake_next;
-            if (unit_work) begin
-                unit_hold_q <= 4'(UnitHold);
-            end else if (unit_hold_q != 4'd0) begin
-                unit_hold_q <= unit_hold_q - 4'd1;
-            end
-        end
-    end
-
-    udc_clock_gate u_store_gate (
-        .clk         (clk),
-        .enable      (unit_busy_q),
-        .test_enable (scan_mode),
-        .gated_clk   (store_clk)
-    );
-
-    udc_clock_gate u_engine_gate (
-        .clk         (clk),
-        .enable      (unit_busy_q),
-        .test_enable (scan_mode),
-        .gated_clk   (engine_clk)
-    );
-
-    udc_clock_gate u_banks_gate (
-        .clk         (clk),
-        .enable      (unit_busy_q),
-        .test_enable (scan_mode),
-        .gated_clk   (banks_clk)
-    );
-
     // Store to engine and schedule
     logic            write_list;
     logic [1:0][8:0] list_length;
@@ -128,6 +77,75 @@ module udc_correction #(
     logic [7:0][6:0]  bank_address;
     logic [7:0][56:0] bank_product;
 
+    // Unit clocks
+    // Each level is a flop, set when the unit has work next cycle. Work in
+    // hand keeps it up for one more cycle, which covers whatever that work
+    // leaves for the next. The banks' gate also opens straight from
+    // take_due, the window stage's valid, since corr_take only comes with it
+    // and the stage before is not a port of the pixel path.
+    logic store_open_q;
+    logic engine_open_q;
+    logic banks_open_q;
+    logic store_wake;
+    logic engine_wake;
+    logic banks_wake;
+    logic banks_enable;
+    logic engine_active;
+    logic banks_active;
+    logic list_due;
+    logic banks_due;
+    logic engine_due;
+    logic rebuild_armed;
+    logic store_clk;
+    logic engine_clk;
+    logic banks_clk;
+
+    // Frame events and records leave the detector a cycle after its stage
+    // valid. A record is staged and written a cycle later, and an abort
+    // reaches the engine and banks a cycle later.
+    assign store_wake = unit_wake | event_due | hl_wr_valid | in_frame_abort | list_due;
+
+    assign engine_wake = unit_wake | core_init | engine_active | engine_due | job_start | job_abort
+                       | abort_event;
+
+    assign banks_wake = unit_wake | core_init | banks_active | banks_due | job_done
+                      | (kernel_wr_req & rebuild_armed) | in_frame_abort | abort_event;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            store_open_q <= 1'b1;
+            engine_open_q <= 1'b1;
+            banks_open_q <= 1'b1;
+        end else begin
+            store_open_q <= store_wake;
+            engine_open_q <= engine_wake;
+            banks_open_q <= banks_wake;
+        end
+    end
+
+    assign banks_enable = banks_open_q | take_due;
+
+    udc_clock_gate u_store_gate (
+        .clk         (clk),
+        .enable      (store_open_q),
+        .test_enable (scan_mode),
+        .gated_clk   (store_clk)
+    );
+
+    udc_clock_gate u_engine_gate (
+        .clk         (clk),
+        .enable      (engine_open_q),
+        .test_enable (scan_mode),
+        .gated_clk   (engine_clk)
+    );
+
+    udc_clock_gate u_banks_gate (
+        .clk         (clk),
+        .enable      (banks_enable),
+        .test_enable (scan_mode),
+        .gated_clk   (banks_clk)
+    );
+
     udc_highlight_store u_highlight_store (
         .clk            (store_clk),
         .rst_n          (rst_n),
@@ -183,6 +201,8 @@ module udc_correction #(
         .kernel_wr_data    (kernel_wr_data),
         .kernel_wr_ack     (kernel_wr_ack),
         .active            (engine_active),
+        .banks_due         (banks_due),
+        .list_due          (list_due),
         .fetch_now         (fetch_now),
         .bank_valid        (bank_valid),
         .bank_sweep        (bank_sweep),
@@ -198,6 +218,9 @@ module udc_correction #(
         .core_init        (core_init),
         .init_done        (init_done),
         .active           (banks_active),
+        .engine_due       (engine_due),
+        .rebuild_armed    (rebuild_armed),
+        .take_due         (take_due),
         .half_width       (half_width),
         .cfg_height       (cfg_height),
         .corr_valid       (corr_valid),
@@ -224,4 +247,20 @@ module udc_correction #(
         .rebuild_toggle   (rebuild_toggle)
     );
 
+    // Checks
+    // Every event, request and piece of work in hand meets an open clock
+    store_open_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                       core_init | in_frame_start | in_frame_end | in_frame_abort | hl_wr_valid
+                                       | list_read_request |-> store_open_q)
+        else $error("correction: the highlight store's clock is stopped in a cycle with work for it");
+
+    engine_open_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                        core_init | job_start | job_abort | engine_active |-> engine_open_q)
+        else $error("correction: the kernel engine's clock is stopped in a cycle with work for it");
+
+    banks_open_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                       core_init | corr_take | job_done | abort_event
+                                       | (kernel_wr_ack & rebuild_armed) | banks_active |-> banks_enable)
+        else $error("correction: the banks' clock is stopped in a cycle with work for them");
+
 endmodule
diff --git a/rtl/udc_kernel_engine.sv b/rtl/udc_kernel_engine.sv
index 9b066c0..82db33e 100644
--- a/rtl/udc_kernel_engine.sv
+++ b/rtl/udc_kernel_engine.sv
@@ -38,6 +38,8 @@ module udc_kernel_engine #(
     input  logic [239:0]         kernel_wr_data,
     output logic                 kernel_wr_ack,
     output logic                 active,
+    output logic                 banks_due,
+    output logic                 list_due,
 
     input  logic                 fetch_now,
 
@@ -646,12 +648,20 @@ module udc_kernel_engine #(
     assign engine_empty = ~walk_q & (queue_count_q == 3'd0) & (read_step_q == 3'd0) & ~word_read & ~land_q
                         & (buffer_count_q == 2'd0) & ~sweep_q & (bank_valid == 8'd0);
 
-    // Work in hand, for the unit clock
+    // Unit clocks
+    // Work in hand here, and what the banks and the store get next cycle: a
+    // bank request from a word in the buffer or a sweep, job_done once the
+    // job has drained, and list reads while the walk runs.
     assign active = job_q | sweep_q | job_done | ~engine_empty | kernel_wr_req | commit_q | commit_last_q
                   | (|bank_valid);
+    assign banks_due = (buffer_count_q != 2'd0) | sweep_q | (job_q & engine_empty);
+    assign list_due = walk_q;
 
     // Checks
-    fetch_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_now |=> !fetch_now)
+    // Taken only while work is in hand, which keeps the clock for the next
+    // cycle. The clock may stop right after a fetch and open again on a
+    // later one.
+    fetch_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_now & active |=> !fetch_now)
         else $error("kernel engine: fetches in two successive cycles");
 
     buffer_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) buffer_count_q <= 2'd2)
diff --git a/rtl/udc_pixel_path.sv b/rtl/udc_pixel_path.sv
index 6bc8367..6fe58ec 100644
--- a/rtl/udc_pixel_path.sv
+++ b/rtl/udc_pixel_path.sv
@@ -24,6 +24,8 @@ module udc_pixel_path (
     input  logic        core_init,
     input  logic        unit_wake,
     output logic        stage_wake,
+    output logic        take_due,
+    output logic        event_due,
     input  logic        run,
     input  logic        stop_req,
     output logic        pixel_idle,
@@ -354,6 +356,12 @@ module udc_pixel_path (
         .busy             (output_busy)
     );
 
+    // Stage valids for the correction side's clocks: the window stage, whose
+    // beat takes its sample when the path advances, and the detector stage,
+    // whose records and frame events leave a cycle later
+    assign take_due = window_valid;
+    assign event_due = detector_busy;
+
     // Idle
     logic slot_busy;
 
