--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -76,8 +76,10 @@
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 from 1.3 on
-    localparam logic [3:0] REVISION = 4'd3;
+    // Bits 11:8 give the speed grade: 0 for the 1.41 GHz line, 1 for the
+    // 1.5 GHz grade. Bits 7:4 count the grade's own metal revisions from 0.
+    localparam logic [3:0] GRADE = 4'd1;
+    localparam logic [3:0] REVISION = 4'd0;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -474,7 +476,7 @@
     udc_tie_cell #(.VALUE(REVISION[1])) u_revision_bit_5 (.value(revision[1]));
     udc_tie_cell #(.VALUE(REVISION[0])) u_revision_bit_4 (.value(revision[0]));
 
-    assign id_value = {24'h5544_C0, revision, 4'(KERNEL_LANES)};
+    assign id_value = {20'h5544_C, GRADE, revision, 4'(KERNEL_LANES)};
 
     logic        read_register;
     logic [31:0] read_value;
