Pixel path: per-stage clock gates below the stage clock, each opened by the registered valid of the stage before, so that at half rate the stage clocks and the synthesis gates below them skip the empty beats, and the tile address rests between reads.

diff --git a/rtl/udc_axis_in.sv b/rtl/udc_axis_in.sv
index 294c031..67d6594 100644
--- a/rtl/udc_axis_in.sv
+++ b/rtl/udc_axis_in.sv
@@ -4,11 +4,14 @@
 // output beat one column behind it, or only closes the previous output row.
 // The framing checks run on the buffer head and decide padding and drops.
 // The port registers and the ready run on the free clock, the rest on the
-// path's stage clock, which stops while the path holds nothing.
+// path's stage clock, which stops while the path holds nothing. The buffer
+// words and the slot payload have clocks of their own below it, open only in
+// cycles where they can load.
 module udc_axis_in (
     input  logic        clk,
     input  logic        stage_clk,
     input  logic        rst_n,
+    input  logic        scan_mode,
     input  logic        advance,
     input  logic        core_init,
     input  logic        run,
@@ -123,6 +126,16 @@ module udc_axis_in (
     assign head_user = buffer_user[0];
     assign head_last = buffer_last[0];
 
+    // Buffer clock: a beat arriving, or two or more held so that a pop shifts
+    logic buffer_clk;
+
+    udc_clock_gate u_buffer_gate (
+        .clk         (stage_clk),
+        .enable      (push | buffer_count[1]),
+        .test_enable (scan_mode),
+        .gated_clk   (buffer_clk)
+    );
+
     always_ff @(posedge stage_clk) begin
         if (!rst_n) begin
             buffer_count <= 2'd0;
@@ -142,7 +155,7 @@ module udc_axis_in (
             assign shift = 1'b0;
         end
 
-        always_ff @(posedge stage_clk) begin
+        always_ff @(posedge buffer_clk) begin
             if (take_port) begin
                 buffer_data[entry] <= port_data;
                 buffer_user[entry] <= port_user;
@@ -235,8 +248,29 @@ module udc_axis_in (
         end
     end
 
-    // Slot payload
+    // Slot clock
+    // A slot issues only with a beat at the head, while padding, for the
+    // close of an output row or in a drain row, so the clock opens on those.
+    logic slot_open;
+    logic slot_clk;
+
+    assign slot_open = head_valid | padding | pending | (row_kind == KindDrain);
+
+    udc_clock_gate u_slot_gate (
+        .clk         (stage_clk),
+        .enable      (slot_open),
+        .test_enable (scan_mode),
+        .gated_clk   (slot_clk)
+    );
+
     always_ff @(posedge stage_clk) begin
+        if (rst_n && advance && issue) begin
+            assert (slot_open) else $error("slot issued with its clock stopped");
+        end
+    end
+
+    // Slot payload
+    always_ff @(posedge slot_clk) begin
         if (advance && issue) begin
             slot_beat <= beat;
             slot_solo <= at_row_end & odd_beats;
@@ -257,7 +291,7 @@ module udc_axis_in (
         end
     end
 
-    always_ff @(posedge stage_clk) begin
+    always_ff @(posedge slot_clk) begin
         if (advance && column_ready && column_input) begin
             slot_pixels <= take_beat ? buffer_data[0] : 96'd0;
         end
diff --git a/rtl/udc_correct.sv b/rtl/udc_correct.sv
index 801aeb5..d06b0f9 100644
--- a/rtl/udc_correct.sv
+++ b/rtl/udc_correct.sv
@@ -1,10 +1,12 @@
 // Subtract and blend: removes the correction sample from both pixels of the
 // output beat, adds the weighted luma detail of each pixel's 3x3 window and
 // rounds to U16.0 with a clamp. The beat takes its sample when it enters
-// stage 7, so a missing sample holds the whole pipeline.
+// stage 7, so a missing sample holds the whole pipeline. Each stage's
+// registers have a clock that opens only while the stage before holds a beat.
 module udc_correct (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_mode,
     input  logic         advance,
     input  logic         core_init,
     input  logic [7:0]   cfg_blend_weight,
@@ -39,6 +41,19 @@ module udc_correct (
         end
     end
 
+    // Stage clocks
+    logic s7_clk;
+    logic s8_clk;
+    logic s9_clk;
+    logic s10_clk;
+
+    udc_clock_gate u_s7_gate (
+        .clk         (clk),
+        .enable      (window_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s7_clk)
+    );
+
     // Stage 7: subtraction and row sums
     logic        s7_valid;
     logic [2:0]  s7_flags;
@@ -54,7 +69,7 @@ module udc_correct (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s7_clk) begin
         if (advance && window_valid) begin
             s7_flags <= {window_first_row & window_first_beat, window_last_beat,
                          window_last_row & window_last_beat};
@@ -66,7 +81,7 @@ module udc_correct (
 
         assign difference = {1'b0, centre_pixels[20*color +: 20]} - {1'b0, corr_sample[20*(color % 3) +: 20]};
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s7_clk) begin
             if (advance && window_valid) begin
                 s7_difference[color] <= difference[20] ? 20'd0 : difference[19:0];
             end
@@ -75,7 +90,7 @@ module udc_correct (
 
     for (genvar lane = 0; lane < 2; lane++) begin : g_window
         for (genvar row = 0; row < 3; row++) begin : g_row_sum
-            always_ff @(posedge clk) begin
+            always_ff @(posedge s7_clk) begin
                 if (advance && window_valid) begin
                     s7_row_sum[lane][row] <= 18'(luma[row][lane]) + {1'b0, luma[row][lane+1], 1'b0}
                                            + 18'(luma[row][lane+2]);
@@ -83,7 +98,7 @@ module udc_correct (
             end
         end
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s7_clk) begin
             if (advance && window_valid) begin
                 s7_centre[lane] <= luma[1][lane+1];
             end
@@ -96,6 +111,13 @@ module udc_correct (
     logic [19:0]        s8_difference [6];
     logic signed [21:0] s8_detail [2];
 
+    udc_clock_gate u_s8_gate (
+        .clk         (clk),
+        .enable      (s7_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s8_clk)
+    );
+
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
             s8_valid <= 1'b0;
@@ -104,7 +126,7 @@ module udc_correct (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s8_clk) begin
         if (advance && s7_valid) begin
             s8_flags <= s7_flags;
             s8_difference <= s7_difference;
@@ -117,7 +139,7 @@ module udc_correct (
         assign weighted_sum = 22'(s7_row_sum[lane][0]) + {3'd0, s7_row_sum[lane][1], 1'b0}
                             + 22'(s7_row_sum[lane][2]);
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s8_clk) begin
             if (advance && s7_valid) begin
                 s8_detail[lane] <= $signed({2'd0, s7_centre[lane], 4'd0}) - $signed(weighted_sum);
             end
@@ -130,6 +152,13 @@ module udc_correct (
     logic [20:0]        s9_difference [6];
     logic signed [30:0] s9_blend [2];
 
+    udc_clock_gate u_s9_gate (
+        .clk         (clk),
+        .enable      (s8_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s9_clk)
+    );
+
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
             s9_valid <= 1'b0;
@@ -138,7 +167,7 @@ module udc_correct (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s9_clk) begin
         if (advance && s8_valid) begin
             s9_flags <= s8_flags;
             for (int color = 0; color < 6; color++) begin
@@ -155,6 +184,13 @@ module udc_correct (
 
     assign result_enable = advance & s9_valid;
 
+    udc_clock_gate u_s10_gate (
+        .clk         (clk),
+        .enable      (s9_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s10_clk)
+    );
+
     always_ff @(posedge clk) begin
         if (!rst_n || core_init) begin
             result_valid <= 1'b0;
@@ -163,7 +199,7 @@ module udc_correct (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s10_clk) begin
         if (result_enable) begin
             {result_user, result_last, result_frame_end} <= s9_flags;
         end
@@ -176,7 +212,7 @@ module udc_correct (
         assign sum = $signed({3'd0, s9_difference[color]}) + 24'(s9_blend[color / 3] >>> 8);
         assign scaled = 20'(sum >>> 4);
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s10_clk) begin
             if (result_enable) begin
                 result_pixels[16*color +: 16] <= scaled[19] ? 16'd0
                                                : (scaled[18:16] != 3'd0) ? 16'hffff
diff --git a/rtl/udc_detector.sv b/rtl/udc_detector.sv
index cd0a5b9..71f9d33 100644
--- a/rtl/udc_detector.sv
+++ b/rtl/udc_detector.sv
@@ -7,6 +7,7 @@
 module udc_detector (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_mode,
     input  logic         advance,
     input  logic         core_init,
     input  logic [15:0]  cfg_threshold,
@@ -78,7 +79,25 @@ module udc_detector (
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Stage clocks, open while the stage before holds a beat
+    logic s7_clk;
+    logic s8_clk;
+
+    udc_clock_gate u_s7_gate (
+        .clk         (clk),
+        .enable      (window_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s7_clk)
+    );
+
+    udc_clock_gate u_s8_gate (
+        .clk         (clk),
+        .enable      (s7_valid),
+        .test_enable (scan_mode),
+        .gated_clk   (s8_clk)
+    );
+
+    always_ff @(posedge s7_clk) begin
         if (advance && window_valid) begin
             s7_peak <= peak;
             s7_row <= window_row;
@@ -114,7 +133,7 @@ module udc_detector (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s8_clk) begin
         if (emit) begin
             hl_record <= {s7_peak[1] ? s7_intensity[1] : s7_intensity[0], s7_row, s7_beat, s7_peak[1]};
         end
diff --git a/rtl/udc_luma_window.sv b/rtl/udc_luma_window.sv
index 973e5f0..1330d25 100644
--- a/rtl/udc_luma_window.sv
+++ b/rtl/udc_luma_window.sv
@@ -3,7 +3,9 @@
 // beats of both stored rows, so the even beat reads it and the odd beat
 // writes it back with the new row. The write waits in a register for a cycle
 // without a read. Each column pushes into a short shift, and the window of
-// an output beat is cut from it with the frame's edges replicated.
+// an output beat is cut from it with the frame's edges replicated. Each
+// stage's registers run on a clock of their own that opens only while the
+// stage before holds a beat.
 module udc_luma_window (
     input  logic         clk,
     input  logic         rst_n,
@@ -41,6 +43,20 @@ module udc_luma_window (
 
     localparam int TagWidth = 25;
 
+    // Stage clocks
+    // The line word read, the write-back and stage 5 all load from stage 4,
+    // so they share its clock.
+    logic s4_clk;
+    logic s5_clk;
+    logic s6_clk;
+
+    udc_clock_gate u_s4_gate (
+        .clk         (clk),
+        .enable      (shade_column | shade_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s4_clk)
+    );
+
     // Stage 4: luma
     logic                s4_column;
     logic                s4_input;
@@ -62,14 +78,14 @@ module udc_luma_window (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s4_clk) begin
         if (advance && shade_column) begin
             s4_beat <= shade_beat;
             s4_solo <= shade_solo;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s4_clk) begin
         if (advance && shade_output) begin
             s4_tag <= {shade_out_row, shade_out_beat, shade_first_row, shade_last_row,
                        shade_first_beat, shade_last_beat};
@@ -83,13 +99,25 @@ module udc_luma_window (
                         + {1'b0, shade_pixels[60*lane+20 +: 20], 1'b0}
                         + 22'(shade_pixels[60*lane+40 +: 20]);
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s4_clk) begin
             if (advance && shade_input) begin
                 s4_luma[lane] <= 16'(weighted >> 6);
             end
         end
     end
 
+    // Stage 5 clock
+    logic s5_open;
+
+    assign s5_open = s4_column | s4_output;
+
+    udc_clock_gate u_s5_gate (
+        .clk         (clk),
+        .enable      (s5_open),
+        .test_enable (scan_mode),
+        .gated_clk   (s5_clk)
+    );
+
     // Line stores
     // Word layout: row y-1 even and odd beat in bits 31:0, row y-2 in 63:32
     // as read while row y arrives.
@@ -141,6 +169,12 @@ module udc_luma_window (
     end
 
     always_ff @(posedge clk) begin
+        if (rst_n && (read_pending || queue_write)) begin
+            assert (s5_open) else $error("line store loads with the stage 5 clock stopped");
+        end
+    end
+
+    always_ff @(posedge s5_clk) begin
         if (read_pending) begin
             line_read[0] <= read_word[0];
             line_read[1] <= read_word[1];
@@ -164,7 +198,7 @@ module udc_luma_window (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (queue_write) begin
             write_address <= s4_beat[8:1];
             write_word[0] <= {line_read[0][31:0], s4_luma[0], even_luma[0]};
@@ -172,7 +206,7 @@ module udc_luma_window (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_column && s4_input && !s4_beat[0] && !s4_solo) begin
             even_luma <= s4_luma;
         end
@@ -199,13 +233,13 @@ module udc_luma_window (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_output) begin
             s5_tag <= s4_tag;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_column) begin
             s5_from_read <= ~s4_beat[0] & ~s4_solo;
             s5_luma <= s4_luma;
@@ -214,7 +248,7 @@ module udc_luma_window (
 
     // Upper rows of a column: row y-2 in bits 31:16, row y-1 in 15:0
     for (genvar lane = 0; lane < 2; lane++) begin : g_upper
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s5_clk) begin
             if (advance && s4_column && (s4_beat[0] || s4_solo)) begin
                 if (s4_solo) begin
                     s5_upper[lane] <= last_upper[lane];
@@ -224,7 +258,7 @@ module udc_luma_window (
             end
         end
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s5_clk) begin
             if (advance && s4_column && s4_solo && s4_input) begin
                 last_upper[lane] <= {last_upper[lane][15:0], s4_luma[lane]};
             end
@@ -252,7 +286,14 @@ module udc_luma_window (
         assign column_luma[2][lane] = s5_luma[lane];
     end
 
-    always_ff @(posedge clk) begin
+    udc_clock_gate u_s6_gate (
+        .clk         (clk),
+        .enable      (s5_column | s5_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s6_clk)
+    );
+
+    always_ff @(posedge s6_clk) begin
         if (advance && s5_column) begin
             for (int row = 0; row < 3; row++) begin
                 previous_luma[row] <= column_luma[row];
@@ -289,7 +330,7 @@ module udc_luma_window (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s6_clk) begin
         if (advance && s5_output) begin
             for (int row = 0; row < 3; row++) begin
                 for (int column = 0; column < 4; column++) begin
diff --git a/rtl/udc_pixel_path.sv b/rtl/udc_pixel_path.sv
index 55a5d14..6bc8367 100644
--- a/rtl/udc_pixel_path.sv
+++ b/rtl/udc_pixel_path.sv
@@ -4,7 +4,8 @@
 // correction sample and the valid of the stage that takes the sample. Input
 // row y+1 passes beside output row y, column by column. The stages between
 // the port registers and the output run on a clock that stops while the path
-// holds nothing.
+// holds nothing. Below it each stage's registers have their own gate, opened
+// by the valid of the stage before, so at part rate they skip the empty beats.
 module udc_pixel_path (
     input  logic        clk,
     input  logic        rst_n,
@@ -117,6 +118,7 @@ module udc_pixel_path (
         .clk             (clk),
         .stage_clk       (stage_clk),
         .rst_n           (rst_n),
+        .scan_mode       (scan_mode),
         .advance         (advance),
         .core_init       (core_init),
         .run             (run),
@@ -277,6 +279,7 @@ module udc_pixel_path (
     udc_detector u_detector (
         .clk               (stage_clk),
         .rst_n             (rst_n),
+        .scan_mode         (scan_mode),
         .advance           (advance),
         .core_init         (core_init),
         .cfg_threshold     (cfg_threshold),
@@ -309,6 +312,7 @@ module udc_pixel_path (
     udc_correct u_correct (
         .clk               (stage_clk),
         .rst_n             (rst_n),
+        .scan_mode         (scan_mode),
         .advance           (advance),
         .core_init         (core_init),
         .cfg_blend_weight  (cfg_blend_weight),
diff --git a/rtl/udc_row_delay.sv b/rtl/udc_row_delay.sv
index fbf0cef..0edc509 100644
--- a/rtl/udc_row_delay.sv
+++ b/rtl/udc_row_delay.sv
@@ -2,7 +2,9 @@
 // A word holds two beats. The even beat of a pair reads the old row and the
 // odd beat writes the new one, so a macro sees one access a beat at most. The
 // lone last beat of an odd-length row lives in registers. The delayed beats
-// feed a one-column shift, since the output runs one column behind.
+// feed a one-column shift, since the output runs one column behind. Each
+// stage's registers have a clock that opens only while the stage before
+// holds a beat.
 module udc_row_delay (
     input  logic         clk,
     input  logic         rst_n,
@@ -27,6 +29,20 @@ module udc_row_delay (
     output logic         busy
 );
 
+    // Stage clocks
+    // The read word is taken in the cycle after an even beat entered stage 4,
+    // so it shares the stage 5 clock.
+    logic s4_clk;
+    logic s5_clk;
+    logic s6_clk;
+
+    udc_clock_gate u_s4_gate (
+        .clk         (clk),
+        .enable      (shade_column),
+        .test_enable (scan_mode),
+        .gated_clk   (s4_clk)
+    );
+
     // Macro access, stage 3 to 4
     logic         read_row;
     logic         write_row;
@@ -77,7 +93,7 @@ module udc_row_delay (
     logic         read_even_abort;
     logic         read_odd_abort;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (read_pending) begin
             read_even <= {read_word[1][59:0], read_word[0][59:0]};
             read_odd <= {read_word[1][119:60], read_word[0][119:60]};
@@ -87,7 +103,7 @@ module udc_row_delay (
     end
 
     // Even beat held for the write with its odd partner
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s4_clk) begin
         if (advance && shade_column && shade_input && !shade_beat[0]) begin
             even_pixels <= shade_pixels;
             even_abort <= shade_abort;
@@ -113,13 +129,30 @@ module udc_row_delay (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s4_clk) begin
         if (advance && shade_column) begin
             s4_odd <= shade_beat[0];
             s4_solo <= shade_solo;
         end
     end
 
+    logic s5_open;
+
+    assign s5_open = s4_column;
+
+    udc_clock_gate u_s5_gate (
+        .clk         (clk),
+        .enable      (s5_open),
+        .test_enable (scan_mode),
+        .gated_clk   (s5_clk)
+    );
+
+    always_ff @(posedge clk) begin
+        if (rst_n && read_pending) begin
+            assert (s5_open) else $error("delay word arrives with the stage 5 clock stopped");
+        end
+    end
+
     // Stage 5
     // An odd beat takes its half of the read word here, before the next
     // even beat can replace it. The lone last beat swaps with its registers.
@@ -141,20 +174,20 @@ module udc_row_delay (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_column) begin
             s5_from_read <= ~s4_odd & ~s4_solo;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_column && (s4_odd || s4_solo)) begin
             s5_pixels <= s4_solo ? last_pixels : read_odd;
             s5_abort <= s4_solo ? last_abort : read_odd_abort;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s5_clk) begin
         if (advance && s4_column && s4_solo && s4_input) begin
             last_pixels <= even_pixels;
             last_abort <= even_abort;
@@ -167,17 +200,24 @@ module udc_row_delay (
     logic [119:0] previous_pixels;
     logic         previous_abort;
 
+    udc_clock_gate u_s6_gate (
+        .clk         (clk),
+        .enable      (s5_column | s5_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s6_clk)
+    );
+
     assign column_pixels = s5_from_read ? read_even : s5_pixels;
     assign column_abort = s5_from_read ? read_even_abort : s5_abort;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s6_clk) begin
         if (advance && s5_output) begin
             centre_pixels <= previous_pixels;
             centre_abort <= previous_abort;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s6_clk) begin
         if (advance && s5_column) begin
             previous_pixels <= column_pixels;
             previous_abort <= column_abort;
diff --git a/rtl/udc_shading.sv b/rtl/udc_shading.sv
index 3fed2c1..265428c 100644
--- a/rtl/udc_shading.sv
+++ b/rtl/udc_shading.sv
@@ -3,6 +3,8 @@
 // raster that every frame follows, since frames are always completed to
 // their configured size. A word serves two beats, so the tile macros are
 // read at most every other cycle on average and table writes take the rest.
+// The gain buffer and each stage's registers have their own clock, which runs
+// only in cycles where they can load.
 module udc_shading (
     input  logic         clk,
     input  logic         rst_n,
@@ -116,14 +118,19 @@ module udc_shading (
 
     // Tile macros
     // Both lanes read the same word address. A table write goes to its own
-    // lane's macro in a cycle without a read.
+    // lane's macro in a cycle without a read. Between accesses the address
+    // rests on the next word of the walk, so the pins change once a read.
     logic        write_grant;
+    logic [7:0]  walk_address;
+    logic [7:0]  idle_address;
     logic [7:0]  tile_addr;
     logic [63:0] tile_read [2];
 
     assign write_grant = tile_wr_req & ~read_gain;
     assign tile_wr_ack = write_grant;
-    assign tile_addr = read_gain ? {walk_tile_row, walk_column} : tile_wr_addr;
+    assign walk_address = {walk_tile_row, walk_column};
+    assign idle_address = tile_wr_req ? tile_wr_addr : walk_address;
+    assign tile_addr = read_gain ? walk_address : idle_address;
 
     udc_sram_256x64 u_tile_ram0 (
         .clk       (clk),
@@ -192,6 +199,25 @@ module udc_shading (
                                                                                  : gain_word[entry][119:60];
     end
 
+    // Gain clock: a read arriving, an odd or lone beat in the slot, or a table write
+    logic gain_open;
+    logic gain_clk;
+
+    assign gain_open = read_pending | tile_wr_req | (slot_input & (slot_beat[0] | slot_solo));
+
+    udc_clock_gate u_gain_gate (
+        .clk         (clk),
+        .enable      (gain_open),
+        .test_enable (scan_mode),
+        .gated_clk   (gain_clk)
+    );
+
+    always_ff @(posedge clk) begin
+        if (rst_n && (read_pending || gain_pop || write_grant)) begin
+            assert (gain_open) else $error("gain buffer loads with its clock stopped");
+        end
+    end
+
     for (genvar entry = 0; entry < 3; entry++) begin : g_gain
         logic take_read;
         logic shift;
@@ -203,7 +229,7 @@ module udc_shading (
             assign shift = 1'b0;
         end
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge gain_clk) begin
             if (take_read) begin
                 gain_word[entry] <= arriving_word;
                 gain_address[entry] <= read_address;
@@ -222,6 +248,20 @@ module udc_shading (
         end
     end
 
+    // Stage clocks
+    // A stage's registers load only while the stage before holds a beat, so
+    // each clock opens on that stage's registered valid.
+    logic s1_clk;
+    logic s2_clk;
+    logic s3_clk;
+
+    udc_clock_gate u_s1_gate (
+        .clk         (clk),
+        .enable      (slot_column | slot_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s1_clk)
+    );
+
     // Stage 1: pixels and their gains
     logic                s1_column;
     logic                s1_input;
@@ -242,14 +282,14 @@ module udc_shading (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s1_clk) begin
         if (advance && (slot_column || slot_output)) begin
             s1_tag <= {slot_beat, slot_solo, slot_abort, slot_out_row, slot_out_beat,
                        slot_first_row, slot_last_row, slot_first_beat, slot_last_beat};
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s1_clk) begin
         if (advance && slot_input) begin
             s1_pixels <= slot_pixels;
             s1_gain[0] <= slot_beat[0] ? gain_word[0][59:30] : gain_word[0][29:0];
@@ -257,6 +297,13 @@ module udc_shading (
         end
     end
 
+    udc_clock_gate u_s2_gate (
+        .clk         (clk),
+        .enable      (s1_column | s1_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s2_clk)
+    );
+
     // Stage 2: partial products
     // The gain is split into its upper and lower five bits, and the round
     // stage adds the two products, to keep a 16x10 multiply out of one cycle.
@@ -279,7 +326,7 @@ module udc_shading (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s2_clk) begin
         if (advance && (s1_column || s1_output)) begin
             s2_tag <= s1_tag;
         end
@@ -292,7 +339,7 @@ module udc_shading (
         assign pixel = s1_pixels[16*color +: 16];
         assign gain = s1_gain[color / 3][10*(color % 3) +: 10];
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s2_clk) begin
             if (advance && s1_input) begin
                 s2_upper[color] <= pixel * gain[9:5];
                 s2_lower[color] <= pixel * gain[4:0];
@@ -300,6 +347,13 @@ module udc_shading (
         end
     end
 
+    udc_clock_gate u_s3_gate (
+        .clk         (clk),
+        .enable      (s2_column | s2_output),
+        .test_enable (scan_mode),
+        .gated_clk   (s3_clk)
+    );
+
     // Stage 3: product U19.7 rounded to U16.4 and saturated
     logic                s3_column;
     logic                s3_input;
@@ -318,7 +372,7 @@ module udc_shading (
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge s3_clk) begin
         if (advance && (s2_column || s2_output)) begin
             s3_tag <= s2_tag;
         end
@@ -331,7 +385,7 @@ module udc_shading (
         assign product = {1'b0, s2_upper[color], 5'd0} + 27'(s2_lower[color]) + 27'd4;
         assign rounded = 24'(product >> 3);
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge s3_clk) begin
             if (advance && s2_input) begin
                 shade_pixels[20*color +: 20] <= (rounded[23:20] != 4'd0) ? 20'hfffff : rounded[19:0];
             end
