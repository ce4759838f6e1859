diff -ruN a/rtl/dibber_udc.sv b/rtl/dibber_udc.sv
--- a/rtl/dibber_udc.sv
+++ b/rtl/dibber_udc.sv
@@ -88,7 +88,7 @@
     logic         core_active;
     logic [8:0]   status_hl_count;
     logic [15:0]  status_hl_dropped;
-    logic [2:0]   event_toggle;
+    logic [3:0]   event_toggle;
 
     udc_regs #(
         .KERNEL_LANES (KERNEL_LANES)
@@ -151,6 +151,7 @@
     logic         init_done;
     logic         run;
     logic         stop_req;
+    logic         frame_running;
     logic         pixel_idle;
     logic         tile_wr_req;
     logic         tile_wr_lane;
@@ -191,7 +192,7 @@
         .core_active      (core_active),
         .status_hl_count  (status_hl_count),
         .status_hl_dropped (status_hl_dropped),
-        .event_toggle     (event_toggle),
+        .event_toggle     (event_toggle[2:0]),
         .cfg_width        (cfg_width),
         .cfg_height       (cfg_height),
         .cfg_threshold    (cfg_threshold),
@@ -277,6 +278,9 @@
         .ev_frame_error   (ev_frame_error)
     );
 
+    // Running state: started, cleared and not stopping
+    assign frame_running = run & !stop_req;
+
     // Correction
     udc_correction #(
         .KERNEL_LANES (KERNEL_LANES)
@@ -308,7 +312,9 @@
         .kernel_wr_half (kernel_wr_half),
         .kernel_wr_addr (kernel_wr_addr),
         .kernel_wr_data (kernel_wr_data),
-        .kernel_wr_ack  (kernel_wr_ack)
+        .kernel_wr_ack  (kernel_wr_ack),
+        .frame_running  (frame_running),
+        .rebuild_toggle (event_toggle[3])
     );
 
     // Scan chains are stitched in the layout
diff -ruN a/rtl/udc_corr_banks.sv b/rtl/udc_corr_banks.sv
--- a/rtl/udc_corr_banks.sv
+++ b/rtl/udc_corr_banks.sv
@@ -43,7 +43,10 @@
     input  logic [7:0]           bank_valid,
     input  logic                 bank_sweep,
     input  logic [7:0][6:0]      bank_address,
-    input  logic [7:0][56:0]     bank_product
+    input  logic [7:0][56:0]     bank_product,
+
+    input  logic                 frame_running,
+    output logic                 rebuild_toggle
 );
 
     // Geometry
@@ -255,6 +258,21 @@
         end
     end
 
+    // Row rebuild event
+    // Only a rebuild in the running state holds a frame's input. A rebuild
+    // clears row0_started_q, so two never come in successive cycles, and
+    // the toggle holds each value for at least one clk_reg cycle.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            rebuild_toggle <= 1'b0;
+        end else if (rebuild & frame_running) begin
+            rebuild_toggle <= ~rebuild_toggle;
+        end
+    end
+
+    rebuild_spaced: assert property (@(posedge clk) disable iff (!rst_n) rebuild |=> !rebuild)
+        else $error("correction banks: row 0 rebuilt in two successive cycles");
+
     // Engine jobs
     logic job_enable;
     assign job_enable = dispatch | job_start | core_init | rebuild | job_abort;
diff -ruN a/rtl/udc_correction.sv b/rtl/udc_correction.sv
--- a/rtl/udc_correction.sv
+++ b/rtl/udc_correction.sv
@@ -31,7 +31,9 @@
     input  logic         kernel_wr_half,
     input  logic [5:0]   kernel_wr_addr,
     input  logic [239:0] kernel_wr_data,
-    output logic         kernel_wr_ack
+    output logic         kernel_wr_ack,
+    input  logic         frame_running,
+    output logic         rebuild_toggle
 );
 
     logic [9:0] half_width;
@@ -226,7 +228,9 @@
         .bank_valid       (bank_valid),
         .bank_sweep       (bank_sweep),
         .bank_address     (bank_address),
