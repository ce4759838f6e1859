--- a/rtl/udc_axis_in.sv
+++ b/rtl/udc_axis_in.sv
@@ -40,6 +40,7 @@
 
     output logic        frame_error,
     output logic        input_idle,
+    output logic        input_offered,
     output logic        input_waiting
 );
 
@@ -357,7 +358,8 @@
 
     assign input_idle = ~in_frame & (row_kind == KindIdle) & at_row_start & ~pending;
 
-    // A beat at the port, in the port register or in the buffer
-    assign input_waiting = (s_axis_tvalid & ready) | push | head_valid;
+    // A beat at the port, and one in the port register or in the buffer
+    assign input_offered = s_axis_tvalid & ready;
+    assign input_waiting = push | head_valid;
 
 endmodule
--- a/rtl/udc_correct.sv
+++ b/rtl/udc_correct.sv
@@ -1,7 +1,9 @@
 // Subtract and blend: removes the correction sample from both pixels of the
 // output beat, adds the weighted luma detail of each pixel's 3x3 window and
 // rounds to U16.0 with a clamp. The beat takes its sample when it enters
-// stage 7, so a missing sample holds the whole pipeline.
+// stage 7, so a missing sample holds the whole pipeline. The window's
+// weighted sum is kept in carry-save form for a stage, and the rounded sum
+// is clamped a stage after it is formed.
 module udc_correct (
     input  logic         clk,
     input  logic         rst_n,
@@ -21,7 +23,7 @@
     // Correction sample
     input  logic [59:0]  corr_sample,
 
-    // Result, stage 10
+    // Result, stage 11
     output logic         result_valid,
     output logic [95:0]  result_pixels,
     output logic         result_user,
@@ -39,12 +41,40 @@
         end
     end
 
-    // Stage 7: subtraction and row sums
-    logic        s7_valid;
-    logic [2:0]  s7_flags;
-    logic [19:0] s7_difference [6];
-    logic [17:0] s7_row_sum [2][3];
-    logic [15:0] s7_centre [2];
+    // Blend weight
+    // A local copy, loaded with the other settings at the start-up clear,
+    // keeps the wire from the core control out of the multiply.
+    logic [7:0] blend_weight;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || core_init) begin
+            blend_weight <= cfg_blend_weight;
+        end
+    end
+
+    // Stage 7: the sample and the centre pixels, and the weighted window sum
+    // in carry-save form
+    // The sample comes from the correction banks across the die, so it is
+    // only registered here and the subtraction follows a stage later.
+    // The nine window terms, with weights 1, 2, 1 / 2, 4, 2 / 1, 2, 1, are
+    // reduced to a sum and a carry word by four levels of full adders. The
+    // largest sum, 16 * 65,535, fits in 20 bits.
+    logic         s7_valid;
+    logic [2:0]   s7_flags;
+    logic [59:0]  s7_sample;
+    logic [119:0] s7_pixels;
+    logic [19:0]  s7_window_sum [2];
+    logic [19:1]  s7_window_carry [2];
+    logic [15:0]  s7_centre [2];
+
+    function automatic logic [39:0] compress(logic [19:0] x, logic [19:0] y, logic [19:0] z);
+        logic [19:0] sum;
+        logic [19:0] carry;
+
+        sum = x ^ y ^ z;
+        carry = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b0};
+        return {carry, sum};
+    endfunction
 
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
@@ -61,39 +91,50 @@
         end
     end
 
-    for (genvar color = 0; color < 6; color++) begin : g_subtract
-        logic [20:0] difference;
-
-        assign difference = {1'b0, centre_pixels[20*color +: 20]} - {1'b0, corr_sample[20*(color % 3) +: 20]};
-
-        always_ff @(posedge clk) begin
-            if (advance && window_valid) begin
-                s7_difference[color] <= difference[20] ? 20'd0 : difference[19:0];
-            end
+    always_ff @(posedge clk) begin
+        if (advance && window_valid) begin
+            s7_sample <= corr_sample;
+            s7_pixels <= centre_pixels;
         end
     end
 
     for (genvar lane = 0; lane < 2; lane++) begin : g_window
