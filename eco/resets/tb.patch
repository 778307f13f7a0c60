diff -ruN a/tb/danube_duc_tb.sv b/tb/danube_duc_tb.sv
--- a/tb/danube_duc_tb.sv	2026-12-26 17:15:19.241610582 +0000
+++ b/tb/danube_duc_tb.sv	2026-12-26 17:37:54.490062510 +0000
@@ -1164,6 +1164,11 @@
 
   longint clk_low_edges;
   longint aclk_low_edges;
+  // aclk edges that sample rst_n or aresetn low, counted from the assertion up to the coming edge, and
+  // the edge after which the slave's readies are low under rst_n
+  longint clk_reset_aclk_edges;
+  longint clk_reset_close_edge;
+  longint aclk_reset_edges;
   int     aclk_high_edges;
 
   localparam longint SWEEP_EDGES = 256;
@@ -1180,6 +1185,13 @@
   function automatic void observe_resets();
     if (!rst_n) clk_low_edges++;
     if (!aresetn && next_edge_aclk) aclk_low_edges++;
+    if (aresetn) aclk_reset_edges = 0;
+    else if (next_edge_aclk) aclk_reset_edges++;
+    if (rst_n) clk_reset_aclk_edges = 0;
+    else if (next_edge_aclk) begin
+      clk_reset_aclk_edges++;
+      if (clk_reset_aclk_edges == 2) clk_reset_close_edge = edge_index;
+    end
     if (!rst_n) begin
       if (clk_phase != 1) begin
         clk_phase = 1;
@@ -1213,7 +1225,9 @@
     // no handshake while the logic behind a port is in reset
     if (clk_strict_reset()) begin
       if (cb_ready !== 1'b0) fail("cb_ready high during the clk reset");
-      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
+      // the slave sees rst_n through a two-stage synchronizer on aclk
+      if ((clk_phase != 1 || clk_reset_aclk_edges - longint'(next_edge_aclk) >= 2) &&
+          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
         fail("AXI ready high during the clk reset");
       end
     end
@@ -1223,9 +1237,11 @@
       if (smp_valid !== 1'b0) fail("smp_valid high during the clk reset");
     end
     if (!aresetn) begin
-      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
-          axi_rvalid !== 1'b0) begin
-        fail("AXI ready or valid high during aresetn");
+      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("AXI valid high during aresetn");
+      // the slave sees aresetn through a two-stage synchronizer on aclk
+      if (aclk_reset_edges - longint'(next_edge_aclk) >= 2 &&
+          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
+        fail("AXI ready high during aresetn");
       end
     end
 
@@ -3337,6 +3353,7 @@
     bit answered;
     bit finished_before;
     bit either;
+    longint open_edge;
 
     original = carrier_word(random_range(0, 1), random_range(0, 3), random_range(0, 255), random_range(0, 255));
     write_register(REG_CARRIER + 13'd60, original);
@@ -3357,17 +3374,19 @@
       join
     end
 
-    // what had happened to the transfer when the reset asserted
+    // what had happened to the transfer when the port closed
+    // Under rst_n alone the port stays open up to the second aclk edge that samples it low.
     axi_wait(id);
     result = axi_results[id];
     finished_before = !result.lost && result.done_edge < assert_edge;
+    open_edge = kind == 0 ? clk_reset_close_edge + 1 : assert_edge;
     if (write) begin
-      accepted = result.address_edge >= 0 && result.address_edge < assert_edge && result.data_edge >= 0 &&
-                 result.data_edge < assert_edge;
-      partial = !accepted && ((result.address_edge >= 0 && result.address_edge < assert_edge) ||
-                              (result.data_edge >= 0 && result.data_edge < assert_edge));
+      accepted = result.address_edge >= 0 && result.address_edge < open_edge && result.data_edge >= 0 &&
+                 result.data_edge < open_edge;
+      partial = !accepted && ((result.address_edge >= 0 && result.address_edge < open_edge) ||
+                              (result.data_edge >= 0 && result.data_edge < open_edge));
     end else begin
-      accepted = result.address_edge >= 0 && result.address_edge < assert_edge;
+      accepted = result.address_edge >= 0 && result.address_edge < open_edge;
       partial = 1'b0;
     end
     answered = !result.lost && result.done_edge < assert_edge + 2;
@@ -3378,8 +3397,18 @@
     end else if (kind != 0 && !finished_before && !result.lost) begin
       fail("transfer completed across aresetn");
     end else if (kind == 0 && !finished_before && !answered) begin
-      if (accepted && result.response !== RESP_SLVERR) begin
-        fail($sformatf("transfer accepted before rst_n answered %b, expected SLVERR", result.response));
+      // The register file takes rst_n two clk edges late, so it can still finish an access that was
+      // accepted before the assertion.
+      if (accepted && result.response !== RESP_SLVERR &&
+          (result.response !== RESP_OKAY || result.address_edge >= assert_edge)) begin
+        fail($sformatf("transfer accepted at edge %0d, rst_n from edge %0d, answered %b", result.address_edge,
+                       assert_edge, result.response));
+      end
+      if (accepted && !write && result.response === RESP_OKAY && result.data !== original) begin
+        fail($sformatf("read accepted before rst_n closed the port returned %h, expected %h", result.data, original));
+      end
+      if (accepted && !write && result.response === RESP_SLVERR && result.data !== 32'h0) begin
+        fail($sformatf("read refused at rst_n returned %h, expected zero", result.data));
       end
       if (!accepted && !partial && result.response !== RESP_OKAY) begin
         fail($sformatf("transfer presented during rst_n answered %b, expected OKAY", result.response));