-        .bank_product     (bank_product)
+        .bank_product     (bank_product),
+        .frame_running    (frame_running),
+        .rebuild_toggle   (rebuild_toggle)
     );
 
 endmodule
diff -ruN a/rtl/udc_regs.sv b/rtl/udc_regs.sv
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -56,7 +56,7 @@
     input  logic         core_active,
     input  logic [8:0]   core_hl_count,
     input  logic [15:0]  core_hl_dropped,
-    input  logic [2:0]   event_toggle
+    input  logic [3:0]   event_toggle
 );
 
     localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -76,8 +76,8 @@
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 from 1.2 on
-    localparam logic [3:0] REVISION = 4'd2;
+    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 from 1.3 on
+    localparam logic [3:0] REVISION = 4'd3;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -103,8 +103,8 @@
     logic [8:0] hl_count_q;
     logic [15:0] hl_dropped_q;
     logic       table_done_q;
-    logic [2:0] event_q;
-    logic [2:0] event_last;
+    logic [3:0] event_q;
+    logic [3:0] event_last;
 
     always_ff @(posedge clk) begin
         core_ready_q <= core_ready;
@@ -118,8 +118,8 @@
 
     // A core reset returns the event toggles to 0 together with core_ready, so
     // the change it makes is masked.
-    logic [2:0] event_seen;
-    assign event_seen = (event_q ^ event_last) & {3{core_ready_q}};
+    logic [3:0] event_seen;
+    assign event_seen = (event_q ^ event_last) & {4{core_ready_q}};
 
     // Write address and data channels
     logic        aw_full;
@@ -291,14 +291,14 @@
     logic [31:0] frame_count_value;
     logic [31:0] hl_dropped_value;
 
-    logic [2:0]  irq_status;
-    logic [2:0]  irq_enable;
+    logic [3:0]  irq_status;
+    logic [3:0]  irq_enable;
     logic [15:0] frame_count;
 
     assign ctrl_value = {31'd0, enable};
     assign status_value = {29'd0, enable & !geometry_ok, !core_ready_q, core_active_q};
-    assign irq_status_value = {29'd0, irq_status};
-    assign irq_enable_value = {29'd0, irq_enable};
+    assign irq_status_value = {28'd0, irq_status};
+    assign irq_enable_value = {28'd0, irq_enable};
     assign frame_size_value = {4'd0, height, 5'd0, width};
     assign threshold_value = {16'd0, threshold};
     assign field_centre_value = {4'd0, centre_y, 6'd0, centre_x};
@@ -387,19 +387,19 @@
     end
 
     // Interrupt status and enable
-    logic [2:0] irq_clear;
-    logic [2:0] irq_status_next;
-    logic [2:0] irq_enable_write;
-    logic [2:0] irq_enable_d;
+    logic [3:0] irq_clear;
+    logic [3:0] irq_status_next;
+    logic [3:0] irq_enable_write;
+    logic [3:0] irq_enable_d;
 
-    assign irq_clear = (register_write && write_index == INDEX_IRQ_STATUS && w_strb[0]) ? w_data[2:0] : 3'd0;
+    assign irq_clear = (register_write && write_index == INDEX_IRQ_STATUS && w_strb[0]) ? w_data[3:0] : 4'd0;
     assign irq_status_next = (irq_status & ~irq_clear) | event_seen;
-    assign irq_enable_write = write_merged[2:0];
+    assign irq_enable_write = write_merged[3:0];
     assign irq_enable_d = (register_write && write_index == INDEX_IRQ_ENABLE) ? irq_enable_write : irq_enable;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            irq_status <= 3'd0;
+            irq_status <= 4'd0;
         end else if ((|irq_clear) | (|event_seen)) begin
             irq_status <= irq_status_next;
         end
@@ -407,7 +407,7 @@
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            irq_enable <= 3'd0;
+            irq_enable <= 4'd0;
         end else if (register_write && write_index == INDEX_IRQ_ENABLE) begin
             irq_enable <= irq_enable_write;
         end