-        for (genvar row = 0; row < 3; row++) begin : g_row_sum
-            always_ff @(posedge clk) begin
-                if (advance && window_valid) begin
-                    s7_row_sum[lane][row] <= 18'(luma[row][lane]) + {1'b0, luma[row][lane+1], 1'b0}
-                                           + 18'(luma[row][lane+2]);
-                end
+        logic [19:0] term [9];
+        logic [19:0] first [6];
+        logic [19:0] second [4];
+        logic [19:0] third [2];
+        logic [19:0] fourth [2];
+
+        for (genvar row = 0; row < 3; row++) begin : g_term
+            for (genvar column = 0; column < 3; column++) begin : g_column
+                localparam int Shift = ((row == 1) ? 1 : 0) + ((column == 1) ? 1 : 0);
+
+                assign term[3*row+column] = 20'(luma[row][lane+column]) << Shift;
             end
         end
 
+        // Nine terms to two
+        assign {first[1], first[0]} = compress(term[0], term[1], term[2]);
+        assign {first[3], first[2]} = compress(term[3], term[4], term[5]);
+        assign {first[5], first[4]} = compress(term[6], term[7], term[8]);
+        assign {second[1], second[0]} = compress(first[0], first[1], first[2]);
+        assign {second[3], second[2]} = compress(first[3], first[4], first[5]);
+        assign {third[1], third[0]} = compress(second[0], second[1], second[2]);
+        assign {fourth[1], fourth[0]} = compress(third[0], third[1], second[3]);
+
         always_ff @(posedge clk) begin
             if (advance && window_valid) begin
+                s7_window_sum[lane] <= fourth[0];
+                s7_window_carry[lane] <= fourth[1][19:1];
                 s7_centre[lane] <= luma[1][lane+1];
             end
         end
     end
 
-    // Stage 8: luma detail, in 1/16 luma steps
+    // Stage 8: subtraction, and the luma detail in 1/16 luma steps
     logic               s8_valid;
     logic [2:0]         s8_flags;
-    logic [19:0]        s8_difference [6];
+    logic [20:0]        s8_difference [6];
     logic signed [21:0] s8_detail [2];
 
     always_ff @(posedge clk) begin
@@ -107,27 +148,28 @@
     always_ff @(posedge clk) begin
         if (advance && s7_valid) begin
             s8_flags <= s7_flags;
-            s8_difference <= s7_difference;
+            for (int color = 0; color < 6; color++) begin
+                s8_difference[color] <= {1'b0, s7_pixels[20*color +: 20]} - {1'b0, s7_sample[20*(color % 3) +: 20]};
+            end
         end
     end
 
     for (genvar lane = 0; lane < 2; lane++) begin : g_detail
-        logic [21:0] weighted_sum;
-
-        assign weighted_sum = 22'(s7_row_sum[lane][0]) + {3'd0, s7_row_sum[lane][1], 1'b0}
-                            + 22'(s7_row_sum[lane][2]);
-
         always_ff @(posedge clk) begin
             if (advance && s7_valid) begin
