diff -ruN a/tb/danube_duc_tb.sv b/tb/danube_duc_tb.sv
--- a/tb/danube_duc_tb.sv	2026-12-27 05:36:56.977220814 +0000
+++ b/tb/danube_duc_tb.sv	2026-12-27 05:37:35.832043638 +0000
@@ -1164,8 +1164,16 @@
 
   longint clk_low_edges;
   longint aclk_low_edges;
+  // aclk edges that sample rst_n or aresetn low, counted from the assertion up to the coming edge, and
+  // the edge after which the slave's readies are low under rst_n
+  longint clk_reset_aclk_edges;
+  longint clk_reset_close_edge;
+  longint aclk_reset_edges;
   int     aclk_high_edges;
 
+  // first edge that samples the last assertion of rst_n
+  longint clk_assert_edge;
+
   localparam longint SWEEP_EDGES = 256;
   localparam longint RESET_OFFSETS = 11;
 
@@ -1180,9 +1188,17 @@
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
+        clk_assert_edge = edge_index;
         model_clk_reset();
       end
     end else if (clk_phase == 1) begin
@@ -1213,7 +1229,9 @@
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
@@ -1223,9 +1241,11 @@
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
 
@@ -3337,6 +3357,7 @@
     bit answered;
     bit finished_before;
     bit either;
