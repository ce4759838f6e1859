The two-lane derivative's ID reads GRADE 2 and REVISION 0, each of the eight bits from a tie cell of its own.

diff --git a/rtl/udc_regs.sv b/rtl/udc_regs.sv
index 4e3adee..4582dfe 100644
--- a/rtl/udc_regs.sv
+++ b/rtl/udc_regs.sv
@@ -76,8 +76,11 @@ module udc_regs #(
     localparam logic [3:0] INDEX_ID = 4'd11;
     localparam logic [3:0] INDEX_HL_DROPPED = 4'd12;
 
-    // Bits 7:4 give the revision: 0 for 1.0, 1 for 1.1, 2 for 1.2, 3 from 1.3 on
-    localparam logic [3:0] REVISION = 4'd3;
+    // Bits 11:8 give the line: 0 for the 1.41 GHz 1.x line, 1 for the 1.5 GHz
+    // grade, 2 for the two-lane derivative. Bits 7:4 count the line's own
+    // metal revisions, from 0 for the derivative.
+    localparam logic [3:0] GRADE = 4'd2;
+    localparam logic [3:0] REVISION = 4'd0;
 
     function automatic logic [31:0] merge_bytes(
         input logic [31:0] old_value,
@@ -462,19 +465,25 @@ module udc_regs #(
         end
     end
 
-    // Revision ties
-    // Each revision bit comes from a tie cell of its own, which synthesis
-    // keeps apart from the read logic, so that a metal-only change can move
-    // the bit onto a spare tie of the other value beside it.
+    // Grade and revision ties
+    // Each grade and revision bit comes from a tie cell of its own, which
+    // synthesis keeps apart from the read logic, so that a metal-only change
+    // can move the bit onto a spare tie of the other value beside it.
+    logic [3:0]  grade;
     logic [3:0]  revision;
     logic [31:0] id_value;
 
+    udc_tie_cell #(.VALUE(GRADE[3])) u_grade_bit_11 (.value(grade[3]));
+    udc_tie_cell #(.VALUE(GRADE[2])) u_grade_bit_10 (.value(grade[2]));
+    udc_tie_cell #(.VALUE(GRADE[1])) u_grade_bit_9 (.value(grade[1]));
+    udc_tie_cell #(.VALUE(GRADE[0])) u_grade_bit_8 (.value(grade[0]));
+
     udc_tie_cell #(.VALUE(REVISION[3])) u_revision_bit_7 (.value(revision[3]));
     udc_tie_cell #(.VALUE(REVISION[2])) u_revision_bit_6 (.value(revision[2]));
     udc_tie_cell #(.VALUE(REVISION[1])) u_revision_bit_5 (.value(revision[1]));
     udc_tie_cell #(.VALUE(REVISION[0])) u_revision_bit_4 (.value(revision[0]));
 
-    assign id_value = {24'h5544_C0, revision, 4'(KERNEL_LANES)};
+    assign id_value = {20'h5544_C, grade, revision, 4'(KERNEL_LANES)};
 
     logic        read_register;
     logic [31:0] read_value;