-                s8_detail[lane] <= $signed({2'd0, s7_centre[lane], 4'd0}) - $signed(weighted_sum);
+                s8_detail[lane] <= $signed({2'd0, s7_centre[lane], 4'd0}) - $signed({2'd0, s7_window_sum[lane]})
+                                 - $signed({2'd0, s7_window_carry[lane], 1'b0});
             end
         end
     end
 
-    // Stage 9: weighted detail with its rounding term, and the output rounding term
+    // Stage 9: the difference floored at zero, and the weighted detail with
+    // its rounding term
+    // The output's rounding term, 8 in U16.4, rides on the blend as 8 * 256,
+    // which gives the same floor as adding it to the difference.
     logic               s9_valid;
     logic [2:0]         s9_flags;
-    logic [20:0]        s9_difference [6];
+    logic [19:0]        s9_difference [6];
     logic signed [30:0] s9_blend [2];
 
     always_ff @(posedge clk) begin
@@ -142,49 +184,76 @@
         if (advance && s8_valid) begin
             s9_flags <= s8_flags;
             for (int color = 0; color < 6; color++) begin
-                s9_difference[color] <= {1'b0, s8_difference[color]} + 21'd8;
+                s9_difference[color] <= s8_difference[color][20] ? 20'd0 : s8_difference[color][19:0];
             end
             for (int lane = 0; lane < 2; lane++) begin
-                s9_blend[lane] <= $signed({1'b0, cfg_blend_weight}) * s8_detail[lane] + 31'sd128;
+                s9_blend[lane] <= $signed({1'b0, blend_weight}) * s8_detail[lane] + 31'sd2176;
             end
         end
     end
 
-    // Stage 10: sum, shift and clamp
+    // Stage 10: sum and shift
+    // The sum lies between -65,279 and 130,815 after the shift, so 18 bits
+    // with sign hold it.
+    logic               s10_valid;
+    logic [2:0]         s10_flags;
+    logic signed [17:0] s10_scaled [6];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || core_init) begin
+            s10_valid <= 1'b0;
+        end else if (advance) begin
+            s10_valid <= s9_valid;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (advance && s9_valid) begin
+            s10_flags <= s9_flags;
+        end
+    end
+
+    for (genvar color = 0; color < 6; color++) begin : g_sum
+        logic signed [22:0] sum;
+
+        assign sum = $signed({3'd0, s9_difference[color]}) + 23'(s9_blend[color / 3] >>> 8);
+
+        always_ff @(posedge clk) begin
+            if (advance && s9_valid) begin
+                s10_scaled[color] <= 18'(sum >>> 4);
+            end
+        end
+    end
+
+    // Stage 11: clamp to U16.0
     logic result_enable;
 
-    assign result_enable = advance & s9_valid;
+    assign result_enable = advance & s10_valid;
 
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
             result_valid <= 1'b0;
         end else if (advance) begin
-            result_valid <= s9_valid;
+            result_valid <= s10_valid;
         end
     end
 
     always_ff @(posedge clk) begin
         if (result_enable) begin
-            {result_user, result_last, result_frame_end} <= s9_flags;
+            {result_user, result_last, result_frame_end} <= s10_flags;
         end
     end
 
     for (genvar color = 0; color < 6; color++) begin : g_clamp
-        logic signed [23:0] sum;
-        logic signed [19:0] scaled;
-
-        assign sum = $signed({3'd0, s9_difference[color]}) + 24'(s9_blend[color / 3] >>> 8);
-        assign scaled = 20'(sum >>> 4);
-
         always_ff @(posedge clk) begin
             if (result_enable) begin
-                result_pixels[16*color +: 16] <= scaled[19] ? 16'd0
-                                               : (scaled[18:16] != 3'd0) ? 16'hffff
-                                               : scaled[15:0];
+                result_pixels[16*color +: 16] <= s10_scaled[color][17] ? 16'd0
+                                               : s10_scaled[color][16] ? 16'hffff
+                                               : s10_scaled[color][15:0];
             end
         end
     end
 
-    assign busy = s7_valid | s8_valid | s9_valid | result_valid;
+    assign busy = s7_valid | s8_valid | s9_valid | s10_valid | result_valid;
 
 endmodule
--- a/rtl/udc_luma_window.sv
+++ b/rtl/udc_luma_window.sv
@@ -18,7 +18,9 @@
     input  logic         shade_output,
     input  logic [8:0]   shade_beat,
     input  logic         shade_solo,
-    input  logic [119:0] shade_pixels,
+    input  logic [29:0]  shade_luma_sum,
+    input  logic [31:0]  shade_luma_carry,
+    input  logic [1:0]   shade_luma_round,
     input  logic [11:0]  shade_out_row,
     input  logic [8:0]   shade_out_beat,
     input  logic         shade_first_row,
@@ -76,16 +78,17 @@
         end
     end
 
+    // The shading stage leaves the luma as a sum word, a carry word and the
+    // carry of the dropped fraction bits.
     for (genvar lane = 0; lane < 2; lane++) begin : g_luma
-        logic [21:0] weighted;
+        logic [15:0] luma;
 
-        assign weighted = 22'(shade_pixels[60*lane +: 20])
-                        + {1'b0, shade_pixels[60*lane+20 +: 20], 1'b0}
-                        + 22'(shade_pixels[60*lane+40 +: 20]);
+        assign luma = {1'b0, shade_luma_sum[15*lane +: 15]} + shade_luma_carry[16*lane +: 16]
+                    + 16'(shade_luma_round[lane]);
 
         always_ff @(posedge clk) begin
             if (advance && shade_input) begin
-                s4_luma[lane] <= 16'(weighted >> 6);
+                s4_luma[lane] <= luma;
             end
         end
     end
@@ -93,6 +96,7 @@
     // Line stores
     // Word layout: row y-1 even and odd beat in bits 31:0, row y-2 in 63:32
     // as read while row y arrives.
+    logic        read_wanted;
     logic        read_line;
     logic        read_pending;
     logic        queue_write;
@@ -105,16 +109,19 @@
     logic [15:0] even_luma [2];
     logic [7:0]  line_address;
 
-    assign read_line = advance & shade_column & ~shade_beat[0] & ~shade_solo;
+    // The address and write enable wait for the even beat's read whether or
+    // not the pipeline moves, so the advance reaches only the chip enable.
+    assign read_wanted = shade_column & ~shade_beat[0] & ~shade_solo;
+    assign read_line = advance & read_wanted;
     assign queue_write = advance & s4_column & s4_input & s4_beat[0];
-    assign write_line = write_pending & ~read_line;
-    assign line_address = read_line ? shade_beat[8:1] : write_address;
+    assign write_line = write_pending & ~read_wanted;
+    assign line_address = read_wanted ? shade_beat[8:1] : write_address;
 
     udc_sram_256x64 u_line_ram0 (
         .clk       (clk),
         .scan_en   (scan_en),
         .scan_mode (scan_mode),
-        .ce        (read_line | write_pending),
+        .ce        (read_line | write_line),
         .we        (write_line),
         .addr      (line_address),
         .wdata     (write_word[0]),
@@ -125,7 +132,7 @@
         .clk       (clk),
         .scan_en   (scan_en),
         .scan_mode (scan_mode),
-        .ce        (read_line | write_pending),
+        .ce        (read_line | write_line),
         .we        (write_line),
         .addr      (line_address),
         .wdata     (write_word[1]),
--- a/rtl/udc_pixel_path.sv
+++ b/rtl/udc_pixel_path.sv
@@ -61,11 +61,16 @@
     logic       stage_busy_q;
     logic       stage_work;
     logic [3:0] stage_hold_q;
+    logic       input_offered;
     logic       input_waiting;
     logic       stages_idle;
 
+    // A beat offered at the port opens the clock, but only registered
+    // causes reload the hold count. The beat is in the port register a cycle
+    // later and reloads it then, so the count never runs out first and the
+    // port stays off the count's path.
     assign stage_work = unit_wake | input_waiting | ~stages_idle;
-    assign stage_wake = stage_work | (stage_hold_q != 4'd0);
+    assign stage_wake = stage_work | input_offered | (stage_hold_q != 4'd0);
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -143,6 +148,7 @@
         .slot_last_beat  (slot_last_beat),
         .frame_error     (ev_frame_error),
         .input_idle      (input_idle),
+        .input_offered   (input_offered),
         .input_waiting   (input_waiting)
     );
 
@@ -154,6 +160,9 @@
     logic         shade_solo;
     logic         shade_abort;
     logic [119:0] shade_pixels;
+    logic [29:0]  shade_luma_sum;
+    logic [31:0]  shade_luma_carry;
+    logic [1:0]   shade_luma_round;
     logic [11:0]  shade_out_row;
     logic [8:0]   shade_out_beat;
     logic         shade_first_row;
@@ -198,6 +207,9 @@
         .shade_solo       (shade_solo),
         .shade_abort      (shade_abort),
         .shade_pixels     (shade_pixels),
+        .shade_luma_sum   (shade_luma_sum),
+        .shade_luma_carry (shade_luma_carry),
+        .shade_luma_round (shade_luma_round),
         .shade_out_row    (shade_out_row),
         .shade_out_beat   (shade_out_beat),
         .shade_first_row  (shade_first_row),
@@ -253,7 +265,9 @@
         .shade_output      (shade_output),
         .shade_beat        (shade_beat),
         .shade_solo        (shade_solo),
-        .shade_pixels      (shade_pixels),
+        .shade_luma_sum    (shade_luma_sum),
+        .shade_luma_carry  (shade_luma_carry),
+        .shade_luma_round  (shade_luma_round),
         .shade_out_row     (shade_out_row),
         .shade_out_beat    (shade_out_beat),
         .shade_first_row   (shade_first_row),
--- a/rtl/udc_shading.sv
+++ b/rtl/udc_shading.sv
@@ -1,4 +1,6 @@
 // Shading: per-color gain from the 32x32 tile, rounding and saturation.
+// The product is formed in three parts, added and rounded a stage later and
+// saturated in the last stage, which also starts the luma sum of each pixel.
 // The gain words are fetched ahead into a three-word buffer, walking the
 // raster that every frame follows, since frames are always completed to
 // their configured size. A word serves two beats, so the tile macros are
@@ -45,6 +47,9 @@
     output logic         shade_solo,
     output logic         shade_abort,
     output logic [119:0] shade_pixels,
+    output logic [29:0]  shade_luma_sum,
+    output logic [31:0]  shade_luma_carry,
+    output logic [1:0]   shade_luma_round,
     output logic [11:0]  shade_out_row,
     output logic [8:0]   shade_out_beat,
     output logic         shade_first_row,
@@ -258,14 +263,16 @@
     end
 
     // Stage 2: partial products
-    // The gain is split into its upper and lower five bits, and the round
-    // stage adds the two products, to keep a 16x10 multiply out of one cycle.
+    // The gain is split into its upper four and two lower groups of three
+    // bits, and the rounding stage adds the three products, to keep a 16x10
+    // multiply out of one cycle.
     logic                s2_column;
     logic                s2_input;
     logic                s2_output;
     logic [TagWidth-1:0] s2_tag;
-    logic [20:0]         s2_upper [6];
-    logic [20:0]         s2_lower [6];
+    logic [19:0]         s2_upper [6];
+    logic [18:0]         s2_middle [6];
+    logic [18:0]         s2_lower [6];
 
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
@@ -294,17 +301,59 @@
 
         always_ff @(posedge clk) begin
             if (advance && s1_input) begin
-                s2_upper[color] <= pixel * gain[9:5];
-                s2_lower[color] <= pixel * gain[4:0];
+                s2_upper[color] <= pixel * gain[9:6];
+                s2_middle[color] <= pixel * gain[5:3];
+                s2_lower[color] <= pixel * gain[2:0];
             end
         end
     end
 
-    // Stage 3: product U19.7 rounded to U16.4 and saturated
+    // Rounding stage: product U19.7 rounded half up to U16.4, not yet saturated
+    logic                round_column;
+    logic                round_input;
+    logic                round_output;
+    logic [TagWidth-1:0] round_tag;
+    logic [22:0]         round_value [6];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || core_init) begin
+            round_column <= 1'b0;
+            round_input <= 1'b0;
+            round_output <= 1'b0;
+        end else if (advance) begin
+            round_column <= s2_column;
+            round_input <= s2_input;
+            round_output <= s2_output;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (advance && (s2_column || s2_output)) begin
+            round_tag <= s2_tag;
+        end
+    end
+
+    for (genvar color = 0; color < 6; color++) begin : g_round
+        logic [25:0] product;
+
+        assign product = {s2_upper[color], 6'd0} + {4'd0, s2_middle[color], 3'd0} + 26'(s2_lower[color]) + 26'd4;
+
+        always_ff @(posedge clk) begin
+            if (advance && s2_input) begin
+                round_value[color] <= product[25:3];
+            end
+        end
+    end
+
+    // Stage 3: saturation to U16.4, and the luma in carry-save form
+    // The luma sum R + 2G + B is reduced to a sum and a carry word, and the
+    // carry out of its six fraction bits, which the shift drops, is resolved
+    // here. The luma window adds the three parts.
     logic                s3_column;
     logic                s3_input;
     logic                s3_output;
     logic [TagWidth-1:0] s3_tag;
+    logic [19:0]         saturated [6];
 
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
@@ -312,28 +361,48 @@
             s3_input <= 1'b0;
             s3_output <= 1'b0;
         end else if (advance) begin
-            s3_column <= s2_column;
-            s3_input <= s2_input;
-            s3_output <= s2_output;
+            s3_column <= round_column;
+            s3_input <= round_input;
+            s3_output <= round_output;
         end
     end
 
     always_ff @(posedge clk) begin
-        if (advance && (s2_column || s2_output)) begin
-            s3_tag <= s2_tag;
+        if (advance && (round_column || round_output)) begin
+            s3_tag <= round_tag;
         end
     end
 
-    for (genvar color = 0; color < 6; color++) begin : g_round
-        logic [26:0] product;
-        logic [23:0] rounded;
+    for (genvar color = 0; color < 6; color++) begin : g_saturate
+        assign saturated[color] = (round_value[color][22:20] != 3'd0) ? 20'hfffff : round_value[color][19:0];
 
-        assign product = {1'b0, s2_upper[color], 5'd0} + 27'(s2_lower[color]) + 27'd4;
-        assign rounded = 24'(product >> 3);
+        always_ff @(posedge clk) begin
+            if (advance && round_input) begin
+                shade_pixels[20*color +: 20] <= saturated[color];
+            end
+        end
+    end
+
+    for (genvar lane = 0; lane < 2; lane++) begin : g_luma
+        logic [20:0] red;
+        logic [20:0] green;
+        logic [20:0] blue;
+        logic [20:0] sum;
+        logic [20:0] carry;
+        logic [6:0]  fraction;
+
+        assign red = {1'b0, saturated[3*lane]};
+        assign green = {saturated[3*lane+1], 1'b0};
+        assign blue = {1'b0, saturated[3*lane+2]};
+        assign sum = red ^ green ^ blue;
+        assign carry = (red & green) | (red & blue) | (green & blue);
+        assign fraction = {1'b0, sum[5:0]} + {1'b0, carry[4:0], 1'b0};
 
         always_ff @(posedge clk) begin
-            if (advance && s2_input) begin
-                shade_pixels[20*color +: 20] <= (rounded[23:20] != 4'd0) ? 20'hfffff : rounded[19:0];
+            if (advance && round_input) begin
+                shade_luma_sum[15*lane +: 15] <= sum[20:6];
+                shade_luma_carry[16*lane +: 16] <= carry[20:5];
+                shade_luma_round[lane] <= fraction[6];
             end
         end
     end
@@ -344,6 +413,7 @@
     assign {shade_beat, shade_solo, shade_abort, shade_out_row, shade_out_beat,
             shade_first_row, shade_last_row, shade_first_beat, shade_last_beat} = s3_tag;
 
-    assign busy = s1_column | s1_output | s2_column | s2_output | s3_column | s3_output;
+    assign busy = s1_column | s1_output | s2_column | s2_output | round_column | round_output
+                | s3_column | s3_output;
 
 endmodule
