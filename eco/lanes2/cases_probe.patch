The bank read-port probes of the phase runs move to a file of their own, tb/bank_probe.sv, which only make lanes2-cases compiles, since sign-off refuses a bench that binds into the design; without them fetchphase and rebuildphase say that the steps met are not checked.

diff --git a/tb/bank_probe.sv b/tb/bank_probe.sv
new file mode 100644
index 0000000..4d439aa
--- /dev/null
+++ b/tb/bank_probe.sv
@@ -0,0 +1,14 @@
+// Probes of the correction banks' read ports, for the phase runs' step counts
+bind fakeregfile_128x64 udc_bank_probe bank_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in));
+
+module udc_bank_probe (
+  input logic       rclk,
+  input logic       ren_in,
+  input logic [6:0] raddr_in
+);
+
+  initial udc_tb_pkg::bank_probes++;
+
+  always @(posedge rclk) if (ren_in === 1'b1) udc_tb_pkg::note_bank_read(raddr_in);
+
+endmodule
diff --git a/tb/dibber_udc_tb.sv b/tb/dibber_udc_tb.sv
index b640e20..d40473e 100644
--- a/tb/dibber_udc_tb.sv
+++ b/tb/dibber_udc_tb.sv
@@ -468,7 +468,8 @@ module dibber_udc_tb;
   // of steps on one row parity, and a change of parity or three cycles
   // without a step start the next, so the clear of a rebuilt row 0 ends a
   // job too. Whether a fetch held a step is known from the cycle after it.
-  bind fakeregfile_128x64 udc_bank_probe bank_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in));
+  // The probes sit in tb/bank_probe.sv, which only the phase runs' own
+  // build compiles, since a bench that binds into the design cannot sign off.
 
   int     job_steps = 0;
   int     job_parity = -1;
@@ -3108,9 +3109,14 @@ module dibber_udc_tb;
     $display("fetchphase: %0d between two highlights, %0d before a row's first step, %0d outside the steps",
              fetch_between, fetch_first, fetch_outside);
     $display("fetchphase: s_axis_tready low %0d cycles while frames flowed", ready_low_cycles);
-    for (int k = 0; k < 8; k++)
-      if (fetch_step_count[k] == 0) fail($sformatf("fetchphase: no fetch held step %0d of a highlight", k));
-    if (fetch_between == 0) fail("fetchphase: no fetch fell between two highlights");
+    if (bank_probes != 8) begin
+      $display("fetchphase: the bank read ports are not probed in this build (%0d probes), so the steps that the fetches held are not checked",
+               bank_probes);
+    end else begin
+      for (int k = 0; k < 8; k++)
+        if (fetch_step_count[k] == 0) fail($sformatf("fetchphase: no fetch held step %0d of a highlight", k));
+      if (fetch_between == 0) fail("fetchphase: no fetch fell between two highlights");
+    end
     if (ready_low_cycles > 0)
       fail($sformatf("fetchphase: s_axis_tready fell for %0d cycles with 108 highlights a row", ready_low_cycles));
     check_events("fetchphase");
@@ -3198,9 +3204,14 @@ module dibber_udc_tb;
     for (int k = 0; k < engine_steps(); k++) counts = {counts, $sformatf(" %0d", phase_count[k])};
     $display("rebuildphase: %0d commits taken in step 0 to %0d:%s", rounds, engine_steps() - 1, counts);
     $display("rebuildphase: %0d between two highlights, %0d with the engine between steps", between, idle);
-    for (int k = 0; k < engine_steps(); k++)
-      if (phase_count[k] == 0) fail($sformatf("rebuildphase: no commit was taken in step %0d", k));
-    if (between == 0) fail("rebuildphase: no commit was taken between two highlights");
+    if (bank_probes != 8) begin
+      $display("rebuildphase: the bank read ports are not probed in this build (%0d probes), so the steps that the commits met are not checked",
+               bank_probes);
+    end else begin
+      for (int k = 0; k < engine_steps(); k++)
+        if (phase_count[k] == 0) fail($sformatf("rebuildphase: no commit was taken in step %0d", k));
+      if (between == 0) fail("rebuildphase: no commit was taken between two highlights");
+    end
 
     write_reg(REG_IRQ_STATUS, 'hf);
     send_image(rebuildphase_image());
@@ -3501,14 +3512,3 @@ module dibber_udc_tb;
   end
 
 endmodule
-
-// Read port of one correction bank macro, for the testbench's step count
-module udc_bank_probe (
-  input logic       rclk,
-  input logic       ren_in,
-  input logic [6:0] raddr_in
-);
-
-  always @(posedge rclk) if (ren_in === 1'b1) udc_tb_pkg::note_bank_read(raddr_in);
-
-endmodule
diff --git a/tb/udc_tb_pkg.sv b/tb/udc_tb_pkg.sv
index 2e2429c..0bc3ef7 100644
--- a/tb/udc_tb_pkg.sv
+++ b/tb/udc_tb_pkg.sv
@@ -5,6 +5,7 @@ package udc_tb_pkg;
 
   // Bank read ports of the current clk_core cycle, gathered by the probes
   // bound into the correction bank macros
+  int        bank_probes = 0;
   int        bank_reads = 0;
   int        bank_read_parity = 0;
   bit        bank_reads_one_address = 1;
