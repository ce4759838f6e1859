The two-lane derivative's kernel engine reads its taps as two-tap words from two 256x64 macros through a word buffer that rides out bank fetches, and commits each half row as four words between the reads.

diff --git a/rtl/dibber_udc.sv b/rtl/dibber_udc.sv
index 25f4439..5f12357 100644
--- a/rtl/dibber_udc.sv
+++ b/rtl/dibber_udc.sv
@@ -1,6 +1,6 @@
 // Dibber-UDC top level
 module dibber_udc #(
-    parameter int KERNEL_LANES = 8
+    parameter int KERNEL_LANES = 2
 ) (
     // Clocks and resets
     input  logic        clk_core,
diff --git a/rtl/udc_corr_banks.sv b/rtl/udc_corr_banks.sv
index 61b664d..bbfc324 100644
--- a/rtl/udc_corr_banks.sv
+++ b/rtl/udc_corr_banks.sv
@@ -35,9 +35,6 @@ module udc_corr_banks (
     input  logic                 abort_list,
     input  logic                 write_list,
 
-    input  logic                 kernel_read_next,
-    input  logic                 fetch_free,
-    output logic                 fetch_pending,
     output logic                 fetch_now,
 
     input  logic [7:0]           bank_valid,
@@ -105,29 +102,24 @@ module udc_corr_banks (
         end
     end
 
-    // Fetch stages: announced, bank read, data landing, then the clear's way
-    // to its write three cycles after the read. Each stage keeps its group's
-    // address, clear flag, row 0 tag, last sample index and drop flag.
-    logic       pend_q;
+    // Fetch stages: bank read, data landing, then the clear's way to its
+    // write three cycles after the read. Each stage keeps its group's clear
+    // flag, row 0 tag and last sample index, the read its address and the
+    // landing its drop flag.
     logic       now_q;
     logic       land_q;
     logic       clear2_q;
     logic       clear3_q;
-    logic [6:0] pend_address_q;
     logic [6:0] now_address_q;
-    logic [2:0] stage_clear_q;
-    logic [2:0] stage_row0_q;
-    logic [2:0] stage_drop_q;
-    logic [2:0] stage_last_q [3];
+    logic [1:0] stage_clear_q;
+    logic [1:0] stage_row0_q;
+    logic [2:0] stage_last_q [2];
+    logic       land_drop_q;
     logic       clear_busy;
     logic       fetch_want;
-    logic       fetch_direct;
-    logic       fetch_announce;
-    logic       fetch_decide;
     logic       rebuild;
 
-    assign clear_busy = (pend_q & stage_clear_q[0]) | (now_q & stage_clear_q[1]) | (land_q & stage_clear_q[2])
-                      | clear2_q | clear3_q;
+    assign clear_busy = (now_q & stage_clear_q[0]) | (land_q & stage_clear_q[1]) | clear2_q | clear3_q;
 
     // Schedule
     logic        build_pending_q;
@@ -381,9 +373,9 @@ module udc_corr_banks (
     assign load_from_b = consume & ~a_valid_q & ~t_valid_q & b_valid_q;
     assign a_drained = load_from_a & a_on_last_q;
     assign move_b = b_valid_q & ~load_from_b & (~a_valid_q | a_drained) & (~t_valid_q | load_from_t);
-    assign land_load = land_q & ~stage_drop_q[2] & ~(rebuild & stage_row0_q[2]);
-    assign land_tail = land_load & (stage_last_q[2] == 3'd0);
-    assign land_group = land_load & (stage_last_q[2] != 3'd0);
+    assign land_load = land_q & ~land_drop_q & ~(rebuild & stage_row0_q[1]);
+    assign land_tail = land_load & (stage_last_q[1] == 3'd0);
+    assign land_group = land_load & (stage_last_q[1] != 3'd0);
 
     always_comb begin
         sample_valid_next = consume ? (a_valid_q | t_valid_q | b_valid_q) : sample_valid_q;
@@ -400,10 +392,10 @@ module udc_corr_banks (
         a_row0_next = (move_b | load_from_b) ? b_row0_q : a_row0_q;
 
         t_valid_next = land_tail | (t_valid_q & ~load_from_t);
-        t_row0_next = land_tail ? stage_row0_q[2] : t_row0_q;
+        t_row0_next = land_tail ? stage_row0_q[1] : t_row0_q;
 
         b_valid_next = land_group | (b_valid_q & ~move_b & ~load_from_b);
-        b_row0_next = land_group ? stage_row0_q[2] : b_row0_q;
+        b_row0_next = land_group ? stage_row0_q[1] : b_row0_q;
 
         // Drop the next frame's row 0 when it is rebuilt
         if (rebuild) begin
@@ -458,7 +450,7 @@ module udc_corr_banks (
     always_ff @(posedge clk) begin
         if (land_tail) begin
             t_data_q <= bank_read_data[0][59:0];
-            t_row0_q <= stage_row0_q[2];
+            t_row0_q <= stage_row0_q[1];
         end
     end
 
@@ -467,8 +459,8 @@ module udc_corr_banks (
             for (int b = 0; b < 8; b++) begin
                 b_data_q[b] <= bank_read_data[b][59:0];
             end
-            b_row0_q <= stage_row0_q[2];
-            b_last_q <= stage_last_q[2];
+            b_row0_q <= stage_row0_q[1];
+            b_last_q <= stage_last_q[1];
         end
     end
 
@@ -476,10 +468,8 @@ module udc_corr_banks (
     assign corr_sample = sample_q;
 
     // Fetch pointer and decision
-    // A fetch goes out next cycle where the engine can take the hold
-    // unannounced. Otherwise it is announced a cycle ahead and never follows
-    // a kernel read directly, so the engine's kernel register is never
-    // reloaded in a cycle that holds its lanes.
+    // A fetch always goes out next cycle. The engine's kernel reads run on
+    // into its word buffer while the fetch holds its lanes.
     logic [11:0] fetch_row_q;
     logic [5:0]  fetch_group_q;
     logic        group_last;
@@ -491,19 +481,16 @@ module udc_corr_banks (
 
     assign decide_address = {fetch_parity_q, fetch_group_q};
     assign decide_last = group_last ? last_index : 3'd7;
-    assign fetch_want = ~pend_q & ~now_q & ~land_q & ~b_valid_next & ~(t_valid_next & (decide_last == 3'd0))
+    assign fetch_want = ~now_q & ~land_q & ~b_valid_next & ~(t_valid_next & (decide_last == 3'd0))
                       & ready_q[fetch_parity_q] & ~rebuild & ~core_init;
-    assign fetch_direct = fetch_want & fetch_free;
-    assign fetch_announce = fetch_want & ~fetch_free & ~kernel_read_next;
-    assign fetch_decide = fetch_direct | fetch_announce;
-    assign row_consumed = fetch_decide & group_last & fetch_row_q[0];
+    assign row_consumed = fetch_want & group_last & fetch_row_q[0];
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             fetch_row_q <= 12'd0;
             fetch_group_q <= 6'd0;
             fetch_parity_q <= 1'b0;
-        end else if (core_init | fetch_decide | rebuild) begin
+        end else if (core_init | fetch_want | rebuild) begin
             if (core_init) begin
                 fetch_row_q <= 12'd0;
                 fetch_group_q <= 6'd0;
@@ -524,64 +511,47 @@ module udc_corr_banks (
     end
 
     // A restart or a rebuild of row 0 drops the data of a fetch in flight
-    // (the landing stage is dropped in land_load, and a restart empties the queue)
-    logic [1:0] drop_now;
-    assign drop_now = {2{core_init}} | ({2{rebuild}} & stage_row0_q[1:0]);
-
+    // (at the landing in land_load, and a restart empties the queue)
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            pend_q <= 1'b0;
             now_q <= 1'b0;
             land_q <= 1'b0;
             clear2_q <= 1'b0;
             clear3_q <= 1'b0;
-            stage_drop_q <= 3'd0;
-        end else if (fetch_decide | pend_q | now_q | land_q | clear2_q | clear3_q) begin
-            pend_q <= fetch_announce;
-            now_q <= pend_q | fetch_direct;
+            land_drop_q <= 1'b0;
+        end else if (fetch_want | now_q | land_q | clear2_q | clear3_q) begin
+            now_q <= fetch_want;
             land_q <= now_q;
-            clear2_q <= land_q & stage_clear_q[2];
+            clear2_q <= land_q & stage_clear_q[1];
             clear3_q <= clear2_q;
-            stage_drop_q[0] <= 1'b0;
-            stage_drop_q[1] <= pend_q ? (stage_drop_q[0] | drop_now[0]) : 1'b0;
-            stage_drop_q[2] <= stage_drop_q[1] | drop_now[1];
+            land_drop_q <= core_init | (rebuild & stage_row0_q[0]);
         end
     end
 
     // Group tags
     always_ff @(posedge clk) begin
-        if (fetch_announce) begin
-            pend_address_q <= decide_address;
+        if (fetch_want) begin
+            now_address_q <= decide_address;
             stage_clear_q[0] <= fetch_row_q[0];
             stage_row0_q[0] <= fetch_row_q == 12'd0;
             stage_last_q[0] <= decide_last;
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (pend_q | fetch_direct) begin
-            now_address_q <= pend_q ? pend_address_q : decide_address;
-            stage_clear_q[1] <= pend_q ? stage_clear_q[0] : fetch_row_q[0];
-            stage_row0_q[1] <= pend_q ? stage_row0_q[0] : fetch_row_q == 12'd0;
-            stage_last_q[1] <= pend_q ? stage_last_q[0] : decide_last;
-        end
-    end
-
     always_ff @(posedge clk) begin
         if (now_q) begin
-            stage_clear_q[2] <= stage_clear_q[1];
-            stage_row0_q[2] <= stage_row0_q[1];
-            stage_last_q[2] <= stage_last_q[1];
+            stage_clear_q[1] <= stage_clear_q[0];
+            stage_row0_q[1] <= stage_row0_q[0];
+            stage_last_q[1] <= stage_last_q[0];
         end
     end
 
     // Work in hand, for the unit clock: a job or clear on its way, a fetch in
     // any stage, or a sample queue that would still move
     assign active = engine_busy_q | build_pending_q | sweep_pending_q | row0_wait_q | job_start | job_abort
-                  | ready_delay_q | init_busy_q | init_done | fetch_want | pend_q | now_q | land_q
+                  | ready_delay_q | init_busy_q | init_done | fetch_want | now_q | land_q
                   | clear2_q | clear3_q | (consume & (a_valid_q | t_valid_q | b_valid_q)) | move_b;
 
-    assign fetch_pending = pend_q;
     assign fetch_now = now_q;
 
     // Banks
@@ -595,7 +565,7 @@ module udc_corr_banks (
         logic [63:0] write_data;
 
         assign add_op = bank_valid[i] & ~bank_sweep & ~now_q;
-        assign zero_op = now_q ? stage_clear_q[1] : (bank_valid[i] & bank_sweep);
+        assign zero_op = now_q ? stage_clear_q[0] : (bank_valid[i] & bank_sweep);
         assign read_en = now_q | add_op;
         assign read_address = now_q ? now_address_q : bank_address[i];
 
diff --git a/rtl/udc_correction.sv b/rtl/udc_correction.sv
index 19f7135..4d9a807 100644
--- a/rtl/udc_correction.sv
+++ b/rtl/udc_correction.sv
@@ -2,7 +2,7 @@
 // three run on clocks that stop while the pixel path and the engine are both
 // idle and no table write or start-up clear is on its way.
 module udc_correction #(
-    parameter int KERNEL_LANES = 8
+    parameter int KERNEL_LANES = 2
 ) (
     input  logic         clk,
     input  logic         rst_n,
@@ -120,9 +120,6 @@ module udc_correction #(
     logic        job_list;
     logic        job_abort;
     logic        job_done;
-    logic        kernel_read_next;
-    logic        fetch_free;
-    logic        fetch_pending;
     logic        fetch_now;
 
     // Engine to banks
@@ -186,10 +183,7 @@ module udc_correction #(
         .kernel_wr_data    (kernel_wr_data),
         .kernel_wr_ack     (kernel_wr_ack),
         .active            (engine_active),
-        .fetch_pending     (fetch_pending),
         .fetch_now         (fetch_now),
-        .kernel_read_next  (kernel_read_next),
-        .fetch_free        (fetch_free),
         .bank_valid        (bank_valid),
         .bank_sweep        (bank_sweep),
         .bank_address      (bank_address),
@@ -221,9 +215,6 @@ module udc_correction #(
         .abort_event      (abort_event),
         .abort_list       (abort_list),
         .write_list       (write_list),
-        .kernel_read_next (kernel_read_next),
-        .fetch_free       (fetch_free),
-        .fetch_pending    (fetch_pending),
         .fetch_now        (fetch_now),
         .bank_valid       (bank_valid),
         .bank_sweep       (bank_sweep),
diff --git a/rtl/udc_kernel_engine.sv b/rtl/udc_kernel_engine.sv
index c252149..9b066c0 100644
--- a/rtl/udc_kernel_engine.sv
+++ b/rtl/udc_kernel_engine.sv
@@ -1,13 +1,11 @@
 // Kernel engine. A build job walks the highlights that cover one correction
-// row, reads kernel row u of each from the two kernel macros and scatters the
-// sixteen taps over KERNEL_LANES lanes, ceil(16/L) cycles a highlight, into
-// per-bank read-add-write requests. A sweep job writes zeros to whole rows.
-// The record walker runs ahead into a small queue. Everything from the lanes
-// to the bank requests holds in a fetch cycle, when the subtractor owns the
-// bank read ports, and kernel reads are timed around the fetches so that the
-// kernel register is never reloaded under a held lane.
+// row and scatters kernel row u of each over two lanes, one word of two taps
+// a cycle, as per-bank read-add-write requests. A sweep job writes zeros to
+// whole rows. Word reads run ahead of the lanes into a small buffer that
+// carries them through the cycles taken by fetches, and table commits write
+// one macro while the reads use the other.
 module udc_kernel_engine #(
-    parameter int KERNEL_LANES = 8
+    parameter int KERNEL_LANES = 2
 ) (
     input  logic                 clk,
     input  logic                 rst_n,
@@ -41,10 +39,7 @@ module udc_kernel_engine #(
     output logic                 kernel_wr_ack,
     output logic                 active,
 
-    input  logic                 fetch_pending,
     input  logic                 fetch_now,
-    output logic                 kernel_read_next,
-    output logic                 fetch_free,
 
     output logic [7:0]           bank_valid,
     output logic                 bank_sweep,
@@ -53,9 +48,13 @@ module udc_kernel_engine #(
 );
 
     localparam int LANES = KERNEL_LANES;
-    localparam int STEPS = (16 + LANES - 1) / LANES;
     localparam int DEPTH = 4;
 
+    // A kernel word holds two taps, one for each lane
+    if (LANES != 2) begin : gen_lane_check
+        $error("udc_kernel_engine: the kernel words feed exactly two lanes, KERNEL_LANES is %0d", LANES);
+    end
+
     logic flush;
     logic advance;
 
@@ -147,7 +146,6 @@ module udc_kernel_engine #(
     logic        push;
     logic        pop;
     logic [2:0]  queue_count_q;
-    logic [2:0]  queue_count_next;
     logic        got_next;
     logic        record_valid_next;
     logic [8:0]  pointer_after;
@@ -166,10 +164,12 @@ module udc_kernel_engine #(
 
     assign got_next = grant & ~stop & ~flush;
     assign record_valid_next = got_q & ~stop & ~flush;
-    assign queue_count_next = queue_count_q + {2'b00, push} - {2'b00, pop};
     assign pointer_after = pointer_q + {8'd0, grant};
     assign walk_drained = ~request_q & ~got_q & ~record_valid_q & (pointer_q >= length);
 
+    // The queue's room is counted without this cycle's pop, to keep the
+    // kernel read decision off the list request path. The walk still runs
+    // far ahead of the lanes, at eight cycles a highlight.
     always_comb begin
         if (~walk_q | stop | flush) begin
             request_next = 1'b0;
@@ -177,7 +177,8 @@ module udc_kernel_engine #(
             request_next = 1'b1;
         end else begin
             request_next = (pointer_after < length)
-                         & ({2'b00, got_next} + {2'b00, record_valid_next} + queue_count_next < 3'(DEPTH));
+                         & ({2'b00, got_next} + {2'b00, record_valid_next} + queue_count_q + {2'b00, push}
+                            < 3'(DEPTH));
         end
     end
 
@@ -268,7 +269,7 @@ module udc_kernel_engine #(
                 queue_write_q <= 2'd0;
                 queue_read_q <= 2'd0;
             end else begin
-                queue_count_q <= queue_count_next;
+                queue_count_q <= queue_count_q + {2'b00, push} - {2'b00, pop};
                 queue_write_q <= queue_write_q + {1'b0, push};
                 queue_read_q <= queue_read_q + {1'b0, pop};
             end
@@ -283,208 +284,288 @@ module udc_kernel_engine #(
         end
     end
 
-    // Kernel read issue
-    // A read may go out when the lanes are done with the kernel register by
-    // the end of the cycle after it, counting a fetch that holds them this
-    // cycle or the next. The fetch in turn never follows a read directly.
-    logic        active_q;
-    logic [3:0]  step_q;
-    logic        read_q;
-    logic        capture_q;
-    logic [5:0]  read_address_q;
-    logic [10:0] hold_first_q;
-    logic [41:0] hold_intensity_q;
-    logic [4:0]  busy;
+    // Table commits
+    // A commit writes its four words into one macro in successive cycles,
+    // and reads of that macro wait meanwhile. It starts only where the next
+    // four reads go to the other macro or none is due. A highlight then reads
+    // each half row wholly before or after the commit, and back-to-back
+    // highlights lose no cycle to it.
+    logic       commit_q;
+    logic [1:0] commit_word_q;
+    logic       commit_last_q;
+    logic       commit_clear;
+    logic       commit_start;
+    logic       write_any;
+    logic [1:0] write_word;
+    logic [1:0] write_next;
+
+    logic [2:0] read_step_q;
+    logic       read_want;
+
+    assign commit_clear = ~read_want | (read_step_q == {~kernel_wr_half, 2'b00});
+    assign commit_start = kernel_wr_req & ~commit_q & ~commit_last_q & commit_clear;
+    assign write_any = commit_start | commit_q;
+    assign write_word = commit_q ? commit_word_q : 2'd0;
+    assign write_next = {2{write_any}} & {kernel_wr_half, ~kernel_wr_half};
 
-    // A highlight whose kernel row loads this cycle starts its lanes next
-    // cycle, after the last step of the one before it or after a gap.
-    assign busy = (capture_q ? 5'(STEPS + 1) : active_q ? 5'(STEPS) - {1'b0, step_q} : 5'd0)
-                + {4'd0, fetch_now} + {4'd0, fetch_pending};
-    assign pop = build_q & ~flush & (queue_count_q != 3'd0) & ~read_q & (busy <= 5'd3);
-    assign kernel_read_next = pop;
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            commit_q <= 1'b0;
+            commit_word_q <= 2'd0;
+            commit_last_q <= 1'b0;
+        end else if (write_any | commit_last_q) begin
+            commit_q <= commit_start | (commit_q & (commit_word_q != 2'd3));
+            commit_word_q <= write_word + 2'd1;
+            commit_last_q <= commit_q & (commit_word_q == 2'd3);
+        end
+    end
 
-    // A fetch next cycle that was not announced is harmless when no kernel
-    // row loads in it and a read issued now has a cycle to spare.
-    assign fetch_free = ~read_q & (~pop | (busy <= 5'd2));
+    // The banks rebuild row 0 on the ack, which therefore waits for the fourth word
+    assign kernel_wr_ack = commit_last_q;
+
+    // Kernel word reads
+    // Word c of a highlight (c = 0 to 7) holds taps 2c and 2c + 1 at address
+    // 4 * row + c[1:0] of macro c[2]. A read goes out while the words in
+    // flight and in the buffer, less the one taken now, number at most two.
+    // The buffer then holds two words at most, as long as fetches come at
+    // least two cycles apart.
+    logic [5:0]  read_row_q;
+    logic [10:0] read_base_q;
+    logic [41:0] next_intensity_q;
+    logic        read_new;
+    logic        read_macro;
+    logic [5:0]  read_row;
+    logic [10:0] read_base;
+    logic        read_room;
+    logic        read_next;
+    logic        execute;
+    logic [1:0]  buffer_count_q;
+    logic        land_q;
+    logic [1:0]  macro_read_q;
+    logic        word_read;
+
+    assign word_read = |macro_read_q;
+    assign read_new = read_step_q == 3'd0;
+    assign read_want = ~read_new | (build_q & (queue_count_q != 3'd0));
+    assign read_macro = read_step_q[2];
+    assign read_row = read_new ? head[ENTRY-1 -: 6] : read_row_q;
+    assign read_base = read_new ? head[52:42] : read_base_q;
+    assign read_room = 3'(word_read) + 3'(land_q) + 3'(buffer_count_q) <= 3'd2 + 3'(execute);
+    assign read_next = read_want & read_room & ~write_next[read_macro] & ~flush;
+    assign pop = read_next & read_new;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            read_q <= 1'b0;
-            capture_q <= 1'b0;
-        end else if (flush | pop | read_q | capture_q) begin
-            read_q <= pop;
-            capture_q <= read_q & ~flush;
+            read_step_q <= 3'd0;
+        end else if (flush | read_next) begin
+            read_step_q <= flush ? 3'd0 : read_step_q + 3'd1;
         end
     end
 
     always_ff @(posedge clk) begin
-        if (pop) begin
-            read_address_q <= head[ENTRY-1 -: 6];
-            hold_first_q <= head[52:42];
-            hold_intensity_q <= head[41:0];
+        if (read_next) begin
+            read_row_q <= read_row;
+            read_base_q <= read_base + 11'd2;
         end
     end
 
-    // Kernel table writes, in cycles with no read
-    logic       write_q;
-    logic       write_half_q;
-    logic [5:0] write_address_q;
-    logic       write_next;
+    always_ff @(posedge clk) begin
+        if (pop) begin
+            next_intensity_q <= head[41:0];
+        end
+    end
 
-    assign write_next = kernel_wr_req & ~write_q & ~pop;
+    // Kernel macros, controls from flops
+    logic [1:0]       macro_write_q;
+    logic [1:0][7:0]  macro_address_q;
+    logic [59:0]      write_data_q;
+    logic [1:0]       kernel_ce;
+    logic [1:0][63:0] kernel_rdata;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            write_q <= 1'b0;
-        end else if (write_next | write_q) begin
-            write_q <= write_next;
+            macro_read_q <= 2'b00;
+            macro_write_q <= 2'b00;
+        end else if (read_next | write_any | word_read | (|macro_write_q)) begin
+            macro_read_q <= {2{read_next}} & {read_macro, ~read_macro};
+            macro_write_q <= write_next;
         end
     end
 
     always_ff @(posedge clk) begin
-        if (write_next) begin
-            write_half_q <= kernel_wr_half;
-            write_address_q <= kernel_wr_addr;
+        for (int h = 0; h < 2; h++) begin
+            if (write_next[h]) begin
+                macro_address_q[h] <= {kernel_wr_addr, write_word};
+            end else if (read_next && read_macro == h[0]) begin
+                macro_address_q[h] <= {read_row, read_step_q[1:0]};
+            end
         end
     end
 
-    assign kernel_wr_ack = write_q;
-
-    // Work in hand, for the unit clock
-    assign active = job_q | sweep_q | job_done | ~engine_empty | write_q | kernel_wr_req | (|bank_valid);
-
-    // Kernel macros
-    logic [1:0]        kernel_ce;
-    logic [1:0]        kernel_we;
-    logic [5:0]        kernel_address;
-    logic [1:0][255:0] kernel_rdata;
-
-    always_comb begin
-        for (int h = 0; h < 2; h++) begin
-            kernel_we[h] = write_q & (write_half_q == h[0]);
-            kernel_ce[h] = read_q | kernel_we[h];
+    always_ff @(posedge clk) begin
+        if (write_any) begin
+            write_data_q <= kernel_wr_data[60 * write_word +: 60];
         end
     end
 
-    assign kernel_address = write_q ? write_address_q : read_address_q;
+    assign kernel_ce = macro_read_q | macro_write_q;
 
-    udc_sram_64x256 u_kernel_ram0 (
+    udc_sram_256x64 u_kernel_ram0 (
         .clk       (clk),
         .scan_en   (scan_en),
         .scan_mode (scan_mode),
         .ce        (kernel_ce[0]),
-        .we        (kernel_we[0]),
-        .addr      (kernel_address),
-        .wdata     ({16'd0, kernel_wr_data}),
+        .we        (macro_write_q[0]),
+        .addr      (macro_address_q[0]),
+        .wdata     ({4'd0, write_data_q}),
         .rdata     (kernel_rdata[0])
     );
 
-    udc_sram_64x256 u_kernel_ram1 (
+    udc_sram_256x64 u_kernel_ram1 (
         .clk       (clk),
         .scan_en   (scan_en),
         .scan_mode (scan_mode),
         .ce        (kernel_ce[1]),
-        .we        (kernel_we[1]),
-        .addr      (kernel_address),
-        .wdata     ({16'd0, kernel_wr_data}),
+        .we        (macro_write_q[1]),
+        .addr      (macro_address_q[1]),
+        .wdata     ({4'd0, write_data_q}),
         .rdata     (kernel_rdata[1])
     );
 
-    // Kernel row register
-    logic [15:0][29:0] taps_q;
+    // Bits 63:60 of a kernel word are written as zeros and never used
+    // verilator lint_off UNUSEDSIGNAL
+    logic [1:0][3:0] kernel_spare_unused;
+    // verilator lint_on UNUSEDSIGNAL
 
-    always_ff @(posedge clk) begin
-        if (capture_q) begin
-            taps_q <= {kernel_rdata[1][239:0], kernel_rdata[0][239:0]};
-        end
-    end
-
-    // Lane schedule
-    // Step c of a highlight hands tap L*c + j to lane j, for sample
-    // base + j with base = first sample + L*c.
-    logic                    execute;
-    logic [10:0]             base_q;
-    logic [LANES-1:0]        mask_q;
-    logic [41:0]             intensity_q;
-    logic [10:0]             base_next;
-    logic [3:0]              step_next;
-    logic [LANES-1:0]        mask_next;
-    logic [LANES-1:0]        mask_first;
-    logic [LANES-1:0]        mask_later;
-
-    function automatic logic [LANES-1:0] lane_mask(input logic [3:0] step, input logic [10:0] base,
-                                                   input logic [9:0] limit);
-        logic [LANES-1:0] mask;
-        for (int j = 0; j < LANES; j++) begin
+    always_comb begin
+        for (int h = 0; h < 2; h++) begin
+            kernel_spare_unused[h] = kernel_rdata[h][63:60];
+        end
+    end
+
+    // Words in flight
+    // Each word carries its macro, the low bit of its step, its first sample
+    // and the lanes whose samples lie inside the row.
+    logic        word_macro_q;
+    logic        word_odd_q;
+    logic [10:0] word_base_q;
+    logic        land_macro_q;
+    logic        land_odd_q;
+    logic [8:0]  land_base_q;
+    logic [1:0]  land_mask_q;
+    logic [1:0]  word_mask;
+
+    always_comb begin
+        for (int j = 0; j < 2; j++) begin
             logic [11:0] sample;
-            sample = {base[10], base} + 12'(j);
-            mask[j] = (8'(step) * 8'(LANES) + 8'(j) < 8'd16) & ~sample[11] & (sample[10:0] < {1'b0, limit});
+            sample = {word_base_q[10], word_base_q} + 12'(j);
+            word_mask[j] = ~sample[11] & (sample[10:0] < {1'b0, half_width});
         end
-        return mask;
-    endfunction
+    end
 
-    assign execute = active_q & advance;
-    // Both masks are formed in parallel, so the late capture only selects
-    assign step_next = capture_q ? 4'd0 : step_q + 4'd1;
-    assign base_next = capture_q ? hold_first_q : base_q + 11'(LANES);
-    assign mask_first = lane_mask(4'd0, hold_first_q, half_width);
-    assign mask_later = lane_mask(step_q + 4'd1, base_q + 11'(LANES), half_width);
-    assign mask_next = capture_q ? mask_first : mask_later;
+    always_ff @(posedge clk) begin
+        if (read_next) begin
+            word_macro_q <= read_macro;
+            word_odd_q <= read_step_q[0];
+            word_base_q <= read_base;
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            active_q <= 1'b0;
-            step_q <= 4'd0;
-        end else if (flush | capture_q | execute) begin
-            if (flush) begin
-                active_q <= 1'b0;
-            end else if (capture_q) begin
-                active_q <= 1'b1;
-                step_q <= 4'd0;
-            end else if (step_q == 4'(STEPS - 1)) begin
-                active_q <= 1'b0;
-            end else begin
-                step_q <= step_next;
+            land_q <= 1'b0;
+        end else if (word_read | land_q) begin
+            land_q <= word_read & ~flush;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (word_read) begin
+            land_macro_q <= word_macro_q;
+            land_odd_q <= word_odd_q;
+            land_base_q <= word_base_q[8:0];
+            land_mask_q <= word_mask;
+        end
+    end
+
+    // Word buffer
+    // A word lands straight from its macro into one of that macro's two
+    // entries, picked by bit 0 of its step. Two words in the buffer are
+    // successive and so never share an entry.
+    logic [1:0][1:0][59:0] buffer_word_q;
+    logic [1:0][8:0]       buffer_base_q;
+    logic [1:0][1:0]       buffer_mask_q;
+    logic [2:0]            lane_step_q;
+    logic [59:0]           head_word;
+    logic [8:0]            head_base;
+    logic [1:0]            head_mask;
+
+    always_ff @(posedge clk) begin
+        for (int h = 0; h < 2; h++) begin
+            for (int e = 0; e < 2; e++) begin
+                if (land_q && land_macro_q == h[0] && land_odd_q == e[0]) begin
+                    buffer_word_q[h][e] <= kernel_rdata[h][59:0];
+                end
             end
         end
     end
 
     always_ff @(posedge clk) begin
-        if (capture_q | execute) begin
-            base_q <= base_next;
-            mask_q <= mask_next;
+        for (int e = 0; e < 2; e++) begin
+            if (land_q && land_odd_q == e[0]) begin
+                buffer_base_q[e] <= land_base_q;
+                buffer_mask_q[e] <= land_mask_q;
+            end
         end
     end
 
+    assign execute = (buffer_count_q != 2'd0) & advance;
+
     always_ff @(posedge clk) begin
-        if (capture_q) begin
-            intensity_q <= hold_intensity_q;
+        if (!rst_n) begin
+            buffer_count_q <= 2'd0;
+            lane_step_q <= 3'd0;
+        end else if (flush | land_q | execute) begin
+            if (flush) begin
+                buffer_count_q <= 2'd0;
+                lane_step_q <= 3'd0;
+            end else begin
+                buffer_count_q <= buffer_count_q + {1'b0, land_q} - {1'b0, execute};
+                lane_step_q <= lane_step_q + {2'd0, execute};
+            end
         end
     end
 
+    assign head_word = buffer_word_q[lane_step_q[2]][lane_step_q[0]];
+    assign head_base = buffer_base_q[lane_step_q[0]];
+    assign head_mask = buffer_mask_q[lane_step_q[0]];
+
     // Lanes
+    // The first word of a highlight takes the intensity left by its read,
+    // the later words a copy made then.
+    logic [41:0]            intensity_q;
+    logic [41:0]            lane_intensity;
+    logic                   lane_first;
     logic [LANES-1:0][56:0] lane_product;
 
-    for (genvar j = 0; j < LANES; j++) begin : gen_lane
-        logic [29:0] tap;
+    assign lane_first = lane_step_q == 3'd0;
+    assign lane_intensity = lane_first ? next_intensity_q : intensity_q;
 
-        always_comb begin
-            tap = '0;
-            for (int c = 0; c < STEPS; c++) begin
-                if (step_q == 4'(c) && LANES * c + j < 16) begin
-                    tap = taps_q[LANES * c + j];
-                end
-            end
+    always_ff @(posedge clk) begin
+        if (execute & lane_first) begin
+            intensity_q <= next_intensity_q;
         end
+    end
 
+    for (genvar j = 0; j < LANES; j++) begin : gen_lane
         udc_kernel_lane u_lane (
             .clk       (clk),
             .rst_n     (rst_n),
             .flush     (flush),
             .advance   (advance),
-            .load      (execute & mask_q[j]),
-            .tap       (tap),
-            .intensity (intensity_q),
+            .load      (execute & head_mask[j]),
+            .tap       (head_word[30 * j +: 30]),
+            .intensity (lane_intensity),
             .product   (lane_product[j])
         );
     end
@@ -501,15 +582,15 @@ module udc_kernel_engine #(
         .LANES (LANES),
         .WIDTH (1)
     ) u_mask_rotator (
-        .lane_data (mask_q),
-        .shift     (base_q[2:0]),
+        .lane_data (head_mask),
+        .shift     (head_base[2:0]),
         .bank_data (request_mask)
     );
 
     always_comb begin
         for (int b = 0; b < 8; b++) begin
             logic [5:0] word;
-            word = base_q[8:3] + {5'd0, 3'(b) < base_q[2:0]};
+            word = head_base[8:3] + {5'd0, 3'(b) < head_base[2:0]};
             request_address[b] = execute ? {parity_q, word}
                                : sweep_both_q ? sweep_word_q : {parity_q, sweep_word_q[5:0]};
         end
@@ -542,7 +623,7 @@ module udc_kernel_engine #(
 
     always_ff @(posedge clk) begin
         if (execute) begin
-            operand_shift_q <= base_q[2:0];
+            operand_shift_q <= head_base[2:0];
         end
     end
 
@@ -562,7 +643,36 @@ module udc_kernel_engine #(
         .bank_data (bank_product)
     );
 
-    assign engine_empty = ~walk_q & (queue_count_q == 3'd0) & ~read_q & ~capture_q & ~active_q
-                        & ~sweep_q & (bank_valid == 8'd0);
+    assign engine_empty = ~walk_q & (queue_count_q == 3'd0) & (read_step_q == 3'd0) & ~word_read & ~land_q
+                        & (buffer_count_q == 2'd0) & ~sweep_q & (bank_valid == 8'd0);
+
+    // Work in hand, for the unit clock
+    assign active = job_q | sweep_q | job_done | ~engine_empty | kernel_wr_req | commit_q | commit_last_q
+                  | (|bank_valid);
+
+    // Checks
+    fetch_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_now |=> !fetch_now)
+        else $error("kernel engine: fetches in two successive cycles");
+
+    buffer_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) buffer_count_q <= 2'd2)
+        else $error("kernel engine: more than two words in the buffer");
+
+    // Four successive words a commit, one ack with the last
+    commit_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (macro_read_q & macro_write_q) == 2'b00)
+        else $error("kernel engine: a kernel macro read in a cycle of its commit");
+
+    commit_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                   (macro_write_q != 2'b00) & ~kernel_wr_ack |=> macro_write_q == $past(macro_write_q))
+        else $error("kernel engine: a commit's words are not written in successive cycles");
+
+    commit_one_ack: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                     kernel_wr_ack |-> kernel_wr_req & (macro_write_q != 2'b00)
+                                                       & ($past(macro_write_q, 3) == macro_write_q)
+                                                       & ($past(macro_write_q, 4) == 2'b00))
+        else $error("kernel engine: a commit acknowledged other than with its fourth word");
+
+    commit_ack_ends: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                      kernel_wr_ack |=> ~kernel_wr_ack & (macro_write_q == 2'b00))
+        else $error("kernel engine: a commit goes on after its ack");
 
 endmodule
