--- a/rtl/udc_bank_pipe.sv
+++ b/rtl/udc_bank_pipe.sv
@@ -4,6 +4,13 @@
 // goes out are kept with their sums, and the youngest one at the same address
 // replaces the read data. Zero writes (sweeps and clears) take part in this
 // like any other write.
+//
+// Successive operations on one word close a loop through the stage 2 adder
+// in one cycle. Stage 1 therefore settles every source but that one: it
+// takes the older sums or a zero into a register of its own, and stage 2
+// only chooses between that, the read data and its own last sum, with one
+// select copy per color. A zero write keeps its stage 3 sum and carries the
+// zero as a flag, which the write data and the history apply.
 module udc_bank_pipe (
     input  logic        clk,
     input  logic        rst_n,
@@ -13,7 +20,7 @@
     input  logic [6:0]  op_address,
 
     input  logic [59:0] read_data,
-    input  logic [56:0] product,
+    input  logic [53:0] product,
 
     output logic        write_en,
     output logic [6:0]  write_address,
@@ -45,45 +52,62 @@
     logic        add2_q;
     logic        zero2_q;
     logic [6:0]  address2_q;
-    logic [2:0]  forward2_q;
-    logic [56:0] product2_q;
+    logic [2:0]  loop2_q;
+    logic [2:0]  older2_q;
+    logic [53:0] product2_q;
     logic [59:0] memory2_q;
+    logic [59:0] history2_q;
 
     logic        write3_q;
+    logic        zero3_q;
     logic [6:0]  address3_q;
     logic [59:0] sum3_q;
+    logic [59:0] written3;
 
     logic        write4_q;
     logic [6:0]  address4_q;
     logic [59:0] sum4_q;
 
-    logic [59:0] sum5_q;
-
     logic        write2;
     logic [2:0]  match;
-    logic [2:0]  forward;
+    logic        loop;
+    logic        older;
+    logic [59:0] history;
 
     assign write2 = add2_q | zero2_q;
+    assign written3 = zero3_q ? 60'd0 : sum3_q;
 
     assign match[0] = write2 & (address2_q == address1_q);
     assign match[1] = write3_q & (address3_q == address1_q);
     assign match[2] = write4_q & (address4_q == address1_q);
 
-    // Youngest write first
-    assign forward[0] = match[0];
-    assign forward[1] = match[1] & ~match[0];
-    assign forward[2] = match[2] & ~match[1] & ~match[0];
+    // Youngest write first. Only an add in stage 2 feeds the loop; a zero
+    // there, or an older write, is settled here.
+    assign loop = match[0] & add2_q;
+    assign older = match[0] | match[1] | match[2];
+
+    always_comb begin
+        if (match[0]) begin
+            history = 60'd0;
+        end else if (match[1]) begin
+            history = written3;
+        end else begin
+            history = sum4_q;
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             add2_q <= 1'b0;
             zero2_q <= 1'b0;
             write3_q <= 1'b0;
+            zero3_q <= 1'b0;
             write4_q <= 1'b0;
         end else if (add1_q | zero1_q | write2 | write3_q | write4_q) begin
             add2_q <= add1_q;
             zero2_q <= zero1_q;
             write3_q <= write2;
+            zero3_q <= zero2_q;
             write4_q <= write3_q;
         end
     end
@@ -96,34 +120,41 @@
 
     always_ff @(posedge clk) begin
         if (add1_q) begin
-            forward2_q <= forward;
+            loop2_q <= {3{loop}};
+            older2_q <= {3{older & ~loop}};
             product2_q <= product;
             memory2_q <= read_data;
+            history2_q <= history;
         end
     end
 
-    // Stage 2 add: A + ((I * k + 32) >> 6), saturated per color
-    logic [59:0] operand;
+    // Stage 2 add: A + round(I * k), saturated per color, as a carry-select
+    // add over the low ten bits and the high ten
     logic [59:0] sum2;
 
     always_comb begin
-        operand = memory2_q;
-        if (forward2_q[0]) begin
-            operand = sum3_q;
-        end else if (forward2_q[1]) begin
-            operand = sum4_q;
-        end else if (forward2_q[2]) begin
-            operand = sum5_q;
-        end
-    end
-
-    always_comb begin
         for (int color = 0; color < 3; color++) begin
-            logic [20:0] total;
-            total = {1'b0, operand[20*color +: 20]}
-                  + {3'b000, product2_q[19*color + 1 +: 18]}
-                  + {20'd0, product2_q[19*color]};
-            sum2[20*color +: 20] = total[20] ? 20'hfffff : total[19:0];
+            logic [19:0] operand;
+            logic [17:0] addend;
+            logic [10:0] low;
+            logic [10:0] high_carry0;
+            logic [10:0] high_carry1;
+            logic [10:0] high;
+
+            if (loop2_q[color]) begin
+                operand = sum3_q[20*color +: 20];
+            end else if (older2_q[color]) begin
+                operand = history2_q[20*color +: 20];
+            end else begin
+                operand = memory2_q[20*color +: 20];
+            end
+            addend = product2_q[18*color +: 18];
+
+            low = {1'b0, operand[9:0]} + {1'b0, addend[9:0]};
+            high_carry0 = {1'b0, operand[19:10]} + {3'b000, addend[17:10]};
+            high_carry1 = {1'b0, operand[19:10]} + {3'b000, addend[17:10]} + 11'd1;
+            high = low[10] ? high_carry1 : high_carry0;
+            sum2[20*color +: 20] = high[10] ? 20'hfffff : {high[9:0], low[9:0]};
         end
     end
 
@@ -131,25 +162,19 @@
     always_ff @(posedge clk) begin
         if (write2) begin
             address3_q <= address2_q;
-            sum3_q <= zero2_q ? 60'd0 : sum2;
+            sum3_q <= sum2;
         end
     end
 
     always_ff @(posedge clk) begin
         if (write3_q) begin
             address4_q <= address3_q;
-            sum4_q <= sum3_q;
-        end
-    end
-
-    always_ff @(posedge clk) begin
-        if (write4_q) begin
-            sum5_q <= sum4_q;
+            sum4_q <= written3;
         end
     end
 
     assign write_en = write3_q;
     assign write_address = address3_q;
-    assign write_data = {4'd0, sum3_q};
+    assign write_data = {4'd0, written3};
 
 endmodule
--- a/rtl/udc_corr_banks.sv
+++ b/rtl/udc_corr_banks.sv
@@ -43,7 +43,7 @@
     input  logic [7:0]           bank_valid,
     input  logic                 bank_sweep,
     input  logic [7:0][6:0]      bank_address,
-    input  logic [7:0][56:0]     bank_product,
+    input  logic [7:0][53:0]     bank_product,
 
     input  logic                 frame_running,
     output logic                 rebuild_toggle
@@ -366,6 +366,8 @@
     logic land_load;
     logic land_tail;
     logic land_group;
+    logic land_tail_data;
+    logic land_group_data;
     logic t_valid_next;
     logic t_row0_next;
     logic sample_valid_next;
@@ -385,6 +387,13 @@
     assign land_tail = land_load & (stage_last_q[2] == 3'd0);
     assign land_group = land_load & (stage_last_q[2] != 3'd0);
 
+    // The landing registers load whether or not a rebuild drops the group in
+    // the same cycle, so that their enables come from registers alone. T or B
+    // is empty whenever a group lands in it, and the dropped group's valid
+    // stays clear.
+    assign land_tail_data = land_q & ~stage_drop_q[2] & (stage_last_q[2] == 3'd0);
+    assign land_group_data = land_q & ~stage_drop_q[2] & (stage_last_q[2] != 3'd0);
+
     always_comb begin
         sample_valid_next = consume ? (a_valid_q | t_valid_q | b_valid_q) : sample_valid_q;
         sample_row0_next = load_from_a ? a_row0_q : load_from_t ? t_row0_q : load_from_b ? b_row0_q
@@ -456,14 +465,14 @@
     end
 
     always_ff @(posedge clk) begin
-        if (land_tail) begin
+        if (land_tail_data) begin
             t_data_q <= bank_read_data[0][59:0];
             t_row0_q <= stage_row0_q[2];
         end
     end
 
     always_ff @(posedge clk) begin
-        if (land_group) begin
+        if (land_group_data) begin
             for (int b = 0; b < 8; b++) begin
                 b_data_q[b] <= bank_read_data[b][59:0];
             end
--- a/rtl/udc_correction.sv
+++ b/rtl/udc_correction.sv
@@ -50,10 +50,13 @@
     // The level rises a cycle ahead of work, since the pixel path's own level
     // is taken before its register, and it stays up for eight cycles after the
     // banks and the engine have settled, which covers the bank pipelines.
+    // The pixel path's level arrives late in the cycle, so it reaches the
+    // hold count a cycle later, through pixel_wake_q, which loads one less.
     localparam int UnitHold = 8;
 
     logic       unit_busy_q;
     logic       unit_work;
+    logic       pixel_wake_q;
     logic       unit_wake_next;
     logic [3:0] unit_hold_q;
     logic       banks_active;
@@ -62,17 +65,21 @@
     logic       engine_clk;
     logic       banks_clk;
 
-    assign unit_work = unit_wake | pixel_wake | kernel_wr_req | banks_active | engine_active;
-    assign unit_wake_next = unit_work | (unit_hold_q != 4'd0);
+    assign unit_work = unit_wake | kernel_wr_req | banks_active | engine_active;
+    assign unit_wake_next = unit_work | pixel_wake | pixel_wake_q | (unit_hold_q != 4'd0);
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             unit_busy_q <= 1'b1;
+            pixel_wake_q <= 1'b0;
             unit_hold_q <= 4'(UnitHold);
         end else begin
             unit_busy_q <= unit_wake_next;
+            pixel_wake_q <= pixel_wake;
             if (unit_work) begin
                 unit_hold_q <= 4'(UnitHold);
+            end else if (pixel_wake_q) begin
+                unit_hold_q <= 4'(UnitHold - 1);
             end else if (unit_hold_q != 4'd0) begin
                 unit_hold_q <= unit_hold_q - 4'd1;
             end
@@ -129,7 +136,7 @@
     logic [7:0]       bank_valid;
     logic             bank_sweep;
     logic [7:0][6:0]  bank_address;
-    logic [7:0][56:0] bank_product;
+    logic [7:0][53:0] bank_product;
 
     udc_highlight_store u_highlight_store (
         .clk            (store_clk),
--- a/rtl/udc_kernel_engine.sv
+++ b/rtl/udc_kernel_engine.sv
@@ -5,7 +5,9 @@
 // The record walker runs ahead into a small queue. Everything from the lanes
 // to the bank requests holds in a fetch cycle, when the subtractor owns the
 // bank read ports, and kernel reads are timed around the fetches so that the
-// kernel register is never reloaded under a held lane.
+// kernel register is never reloaded under a held lane. A request waits one
+// stage beside the lanes' partial products, so that its product is
+// registered when the bank reads.
 module udc_kernel_engine #(
     parameter int KERNEL_LANES = 8
 ) (
@@ -49,7 +51,7 @@
     output logic [7:0]           bank_valid,
     output logic                 bank_sweep,
     output logic [7:0][6:0]      bank_address,
-    output logic [7:0][56:0]     bank_product
+    output logic [7:0][53:0]     bank_product
 );
 
     localparam int LANES = KERNEL_LANES;
@@ -68,7 +70,9 @@
     logic        sweep_q;
     logic        sweep_both_q;
     logic        parity_q;
-    logic [10:0] row_q;
+    logic [11:0] row_last_q;
+    logic [10:0] row_cover_q;
+    logic [10:0] row_pass_q;
     logic        list_q;
     logic [6:0]  sweep_word_q;
     logic [8:0]  first_record_q;
@@ -114,7 +118,9 @@
         if (job_start) begin
             sweep_both_q <= job_both;
             parity_q <= job_parity;
-            row_q <= job_row;
+            row_last_q <= {1'b0, job_row} + 12'd8;
+            row_cover_q <= (job_row < 11'd7) ? 11'd0 : job_row - 11'd7;
+            row_pass_q <= (job_row < 11'd6) ? 11'd0 : job_row - 11'd6;
             list_q <= job_list;
         end
     end
@@ -127,7 +133,10 @@
 
     // Record walker
     // The walk starts where the last row's walk left the highlights that
-    // ended above it, and stops at the first record below the row.
+    // ended above it, and stops at the first record below the row. A record
+    // at y covers row r for r + 8 - y from 0 to 15, and the walk has passed
+    // it for good from 15 on. The row's limits are taken at the job start, so
+    // each test is one compare of y.
     logic        walk_q;
     logic        request_q;
     logic [8:0]  pointer_q;
@@ -139,7 +148,8 @@
     logic [8:0]  length;
     logic        grant;
 
-    logic [12:0] distance;
+    logic [10:0] record_y;
+    logic [3:0]  kernel_row;
     logic        beyond;
     logic        covered;
     logic        passing;
@@ -148,28 +158,46 @@
     logic        pop;
     logic [2:0]  queue_count_q;
     logic [2:0]  queue_count_next;
+    logic [2:0]  queue_claimed;
     logic        got_next;
     logic        record_valid_next;
     logic [8:0]  pointer_after;
     logic        request_next;
     logic        walk_drained;
 
-    assign length = list_length[list_q];
+    // List length, a cycle old during the walk
+    // A list grows while row 0 of the next frame is built from it, but only
+    // by records far below that row, so a walk that ends a cycle early there
+    // loses nothing. The register keeps the list select out of the walk's
+    // end test.
+    logic [8:0] length_q;
+
+    always_ff @(posedge clk) begin
+        if (job_start | walk_q) begin
+            length_q <= list_length[job_start ? job_list : list_q];
+        end
+    end
+
+    assign length = length_q;
     assign grant = request_q & list_read_grant;
 
-    assign distance = {2'b00, row_q} + 13'd8 - {2'b00, record_q[21:11]};
-    assign beyond = distance[12];
-    assign covered = ~beyond & (distance[11:4] == 8'd0);
-    assign passing = ~beyond & (distance[11:0] >= 12'd15);
+    assign record_y = record_q[21:11];
+    assign kernel_row = row_last_q[3:0] - record_y[3:0];
+    assign beyond = {1'b0, record_y} > row_last_q;
+    assign covered = ~beyond & (record_y >= row_cover_q);
+    assign passing = ~beyond & (record_y < row_pass_q);
     assign stop = walk_q & record_valid_q & beyond;
     assign push = walk_q & record_valid_q & covered;
 
     assign got_next = grant & ~stop & ~flush;
     assign record_valid_next = got_q & ~stop & ~flush;
     assign queue_count_next = queue_count_q + {2'b00, push} - {2'b00, pop};
+    assign queue_claimed = queue_count_q + {2'b00, push};
     assign pointer_after = pointer_q + {8'd0, grant};
     assign walk_drained = ~request_q & ~got_q & ~record_valid_q & (pointer_q >= length);
 
+    // A slot that a kernel read frees counts for the walker only from the
+    // next cycle, which keeps the read issue out of the request's path.
     always_comb begin
         if (~walk_q | stop | flush) begin
             request_next = 1'b0;
@@ -177,7 +205,7 @@
             request_next = 1'b1;
         end else begin
             request_next = (pointer_after < length)
-                         & ({2'b00, got_next} + {2'b00, record_valid_next} + queue_count_next < 3'(DEPTH));
+                         & ({2'b00, got_next} + {2'b00, record_valid_next} + queue_claimed < 3'(DEPTH));
         end
     end
 
@@ -254,7 +282,7 @@
 
     assign quadrant = {record_q[21:10] >= cfg_centre_y, record_q[9:0] >= cfg_centre_x};
     assign first_sample = {2'b00, record_q[9:1]} - 11'd8;
-    assign push_entry = {quadrant, distance[3:0], first_sample, record_q[63:22]};
+    assign push_entry = {quadrant, kernel_row, first_sample, record_q[63:22]};
     assign head = queue_q[queue_read_q];
 
     always_ff @(posedge clk) begin
@@ -275,9 +303,30 @@
         end
     end
 
+    // Queue slot writes
+    // The slot that the next record would take is opened a cycle ahead, as
+    // soon as the record is on its way from the list, and takes the record
+    // whether or not it is pushed. That slot is free, since the walker asks
+    // for a record only with room for it, and an entry that is not pushed is
+    // never read. The slot enables thus come straight from registers.
+    logic [DEPTH-1:0] slot_open_q;
+    logic [1:0]       queue_write_next;
+
+    assign queue_write_next = flush ? 2'd0 : queue_write_q + {1'b0, push};
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            slot_open_q <= '0;
+        end else if (got_q | (slot_open_q != '0)) begin
+            for (int i = 0; i < DEPTH; i++) begin
+                slot_open_q[i] <= got_q & ~flush & (queue_write_next == 2'(i));
+            end
+        end
+    end
+
     always_ff @(posedge clk) begin
         for (int i = 0; i < DEPTH; i++) begin
-            if (push && queue_write_q == 2'(i)) begin
+            if (slot_open_q[i]) begin
                 queue_q[i] <= push_entry;
             end
         end
@@ -293,6 +342,7 @@
     logic        capture_q;
     logic [5:0]  read_address_q;
     logic [10:0] hold_first_q;
+    logic [11:0] hold_room_q;
     logic [41:0] hold_intensity_q;
     logic [4:0]  busy;
 
@@ -325,6 +375,13 @@
         end
     end
 
+    // Samples from the first one to the row's end, taken while the kernel row is read
+    always_ff @(posedge clk) begin
+        if (read_q) begin
+            hold_room_q <= {2'b00, half_width} - {hold_first_q[10], hold_first_q};
+        end
+    end
+
     // Kernel table writes, in cycles with no read
     logic       write_q;
     logic       write_half_q;
@@ -401,34 +458,39 @@
 
     // Lane schedule
     // Step c of a highlight hands tap L*c + j to lane j, for sample
-    // base + j with base = first sample + L*c.
+    // base + j with base = first sample + L*c. The samples left in the row
+    // from base on (room) are counted down beside base, so each lane's test
+    // is a compare with a constant.
     logic                    execute;
     logic [10:0]             base_q;
+    logic [11:0]             room_q;
     logic [LANES-1:0]        mask_q;
     logic [41:0]             intensity_q;
     logic [10:0]             base_next;
+    logic [11:0]             room_next;
     logic [3:0]              step_next;
     logic [LANES-1:0]        mask_next;
     logic [LANES-1:0]        mask_first;
     logic [LANES-1:0]        mask_later;
 
+    // Lane j of a step with base b takes sample b + offset + j
     function automatic logic [LANES-1:0] lane_mask(input logic [3:0] step, input logic [10:0] base,
-                                                   input logic [9:0] limit);
+                                                   input logic [11:0] room, input int offset);
         logic [LANES-1:0] mask;
         for (int j = 0; j < LANES; j++) begin
-            logic [11:0] sample;
-            sample = {base[10], base} + 12'(j);
-            mask[j] = (8'(step) * 8'(LANES) + 8'(j) < 8'd16) & ~sample[11] & (sample[10:0] < {1'b0, limit});
+            mask[j] = (8'(step) * 8'(LANES) + 8'(j) < 8'd16)
+                    & ($signed({base[10], base}) >= $signed(12'(-(offset + j))))
+                    & ($signed(room) > $signed(12'(offset + j)));
         end
         return mask;
     endfunction
 
     assign execute = active_q & advance;
-    // Both masks are formed in parallel, so the late capture only selects
     assign step_next = capture_q ? 4'd0 : step_q + 4'd1;
     assign base_next = capture_q ? hold_first_q : base_q + 11'(LANES);
-    assign mask_first = lane_mask(4'd0, hold_first_q, half_width);
-    assign mask_later = lane_mask(step_q + 4'd1, base_q + 11'(LANES), half_width);
+    assign room_next = capture_q ? hold_room_q : room_q - 12'(LANES);
+    assign mask_first = lane_mask(4'd0, hold_first_q, hold_room_q, 0);
+    assign mask_later = lane_mask(step_q + 4'd1, base_q, room_q, LANES);
     assign mask_next = capture_q ? mask_first : mask_later;
 
     always_ff @(posedge clk) begin
@@ -452,6 +514,7 @@
     always_ff @(posedge clk) begin
         if (capture_q | execute) begin
             base_q <= base_next;
+            room_q <= room_next;
             mask_q <= mask_next;
         end
     end
@@ -463,7 +526,8 @@
     end
 
     // Lanes
-    logic [LANES-1:0][56:0] lane_product;
+    logic [LANES-1:0][53:0] lane_product;
+    logic [LANES-1:0]       lane_partial;
 
     for (genvar j = 0; j < LANES; j++) begin : gen_lane
         logic [29:0] tap;
@@ -478,23 +542,31 @@
         end
 
         udc_kernel_lane u_lane (
-            .clk       (clk),
-            .rst_n     (rst_n),
-            .flush     (flush),
-            .advance   (advance),
-            .load      (execute & mask_q[j]),
-            .tap       (tap),
-            .intensity (intensity_q),
-            .product   (lane_product[j])
+            .clk           (clk),
+            .rst_n         (rst_n),
+            .flush         (flush),
+            .advance       (advance),
+            .load          (execute & mask_q[j]),
+            .tap           (tap),
+            .intensity     (intensity_q),
+            .partial_valid (lane_partial[j]),
+            .product       (lane_product[j])
         );
     end
 
     // Bank requests
     // Bank b takes sample base + ((b - base) mod 8), whose word is
-    // (base >> 3) + 1 where b lies below base mod 8.
+    // (base >> 3) + 1 where b lies below base mod 8. A request waits in
+    // the request stage while its lanes form the partial products, and goes
+    // to the banks with them, so that the bank still writes three cycles
+    // after its read and compares with three writes.
     logic [7:0]      request_mask;
     logic [7:0][6:0] request_address;
-    logic [2:0]      operand_shift_q;
+    logic [7:0]      request_valid_q;
+    logic            request_sweep_q;
+    logic [7:0][6:0] request_address_q;
+    logic [2:0]      request_shift_q;
+    logic [2:0]      issue_shift_q;
     logic [2:0]      product_shift_q;
 
     udc_lane_rotator #(
@@ -515,54 +587,99 @@
         end
     end
 
+    // Request stage
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            bank_valid <= 8'd0;
-            bank_sweep <= 1'b0;
+            request_valid_q <= 8'd0;
+            request_sweep_q <= 1'b0;
         end else if (flush | advance) begin
             if (flush) begin
-                bank_valid <= 8'd0;
+                request_valid_q <= 8'd0;
             end else if (execute) begin
-                bank_valid <= request_mask;
-                bank_sweep <= 1'b0;
+                request_valid_q <= request_mask;
+                request_sweep_q <= 1'b0;
             end else if (sweep_step) begin
-                bank_valid <= 8'hff;
-                bank_sweep <= 1'b1;
+                request_valid_q <= 8'hff;
+                request_sweep_q <= 1'b1;
             end else begin
-                bank_valid <= 8'd0;
+                request_valid_q <= 8'd0;
             end
         end
     end
 
     always_ff @(posedge clk) begin
         if (execute | sweep_step) begin
-            bank_address <= request_address;
+            request_address_q <= request_address;
         end
     end
 
     always_ff @(posedge clk) begin
         if (execute) begin
-            operand_shift_q <= base_q[2:0];
+            request_shift_q <= base_q[2:0];
+        end
+    end
+
+    // Bank request, issued with the partial products
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            bank_valid <= 8'd0;
+            bank_sweep <= 1'b0;
+        end else if (flush | advance) begin
+            if (flush) begin
+                bank_valid <= 8'd0;
+            end else begin
+                bank_valid <= request_valid_q;
+                bank_sweep <= request_sweep_q;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (advance & (|request_valid_q)) begin
+            bank_address <= request_address_q;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (advance & ~request_sweep_q & (|request_valid_q)) begin
+            issue_shift_q <= request_shift_q;
         end
     end
 
     always_ff @(posedge clk) begin
         if (advance & ~bank_sweep & (|bank_valid)) begin
-            product_shift_q <= operand_shift_q;
+            product_shift_q <= issue_shift_q;
         end
     end
 
-    // Products to the banks, summed and rotated in the cycle after the bank read
+    // Each bank read of a build meets the partial products of its lane
+    logic [7:0] issue_lanes;
+
+    udc_lane_rotator #(
+        .LANES (LANES),
+        .WIDTH (1)
+    ) u_issue_rotator (
+        .lane_data (lane_partial),
+        .shift     (issue_shift_q),
+        .bank_data (issue_lanes)
+    );
+
+    products_in_step: assert property (@(posedge clk) disable iff (!rst_n)
+        advance & ~bank_sweep |-> (bank_valid & ~issue_lanes) == 8'd0)
+        else $error("kernel engine: a bank request issued without its lane's partial products");
+
+    // Products to the banks, rotated in the cycle after the bank read
     udc_lane_rotator #(
         .LANES (LANES),
-        .WIDTH (57)
+        .WIDTH (54)
     ) u_product_rotator (
         .lane_data (lane_product),
         .shift     (product_shift_q),
         .bank_data (bank_product)
     );
 
+    // A row's last request has left the engine when both request stages are empty
     assign engine_empty = ~walk_q & (queue_count_q == 3'd0) & ~read_q & ~capture_q & ~active_q
-                        & ~sweep_q & (bank_valid == 8'd0);
+                        & ~sweep_q & (request_valid_q == 8'd0) & (bank_valid == 8'd0);
 
 endmodule
--- a/rtl/udc_kernel_lane.sv
+++ b/rtl/udc_kernel_lane.sv
@@ -1,11 +1,10 @@
-// One kernel lane: operand registers and three 14x10 multipliers. The
-// operands load only for a tap that lands inside the row, so an idle lane's
-// multipliers hold still. Each multiply is split over two cycles: the
-// products of the intensity with the low and high five bits of the tap are
-// registered, and their sum is formed in the next cycle ahead of the
-// rotator. Only bits 23:5 of the product are kept, which is all that the
-// rounding (I * k + 32) >> 6 needs, and bits 23:5 of lo + (hi << 5) are
-// hi + lo[18:5] with no carry from below.
+// One kernel lane: operand registers and, for each color, four 7x5
+// multipliers over the halves of the intensity and of the tap. The operands
+// load only for a tap that lands inside the row, so an idle lane's
+// multipliers hold still. The four partial products are registered, and
+// their sum with the rounding, (I * k + 32) >> 6, is registered a cycle
+// later, ahead of the rotator. The lowest partial product keeps only its
+// bits 11:5, since nothing else reaches bits 4:0 of the full product.
 module udc_kernel_lane (
     input  logic        clk,
     input  logic        rst_n,
@@ -14,7 +13,8 @@
     input  logic        load,
     input  logic [29:0] tap,
     input  logic [41:0] intensity,
-    output logic [56:0] product
+    output logic        partial_valid,
+    output logic [53:0] product
 );
 
     logic        operand_valid;
@@ -38,46 +38,88 @@
     end
 
     // Partial products
+    // Intensity I = Ih * 128 + Il and tap k = kh * 32 + kl, so that
+    // I * k = Il * kl + Ih * kl * 128 + Il * kh * 32 + Ih * kh * 4096.
     logic             multiply;
-    logic [2:0][18:0] low_next;
-    logic [2:0][18:0] high_next;
-    logic [2:0][13:0] low_q;
-    logic [2:0][18:0] high_q;
+    logic [2:0][11:0] low_low_next;
+    logic [2:0][6:0]  low_low_q;
+    logic [2:0][11:0] high_low_q;
+    logic [2:0][11:0] low_high_q;
+    logic [2:0][11:0] high_high_q;
 
     assign multiply = operand_valid & advance;
 
     always_comb begin
         for (int color = 0; color < 3; color++) begin
-            low_next[color] = operand_intensity[14*color +: 14] * operand_tap[10*color +: 5];
-            high_next[color] = operand_intensity[14*color +: 14] * operand_tap[10*color + 5 +: 5];
+            low_low_next[color] = operand_intensity[14*color +: 7] * operand_tap[10*color +: 5];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            partial_valid <= 1'b0;
+        end else if (flush | (advance & (partial_valid | operand_valid))) begin
+            partial_valid <= operand_valid & ~flush;
         end
     end
 
     always_ff @(posedge clk) begin
         if (multiply) begin
             for (int color = 0; color < 3; color++) begin
-                low_q[color] <= low_next[color][18:5];
-                high_q[color] <= high_next[color];
+                low_low_q[color] <= low_low_next[color][11:5];
+                high_low_q[color] <= operand_intensity[14*color + 7 +: 7] * operand_tap[10*color +: 5];
+                low_high_q[color] <= operand_intensity[14*color +: 7] * operand_tap[10*color + 5 +: 5];
+                high_high_q[color] <= operand_intensity[14*color + 7 +: 7] * operand_tap[10*color + 5 +: 5];
             end
         end
     end
 
-    // Final sum
+    // Bits 4:0 of the lowest partial product do not reach the rounded product
+    // verilator lint_off UNUSEDSIGNAL
+    logic [2:0][4:0] low_low_unused;
+    // verilator lint_on UNUSEDSIGNAL
+
     always_comb begin
         for (int color = 0; color < 3; color++) begin
-            product[19*color +: 19] = high_q[color] + {5'd0, low_q[color]};
+            low_low_unused[color] = low_low_next[color][4:0];
         end
     end
 
-    // Bits 4:0 of the low product do not reach the rounded product
+    // Rounded sum
+    // Counted from bit 5 of I * k, the rounding adds 1 at bit 0 and the
+    // product is bits 18:1 of the sum, which stays below 2^19.
+    logic [2:0][18:0] rounding_sum;
+    logic [2:0][17:0] product_q;
+
+    always_comb begin
+        for (int color = 0; color < 3; color++) begin
+            rounding_sum[color] = {12'd0, low_low_q[color]}
+                                + {5'd0, high_low_q[color], 2'b00}
+                                + {7'd0, low_high_q[color]}
+                                + {high_high_q[color], 7'd0}
+                                + 19'd1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (advance & partial_valid) begin
+            for (int color = 0; color < 3; color++) begin
+                product_q[color] <= rounding_sum[color][18:1];
+            end
+        end
+    end
+
+    // Bit 0 of the rounding sum is dropped by the shift
     // verilator lint_off UNUSEDSIGNAL
-    logic [2:0][4:0] low_unused;
+    logic [2:0] rounding_unused;
     // verilator lint_on UNUSEDSIGNAL
 
     always_comb begin
         for (int color = 0; color < 3; color++) begin
-            low_unused[color] = low_next[color][4:0];
+            rounding_unused[color] = rounding_sum[color][0];
         end
     end
 
+    assign product = product_q;
+
 endmodule
