diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/udc_core_ctrl.sv",
     "rtl/udc_bank_pipe.sv",
     "rtl/udc_clock_gate.sv",
+    "rtl/udc_tie_cell.sv",
     "rtl/udc_sram_128x64_2p.sv",
     "rtl/udc_corr_banks.sv",
     "rtl/udc_sram_256x64.sv",
diff -ruN a/rtl/udc_regs.sv b/rtl/udc_regs.sv
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -76,9 +76,8 @@
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the release: 0 for 1.0, 1 from 1.1 on
-    localparam logic [3:0] REVISION = 4'd1;
-    localparam logic [31:0] ID_VALUE = {24'h5544_C0, REVISION, 4'(KERNEL_LANES)};
+    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 from 1.2 on
+    localparam logic [3:0] REVISION = 4'd2;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -463,6 +462,20 @@
         end
     end
 
+    // Revision ties
+    // Each revision bit comes from a tie cell of its own, which synthesis
+    // keeps apart from the read logic, so that a metal-only change can move
+    // the bit onto a spare tie of the other value beside it.
+    logic [3:0]  revision;
+    logic [31:0] id_value;
+
+    udc_tie_cell #(.VALUE(REVISION[3])) u_revision_bit_7 (.value(revision[3]));
+    udc_tie_cell #(.VALUE(REVISION[2])) u_revision_bit_6 (.value(revision[2]));
+    udc_tie_cell #(.VALUE(REVISION[1])) u_revision_bit_5 (.value(revision[1]));
+    udc_tie_cell #(.VALUE(REVISION[0])) u_revision_bit_4 (.value(revision[0]));
+
+    assign id_value = {24'h5544_C0, revision, 4'(KERNEL_LANES)};
+
     logic        read_register;
     logic [31:0] read_value;
     assign read_register = (ar_addr[13:6] == 8'd0) && (ar_addr[5:2] <= INDEX_HL_DROPPED);
@@ -480,7 +493,7 @@
             INDEX_BLEND:        read_value = blend_value;
             INDEX_HL_COUNT:     read_value = hl_count_value;
             INDEX_FRAME_COUNT:  read_value = frame_count_value;
-            INDEX_ID:           read_value = ID_VALUE;
+            INDEX_ID:           read_value = id_value;
             INDEX_HL_DROPPED:   read_value = hl_dropped_value;
             default:            read_value = 32'd0;
         endcase
diff -ruN a/rtl/udc_tie_cell.sv b/rtl/udc_tie_cell.sv
--- a/rtl/udc_tie_cell.sv
+++ b/rtl/udc_tie_cell.sv
@@ -0,0 +1,19 @@
+// Tie cell of a set value, instantiated so that synthesis keeps it and a
+// metal-only change can move its loads to a tie of the other value
+module udc_tie_cell #(
+    parameter bit VALUE = 1'b0
+) (
+    output logic value
+);
+
+    if (VALUE) begin : g_cell
+        TIEHIx1_ASAP7_75t_R u_tie (
+            .H (value)
+        );
+    end else begin : g_cell
+        TIELOx1_ASAP7_75t_R u_tie (
+            .L (value)
+        );
+    end
+
+endmodule
