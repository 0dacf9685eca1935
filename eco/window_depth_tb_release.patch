--- a/checks/window_depth_tb.sv
+++ b/checks/window_depth_tb.sv
@@ -62,8 +62,8 @@
   logic         dut_res_valid;
   logic [127:0] dut_res_data;
 
-  qpc_slice #(
-    .WINDOW_DEPTH (8)
+  qpc_slice_release #(
+    .WINDOW_DEPTH (6)
   ) u_reference (
     .clk        (clk),
     .rst_n      (rst_port),
@@ -839,8 +839,8 @@
       if (failed) begin
         $fatal(1, "window depth %0d check failed", DEPTH);
       end
-      $display("PASS window depth %0d equals depth 8 on every output port over %0d clk cycles, %0d events", DEPTH,
-               cycle, total_events);
+      $display("PASS window depth %0d equals release 1.1 at depth 6 on every output port over %0d clk cycles, %0d events",
+               DEPTH, cycle, total_events);
       $finish;
     end
   end
@@ -911,35 +911,35 @@
     bit differ;
     differ = 1'b0;
     if (ref_evt_credit !== dut_evt_credit) begin
-      $display("FAIL clk cycle %0d port evt_credit: depth 8 %b, depth %0d %b", cycle, ref_evt_credit, DEPTH, dut_evt_credit);
+      $display("FAIL clk cycle %0d port evt_credit: release 1.1 %b, depth %0d %b", cycle, ref_evt_credit, DEPTH, dut_evt_credit);
       differ = 1'b1;
     end
     if (ref_res_valid !== dut_res_valid) begin
-      $display("FAIL clk cycle %0d port res_valid: depth 8 %b, depth %0d %b", cycle, ref_res_valid, DEPTH, dut_res_valid);
+      $display("FAIL clk cycle %0d port res_valid: release 1.1 %b, depth %0d %b", cycle, ref_res_valid, DEPTH, dut_res_valid);
       differ = 1'b1;
     end
     if (ref_res_data !== dut_res_data) begin
-      $display("FAIL clk cycle %0d port res_data: depth 8 %h, depth %0d %h", cycle, ref_res_data, DEPTH, dut_res_data);
+      $display("FAIL clk cycle %0d port res_data: release 1.1 %h, depth %0d %h", cycle, ref_res_data, DEPTH, dut_res_data);
       differ = 1'b1;
     end
     if (ref_scan_out !== dut_scan_out) begin
-      $display("FAIL clk cycle %0d port scan_out: depth 8 %h, depth %0d %h", cycle, ref_scan_out, DEPTH, dut_scan_out);
+      $display("FAIL clk cycle %0d port scan_out: release 1.1 %h, depth %0d %h", cycle, ref_scan_out, DEPTH, dut_scan_out);
       differ = 1'b1;
     end
     if (differ) begin
-      $display("FAIL window depth %0d differs from depth 8 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
+      $display("FAIL window depth %0d differs from release 1.1 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
                phase_name[phase], total_events);
-      $fatal(1, "window depth %0d differs from depth 8", DEPTH);
+      $fatal(1, "window depth %0d differs from release 1.1", DEPTH);
     end
   end
 
   always @(negedge ring_clk) begin
     if (ref_ring_out !== dut_ring_out) begin
-      $display("FAIL ring_clk cycle %0d (clk cycle %0d) port ring_out: depth 8 %b, depth %0d %b", ring_cycle, cycle,
+      $display("FAIL ring_clk cycle %0d (clk cycle %0d) port ring_out: release 1.1 %b, depth %0d %b", ring_cycle, cycle,
                ref_ring_out, DEPTH, dut_ring_out);
-      $display("FAIL window depth %0d differs from depth 8 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
+      $display("FAIL window depth %0d differs from release 1.1 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
                phase_name[phase], total_events);
-      $fatal(1, "window depth %0d differs from depth 8", DEPTH);
+      $fatal(1, "window depth %0d differs from release 1.1", DEPTH);
     end
   end
 
