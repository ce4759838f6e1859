diff -ruN a/model/udc_model_pkg.sv b/model/udc_model_pkg.sv
--- a/model/udc_model_pkg.sv
+++ b/model/udc_model_pkg.sv
@@ -5,6 +5,7 @@
   localparam int SHADED_MAX  = (1 << 20) - 1;
   localparam int ACCUM_MAX   = (1 << 20) - 1;
   localparam int LIST_LENGTH = 256;
+  localparam int DROPPED_MAX = 65535;
   localparam int TILE_SIZE   = 32;
 
   localparam int RESP_OKAY   = 0;
@@ -77,6 +78,11 @@
     int unsigned gain [TILE_SIZE][TILE_SIZE][3];   // [ty][tx][color]
     int unsigned tap [4][16][16][3];               // [quadrant][row][tap][color]
 
+    // Kernels that correction row 0 of the next closed frame was built with,
+    // for a kernel write that lands after that row's first sample was taken
+    int unsigned row_zero_tap [4][16][16][3];
+    bit          row_zero_held;
+
     // Staging registers of the table windows
     int unsigned tile_stage [2];
     int unsigned kernel_stage [7];
@@ -106,6 +112,7 @@
     int unsigned      frame_errors;
     int unsigned      overflows;
     int               hl_count;
+    int               hl_dropped;
 
     function new();
       foreach (gain[ty, tx, c]) gain[ty][tx][c] = 0;
@@ -117,6 +124,8 @@
       frame_errors = 0;
       overflows = 0;
       hl_count = 0;
+      hl_dropped = 0;
+      row_zero_held = 0;
       state = WAIT_START;
     endfunction
 
@@ -125,6 +134,9 @@
       cfg = config_at_start;
       running = 1;
       list_in_use.delete();
+      hl_count = 0;
+      hl_dropped = 0;
+      row_zero_held = 0;
       state = WAIT_START;
       pixel_in = new[cfg.width * cfg.height * 3];
       shaded = new[cfg.width * cfg.height * 3];
@@ -139,6 +151,19 @@
       list_in_use.delete();
     endfunction
 
+    // A core reset also empties the counts that a stop leaves
+    function void reset_core();
+      halt();
+      hl_count = 0;
+      hl_dropped = 0;
+    endfunction
+
+    // Row 0 of the next frame keeps the kernels as they stand now
+    function void hold_row_zero();
+      row_zero_tap = tap;
+      row_zero_held = 1;
+    endfunction
+
     // Table windows
 
     function int table_write(int address, int data, int strobes, bit core_in_reset);
@@ -296,7 +321,8 @@
             if (s < 0 || s >= samples) continue;
             for (int c = 0; c < 3; c++) begin
               int index = (r * samples + s) * 3 + c;
-              int unsigned product = (record_intensity(list[n], c) * tap[q][u][t][c] + 32) >> 6;
+              int unsigned k = r == 0 && row_zero_held ? row_zero_tap[q][u][t][c] : tap[q][u][t][c];
+              int unsigned product = (record_intensity(list[n], c) * k + 32) >> 6;
               int unsigned sum = correction[index] + product;
               correction[index] = sum > ACCUM_MAX ? ACCUM_MAX : sum;
             end
@@ -362,6 +388,7 @@
 
       shade_frame();
       info.busiest_row = build_correction(list_in_use);
+      row_zero_held = 0;
       emit_frame();
 
       for (int y = 1; y < cfg.height - 1; y++) begin
@@ -386,6 +413,8 @@
       info.list = found_list;
       if (info.overflow) overflows++;
       hl_count = found_list.size();
+      if (broken || found <= LIST_LENGTH) hl_dropped = 0;
+      else hl_dropped = found - LIST_LENGTH > DROPPED_MAX ? DROPPED_MAX : found - LIST_LENGTH;
       list_in_use = found_list;
       frames_done++;
       finished.push_back(info);
