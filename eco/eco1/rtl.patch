diff -ruN a/rtl/dibber_udc.sv b/rtl/dibber_udc.sv
--- a/rtl/dibber_udc.sv
+++ b/rtl/dibber_udc.sv
@@ -87,6 +87,7 @@
     logic         core_ready;
     logic         core_active;
     logic [8:0]   status_hl_count;
+    logic [15:0]  status_hl_dropped;
     logic [2:0]   event_toggle;
 
     udc_regs #(
@@ -131,6 +132,7 @@
         .core_ready     (core_ready),
         .core_active    (core_active),
         .core_hl_count  (status_hl_count),
+        .core_hl_dropped (status_hl_dropped),
         .event_toggle   (event_toggle)
     );
 
@@ -164,6 +166,7 @@
     logic         ev_frame_error;
     logic         ev_hl_overflow;
     logic [8:0]   hl_count;
+    logic [15:0]  hl_dropped;
 
     udc_core_ctrl u_core_ctrl (
         .clk              (clk_core),
@@ -187,6 +190,7 @@
         .core_ready       (core_ready),
         .core_active      (core_active),
         .status_hl_count  (status_hl_count),
+        .status_hl_dropped (status_hl_dropped),
         .event_toggle     (event_toggle),
         .cfg_width        (cfg_width),
         .cfg_height       (cfg_height),
@@ -215,7 +219,8 @@
         .ev_frame_done    (ev_frame_done),
         .ev_frame_error   (ev_frame_error),
         .ev_hl_overflow   (ev_hl_overflow),
-        .hl_count         (hl_count)
+        .hl_count         (hl_count),
+        .hl_dropped       (hl_dropped)
     );
 
     // Pixel path
@@ -295,6 +300,7 @@
         .hl_record      (hl_record),
         .ev_hl_overflow (ev_hl_overflow),
         .hl_count       (hl_count),
+        .hl_dropped     (hl_dropped),
         .corr_valid     (corr_valid),
         .corr_sample    (corr_sample),
         .corr_take      (corr_take),
diff -ruN a/rtl/udc_core_ctrl.sv b/rtl/udc_core_ctrl.sv
--- a/rtl/udc_core_ctrl.sv
+++ b/rtl/udc_core_ctrl.sv
@@ -28,6 +28,7 @@
     output logic         core_ready,
     output logic         core_active,
     output logic [8:0]   status_hl_count,
+    output logic [15:0]  status_hl_dropped,
     output logic [2:0]   event_toggle,
 
     // Configuration taken at start
@@ -64,7 +65,8 @@
     input  logic         ev_frame_done,
     input  logic         ev_frame_error,
     input  logic         ev_hl_overflow,
