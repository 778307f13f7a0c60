diff -ruN a/rtl/danube_duc.sv b/rtl/danube_duc.sv
--- a/rtl/danube_duc.sv	2026-12-27 05:00:41.176322240 +0000
+++ b/rtl/danube_duc.sv	2026-12-27 05:00:47.077391588 +0000
@@ -167,24 +167,27 @@
     .sync_reset_n (clk_reset_n)
   );
 
-  duc_reset_sync u_aclk_reset (
+  // The slave and the register file read each other's registers, so each of
+  // them takes its reset at an edge of its own clock, the same edge for all its
+  // registers.
+  duc_reset_level_sync u_aclk_reset (
     .clk          (aclk),
     .reset_n      (aresetn),
     .test_mode    (test_mode),
     .sync_reset_n (aclk_reset_n)
   );
 
-  duc_reset_sync u_core_reset_aclk (
+  duc_reset_level_sync u_core_reset_aclk (
     .clk          (aclk),
     .reset_n      (rst_n),
     .test_mode    (test_mode),
     .sync_reset_n (core_reset_aclk_n)
   );
 
-  // Give each unit a local copy of the clk reset. Each copy asserts at once with
-  // rst_n and releases two cycles after u_clk_reset, so all units leave reset at
-  // the same edge, and the synchronous reset fans out from a register near the
-  // unit instead of one register for the whole die.
+  // Give each unit a local copy of the clk reset. Each copy releases two cycles
+  // after u_clk_reset, so all datapath units leave reset at the same edge, and
+  // the synchronous reset fans out from a register near the unit instead of one
+  // register for the whole die. The datapath's copies assert at once with rst_n.
   duc_reset_sync u_intake_reset (
     .clk          (clk),
     .reset_n      (clk_reset_n),
@@ -229,9 +232,12 @@
     .sync_reset_n (discard_reset_n)
   );
 
-  duc_reset_sync u_registers_reset (
+  // Take the register file's reset from the slave's view of rst_n, two clk
+  // edges later, so that the slave has closed its port before the register
+  // file enters reset. It also releases up to two cycles after the datapath.
+  duc_reset_level_sync u_registers_reset (
     .clk          (clk),
-    .reset_n      (clk_reset_n),
+    .reset_n      (core_reset_aclk_n),
     .test_mode    (test_mode),
     .sync_reset_n (registers_reset_n)
   );
@@ -480,6 +486,7 @@
   duc_axi_slave u_axi_slave (
     .aclk            (aclk),
     .reset_n         (aclk_reset_n),
+    .port_reset_n    (aresetn),
     .core_reset_n    (core_reset_aclk_n),
     .axi_awvalid     (axi_awvalid),
     .axi_awready     (axi_awready),
diff -ruN a/rtl/duc_axi_slave.sv b/rtl/duc_axi_slave.sv
--- a/rtl/duc_axi_slave.sv	2026-12-27 05:00:41.174521933 +0000
+++ b/rtl/duc_axi_slave.sv	2026-12-27 05:00:47.077665822 +0000
@@ -3,6 +3,7 @@
 module duc_axi_slave (
   input  logic        aclk,
   input  logic        reset_n,
+  input  logic        port_reset_n,
   input  logic        core_reset_n,
 
   input  logic        axi_awvalid,
@@ -56,21 +57,29 @@
   logic   write_response_valid;
   logic   read_response_valid;
   logic   port_open;
+  logic   write_response_open;
+  logic   read_response_open;
   logic   write_accept;
   logic   read_accept;
   logic   response_arrived;
 
-  // Open the ports only from aclk registers. core_reset_n is rst_n synchronized
-  // to aclk, so it closes them at once with rst_n and every timed path to the
-  // ports starts on aclk.
+  // Open the ports only from aclk registers. reset_n and core_reset_n assert at
+  // an aclk edge, so the handshakes and the next state never follow a reset that
+  // falls between edges.
   assign port_open = reset_n & core_reset_n & register_ready_sampled;
 
   // gate handshake outputs
   assign axi_awready = write_ready & port_open;
   assign axi_wready = write_ready & port_open;
   assign axi_arready = read_ready & port_open;
-  assign axi_bvalid = write_response_valid & reset_n;
-  assign axi_rvalid = read_response_valid & reset_n;
+  assign write_response_open = write_response_valid & reset_n;
+  assign read_response_open = read_response_valid & reset_n;
+
+  // Drop the response valids at once with the aresetn pin, because AXI wants
+  // them low throughout the reset and reset_n follows two edges later. The
+  // slave itself judges the response handshakes on its own view.
+  assign axi_bvalid = write_response_valid & port_reset_n;
+  assign axi_rvalid = read_response_valid & port_reset_n;
 
   // Leave slave_ready unmasked, so that it falls at the same aclk edge as the
   // request toggle resets. A toggle passed just before aresetn then still
@@ -155,7 +164,7 @@
         end
 
         RESPOND: begin
-          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
+          if ((write_response_open && axi_bready) || (read_response_open && axi_rready)) begin
             state <= IDLE;
             write_response_valid <= 1'b0;
             read_response_valid <= 1'b0;
@@ -170,20 +179,17 @@
   end
 
   // capture the request fields
-  // These load in every cycle that a ready is held, so that no clk-domain signal
-  // reaches their enables. AXI keeps the channel stable until the handshake, and
-  // the fields are data qualified by request_toggle, so they have no reset.
+  // Load them in every IDLE cycle and hold them from the edge that leaves IDLE,
+  // because the channel is stable then. The handshake edge never samples them,
+  // so a master that clears its channel at the assertion of aresetn leaves a
+  // whole request or none. The fields are data qualified by request_toggle, so
+  // they have no reset.
   always_ff @(posedge aclk) begin
-    if (write_ready) begin
-      request_write <= 1'b1;
-      request_address <= axi_awaddr;
-      request_data <= axi_wdata;
-      request_strobe <= axi_wstrb;
-    end else if (read_ready) begin
-      request_write <= 1'b0;
-      request_address <= axi_araddr;
-      request_data <= '0;
-      request_strobe <= '0;
+    if (state == IDLE) begin
+      request_write <= axi_awvalid;
+      request_address <= axi_awvalid ? axi_awaddr : axi_araddr;
+      request_data <= axi_awvalid ? axi_wdata : '0;
+      request_strobe <= axi_awvalid ? axi_wstrb : '0;
     end
   end
 
diff -ruN a/rtl/duc_reset_level_sync.sv b/rtl/duc_reset_level_sync.sv
--- a/rtl/duc_reset_level_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/duc_reset_level_sync.sv	2026-12-27 05:00:41.183529069 +0000
@@ -0,0 +1,21 @@
+// Reset synchronizer with synchronous assertion
+
+module duc_reset_level_sync (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic test_mode,
+  output logic sync_reset_n
+);
+
+  logic [1:0] stages;
+
+  // Sample the reset on two edges, so that it asserts and releases at an edge.
+  // Registers of another domain read the registers that this reset clears.
+  always_ff @(posedge clk) begin
+    stages <= {stages[0], reset_n};
+  end
+
+  // Scan drives the reset straight from the pin, because the stages are not on a chain.
+  assign sync_reset_n = test_mode ? reset_n : stages[1];
+
+endmodule