+    longint open_edge;
 
     original = carrier_word(random_range(0, 1), random_range(0, 3), random_range(0, 255), random_range(0, 255));
     write_register(REG_CARRIER + 13'd60, original);
@@ -3357,17 +3378,19 @@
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
@@ -3378,8 +3401,18 @@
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
@@ -3423,7 +3456,7 @@
     int id;
     int length;
     int samples_before;
-    watchdog_edges = 70000;
+    watchdog_edges = 110000;
     engine_default = plain_plan(ORDER_RANDOM);
     engine_default.gap_percent = 5;
     engine_auto = 1'b1;
@@ -3544,6 +3577,154 @@
     prove_datapath();
     test_mode = 1'b0;
     check_registers();
+
+    sweep_clk_reset();
+  endtask
+
+  // One transfer swept around the assertion of rst_n
+
+  localparam int RESET_SWEEP_FIRST = -20;
+  localparam int RESET_SWEEP_LAST  = 11;
+
+  // outcomes: finished before rst_n, accepted before the first aclk edge with rst_n low, refused while the
+  // port closes, and taken after the reset
+  int sweep_outcomes [4];
+
+  function automatic string sweep_name(input logic [12:0] address, input bit write);
+    string name;
+    name = "BLOCK_LIMIT";
+    if (address == REG_ENABLE) name = "ENABLE";
+    if (write) return {name, " write"};
+    return {name, " read"};
+  endfunction
+
+  // Offer a transfer at an aclk edge, offset clk edges after the first edge that samples rst_n low, and
+  // hold rst_n low for its minimum length.
+  task automatic sweep_offset(input logic [12:0] address, input bit write, input int offset);
+    int id;
+    int outcome;
+    logic [31:0] reset_value;
+    logic [31:0] original;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint present_edge;
+    longint assert_edge;
+    longint open_edge;
+    longint close_edge;
+    longint handshake_edge;
+    axi_result_t result;
+
+    reset_value = (address == REG_BLOCK_LIMIT) ? 32'(LIMIT_RESET) : 32'h0;
+    original = reset_value;
+    if (!write) begin
+      original = 32'(random_range(16, 1000));
+      write_register(address, original);
+    end
+    value = 32'(random_range(16, 1000));
+    wait_until_quiet();
+
+    // offer the transfer and assert rst_n at their edges
+    while ((edge_index + 1) % 2 != longint'(aclk_edge_parity)) @(posedge clk);
+    present_edge = edge_index + 1 + 2 * longint'(offset > 0 ? (offset + 1) / 2 : 0);
+    assert_edge = present_edge - longint'(offset);
+    fork
+      begin
+        while (edge_index + 1 < present_edge) @(posedge clk);
+        if (write) id = axi_submit_write(address, value, 4'hF, 0, 0, 0, EXPECT_ANY);
+        else id = axi_submit_read(address, 0, 0, EXPECT_ANY);
+      end
+      begin
+        while (edge_index + 1 < assert_edge) @(posedge clk);
+        pulse_clk_reset(4);
+      end
+    join
+    close_edge = clk_reset_close_edge;
+    open_edge = close_edge - 2;
+    axi_wait(id);
+    result = axi_results[id];
+    handshake_edge = result.address_edge;
+    if (result.issue_edge != present_edge || clk_assert_edge != assert_edge) begin
+      fail($sformatf("testbench: transfer offered at edge %0d and rst_n at %0d, planned %0d and %0d", result.issue_edge,
+                     clk_assert_edge, present_edge, assert_edge));
+    end
+
+    // judge the response
+    if (!result.lost && result.done_edge < assert_edge) outcome = 0;
+    else if (handshake_edge < open_edge) outcome = 1;
+    else if (handshake_edge <= close_edge) outcome = 2;
+    else outcome = 3;
+    sweep_outcomes[outcome]++;
+    if (result.lost) begin
+      fail($sformatf("%s at offset %0d lost across rst_n", sweep_name(address, write), offset));
+    end else if (outcome == 1 && !(result.response inside {RESP_OKAY, RESP_SLVERR})) begin
+      fail($sformatf("%s at offset %0d accepted at edge %0d before rst_n answered %b", sweep_name(address, write),
+                     offset, handshake_edge, result.response));
+    end else if (outcome == 2 && result.response !== RESP_SLVERR) begin
+      fail($sformatf("%s at offset %0d accepted at edge %0d, at or after the aclk edge %0d with rst_n low, answered %b, expected SLVERR",
+                     sweep_name(address, write), offset, handshake_edge, open_edge, result.response));
+    end else if ((outcome == 0 || outcome == 3) && result.response !== RESP_OKAY) begin
+      fail($sformatf("%s at offset %0d accepted at edge %0d answered %b, expected OKAY", sweep_name(address, write),
+                     offset, handshake_edge, result.response));
+    end
+    if (!write && result.response === RESP_OKAY) begin
+      expected = (outcome == 3) ? reset_value : original;
+      if (result.data !== expected) begin
+        fail($sformatf("%s at offset %0d accepted at edge %0d returned %h, expected %h", sweep_name(address, write),
+                       offset, handshake_edge, result.data, expected));
+      end
+    end
+    if (!write && result.response === RESP_SLVERR && result.data !== 32'h0) begin
+      fail($sformatf("%s at offset %0d accepted at edge %0d answered SLVERR with %h, expected zero",
+                     sweep_name(address, write), offset, handshake_edge, result.data));
+    end
+
+    // the port stays closed from the closing edge until the block is ready
+    wait_clk_ready();
+    if (outcome == 3 && handshake_edge <= ready_rise_edge) begin
+      fail($sformatf("%s at offset %0d accepted at edge %0d, after the port closed at edge %0d and before cb_ready rose at edge %0d",
+                     sweep_name(address, write), offset, handshake_edge, close_edge, ready_rise_edge));
+    end
+
+    // read the register back
+    wait_until_quiet();
+    axi_read(address, data, response);
+    expected = (write && outcome == 3) ? value : reset_value;
+    if (response !== RESP_OKAY || data !== expected) begin
+      fail($sformatf("%s at offset %0d: register reads %h (%b) after the reset, expected %h", sweep_name(address, write),
+                     offset, data, response, expected));
+    end
+    if (address == REG_ENABLE) enable_reg = data[15:0];
+    else monitor_limit = int'(data[15:0]);
+
+    note($sformatf("resets: %s at offset %3d: rst_n from edge %0d, port closed at edge %0d, handshake at %0d, answered %b",
+                   sweep_name(address, write), offset, assert_edge, close_edge, handshake_edge, result.response));
+  endtask
+
+  task automatic sweep_clk_reset();
+    logic [12:0] addresses [3];
+    bit writes [3];
+    addresses = '{REG_BLOCK_LIMIT, REG_ENABLE, REG_BLOCK_LIMIT};
+    writes = '{1'b1, 1'b1, 1'b0};
+
+    foreach (addresses[i]) begin
+      foreach (sweep_outcomes[k]) sweep_outcomes[k] = 0;
+      note($sformatf("resets: %s at offsets %0d to %0d from the assertion of rst_n", sweep_name(addresses[i], writes[i]),
+                     RESET_SWEEP_FIRST, RESET_SWEEP_LAST));
+      for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
+        sweep_offset(addresses[i], writes[i], offset);
+      end
+      note($sformatf("resets: %s: %0d finished before rst_n, %0d accepted before it, %0d refused, %0d taken after the reset",
+                     sweep_name(addresses[i], writes[i]), sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2],
+                     sweep_outcomes[3]));
+
+      // the offsets must reach past the port's closing on both sides
+      if (sweep_outcomes[0] == 0 || sweep_outcomes[1] == 0 || sweep_outcomes[2] == 0 || sweep_outcomes[3] == 0) begin
+        fail($sformatf("testbench: the offsets of the %s miss an outcome", sweep_name(addresses[i], writes[i])));
+      end
+    end
+    check_registers();
   endtask
 
   // AXI4-Lite
@@ -4485,6 +4666,7 @@
     clk_low_edges = 0;
     aclk_low_edges = 0;
     aclk_high_edges = 0;
+    clk_assert_edge = 0;
     tag_counter = 0;
     source_gap_percent = 0;
     next_edge_aclk = 1'b0;