-    input  logic [8:0]   hl_count
+    input  logic [8:0]   hl_count,
+    input  logic [15:0]  hl_dropped
 );
 
     typedef enum logic [1:0] {
@@ -256,17 +258,21 @@
         end
     end
 
-    // Highlight count
+    // Highlight count and drop count
+    // Both cross together, so a read never pairs the count of one list with
+    // the drop count of another.
     logic hl_count_changed;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             hl_count_changed <= 1'b0;
             status_hl_count <= 9'd0;
+            status_hl_dropped <= 16'd0;
         end else begin
-            hl_count_changed <= hl_count != status_hl_count;
+            hl_count_changed <= (hl_count != status_hl_count) | (hl_dropped != status_hl_dropped);
             if (hl_count_changed) begin
                 status_hl_count <= hl_count;
+                status_hl_dropped <= hl_dropped;
             end
         end
     end
diff -ruN a/rtl/udc_correction.sv b/rtl/udc_correction.sv
--- a/rtl/udc_correction.sv
+++ b/rtl/udc_correction.sv
@@ -23,6 +23,7 @@
     input  logic [63:0]  hl_record,
     output logic         ev_hl_overflow,
     output logic [8:0]   hl_count,
+    output logic [15:0]  hl_dropped,
     output logic         corr_valid,
     output logic [59:0]  corr_sample,
     input  logic         corr_take,
@@ -141,6 +142,7 @@
         .hl_record      (hl_record),
         .ev_hl_overflow (ev_hl_overflow),
         .hl_count       (hl_count),
+        .hl_dropped     (hl_dropped),
         .write_list     (write_list),
         .list_length    (list_length),
         .abort_event    (abort_event),
diff -ruN a/rtl/udc_highlight_store.sv b/rtl/udc_highlight_store.sv
--- a/rtl/udc_highlight_store.sv
+++ b/rtl/udc_highlight_store.sv
@@ -17,6 +17,7 @@
     input  logic [63:0]     hl_record,
     output logic            ev_hl_overflow,
     output logic [8:0]      hl_count,
+    output logic [15:0]     hl_dropped,
 
     output logic            write_list,
     output logic [1:0][8:0] list_length,
@@ -37,6 +38,8 @@
     logic            write_list_next;
     logic            open_next;
     logic [1:0][8:0] length_next;
+    logic [15:0]     dropped_q;
+    logic [15:0]     dropped_next;
     logic [8:0]      fill;
     logic            record_accept;
     logic            record_drop;
@@ -49,6 +52,7 @@
         write_list_next = write_list_q;
         open_next = open_q;
         length_next = length_q;
+        dropped_next = dropped_q;
         record_accept = 1'b0;
         record_drop = 1'b0;
 
@@ -56,12 +60,16 @@
             write_list_next = ~write_list_q;
             open_next = 1'b1;
             length_next[~write_list_q] = 9'd0;
+            dropped_next = 16'd0;
         end
 
         fill = length_next[write_list_next];
         if (hl_wr_valid && open_next) begin
             if (fill[8]) begin
                 record_drop = 1'b1;
+                if (dropped_next != 16'hFFFF) begin
+                    dropped_next = dropped_next + 16'd1;
+                end
             end else begin
                 record_accept = 1'b1;
                 length_next[write_list_next] = fill + 9'd1;
@@ -71,6 +79,7 @@
         if (in_frame_abort) begin
             open_next = 1'b0;
             length_next[write_list_next] = 9'd0;
+            dropped_next = 16'd0;
         end else if (in_frame_end) begin
             open_next = 1'b0;
         end
@@ -96,13 +105,27 @@
         end
     end
 
-    // Closed length and events
+    // Drop count of the open list
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            dropped_q <= 16'd0;
+        end else if (core_init | in_frame_start | in_frame_abort | record_drop) begin
+            if (core_init) begin
+                dropped_q <= 16'd0;
+            end else begin
+                dropped_q <= dropped_next;
+            end
+        end
+    end
+
+    // Closed length, drop count and events
     logic event_enable;
     assign event_enable = core_init | in_frame_end | in_frame_abort | hl_wr_valid | ev_hl_overflow | abort_event;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             hl_count <= 9'd0;
+            hl_dropped <= 16'd0;
             ev_hl_overflow <= 1'b0;
             abort_event <= 1'b0;
             abort_list <= 1'b0;
@@ -112,8 +135,10 @@
             abort_list <= write_list_next;
             if (core_init) begin
                 hl_count <= 9'd0;
+                hl_dropped <= 16'd0;
             end else if (in_frame_end) begin
                 hl_count <= length_next[write_list_next];
+                hl_dropped <= dropped_next;
             end
         end
     end
diff -ruN a/rtl/udc_regs.sv b/rtl/udc_regs.sv
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -55,6 +55,7 @@
     input  logic         core_ready,
     input  logic         core_active,
     input  logic [8:0]   core_hl_count,
+    input  logic [15:0]  core_hl_dropped,
     input  logic [2:0]   event_toggle
 );
 
@@ -73,8 +74,11 @@
     localparam logic [3:0] INDEX_HL_COUNT = 4'd9;
     localparam logic [3:0] INDEX_FRAME_COUNT = 4'd10;
     localparam logic [3:0] INDEX_ID = 4'd11;
+    localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    localparam logic [31:0] ID_VALUE = {28'h5544_C00, 4'(KERNEL_LANES)};
+    // Bits 7:4 give the release: 0 for 1.0, 1 from 1.1 on
+    localparam logic [3:0] REVISION = 4'd1;
+    localparam logic [31:0] ID_VALUE = {24'h5544_C0, REVISION, 4'(KERNEL_LANES)};
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -98,6 +102,7 @@
     logic       core_ready_q;
     logic       core_active_q;
     logic [8:0] hl_count_q;
+    logic [15:0] hl_dropped_q;
     logic       table_done_q;
     logic [2:0] event_q;
     logic [2:0] event_last;
@@ -109,6 +114,7 @@
         table_done_q <= table_done;
         event_q <= event_toggle;
         event_last <= event_q;
+        hl_dropped_q <= core_hl_dropped;
     end
 
     // A core reset returns the event toggles to 0 together with core_ready, so
@@ -181,7 +187,7 @@
 
     assign write_valid = aw_full & w_full & !bvalid_q & !commit_pending;
     assign write_index = aw_addr[5:2];
-    assign write_register = (aw_addr[13:6] == 8'd0) && (write_index <= INDEX_ID);
+    assign write_register = (aw_addr[13:6] == 8'd0) && (write_index <= INDEX_HL_DROPPED);
     assign write_tile = aw_addr[13:12] == 2'b01;
     assign write_kernel = aw_addr[13:12] == 2'b10;
     assign table_refused = (w_strb != 4'hF) | !core_ready_q;
@@ -284,6 +290,7 @@
     logic [31:0] blend_value;
     logic [31:0] hl_count_value;
     logic [31:0] frame_count_value;
+    logic [31:0] hl_dropped_value;
 
     logic [2:0]  irq_status;
     logic [2:0]  irq_enable;
@@ -300,6 +307,7 @@
     assign blend_value = {24'd0, blend_weight};
     assign hl_count_value = {23'd0, hl_count_q};
     assign frame_count_value = {16'd0, frame_count};
+    assign hl_dropped_value = {16'd0, hl_dropped_q};
 
     // The write merges its strobed bytes into the addressed register's value
     logic [31:0] write_old;
@@ -457,7 +465,7 @@
 
     logic        read_register;
     logic [31:0] read_value;
-    assign read_register = (ar_addr[13:6] == 8'd0) && (ar_addr[5:2] <= INDEX_ID);
+    assign read_register = (ar_addr[13:6] == 8'd0) && (ar_addr[5:2] <= INDEX_HL_DROPPED);
 
     always_comb begin
         case (ar_addr[5:2])
@@ -473,6 +481,7 @@
             INDEX_HL_COUNT:     read_value = hl_count_value;
             INDEX_FRAME_COUNT:  read_value = frame_count_value;
             INDEX_ID:           read_value = ID_VALUE;
+            INDEX_HL_DROPPED:   read_value = hl_dropped_value;
             default:            read_value = 32'd0;
         endcase
     end
