// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          clk = 1'b0;
  reg          aclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          aresetn = 1'b0;
  reg  [255:0] cb_data = {256{1'bx}};
  reg  [63:0]  smp_in = {64{1'bx}};
  wire [7:0]   scan_out;
  wire         cb_ready;
  wire [63:0]  ifft_rd_data;
  wire         ifft_rd_data_valid;
  wire [1:0]   ifft_block_ready;
  wire         smp_valid;
  wire         smp_path;
  wire         smp_first;
  wire [63:0]  smp_data;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         irq;
  integer      cycle;
  integer      errors = 0;

  danube_duc dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .cb_valid           (1'b0),
    .cb_ready           (cb_ready),
    .cb_data            (cb_data),
    .cb_carrier         (4'bxxxx),
    .cb_block           (4'bxxxx),
    .ifft_rd_req        (1'b0),
    .ifft_rd_path       (1'bx),
    .ifft_rd_addr       (9'bxxxxxxxxx),
    .ifft_rd_data       (ifft_rd_data),
    .ifft_rd_data_valid (ifft_rd_data_valid),
    .ifft_block_ready   (ifft_block_ready),
    .ifft_smp_valid     (1'b0),
    .ifft_smp_path      (1'bx),
    .ifft_smp_first     (1'bx),
    .ifft_smp_data      (smp_in),
    .smp_valid          (smp_valid),
    .smp_path           (smp_path),
    .smp_first          (smp_first),
    .smp_data           (smp_data),
    .axi_awvalid        (1'b0),
    .axi_awready        (axi_awready),
    .axi_awaddr         (13'bx),
    .axi_wvalid         (1'b0),
    .axi_wready         (axi_wready),
    .axi_wdata          (32'bx),
    .axi_wstrb          (4'bx),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b0),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (1'b0),
    .axi_arready        (axi_arready),
    .axi_araddr         (13'bx),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b0),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .irq                (irq)
  );

  // run clk at 1 ns and aclk at 2 ns, rising edges aligned
  always #0.5 clk = ~clk;
  always #1.0 aclk = ~aclk;

  // check every control output against X and Z
  task check_controls;
    reg [12:0] controls;
    begin
      controls = {cb_ready, ifft_rd_data_valid, ifft_block_ready, smp_valid, axi_awready,
                  axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq, axi_bresp[1], axi_rresp[1]};
      if (^controls === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("XCHECK unknown control output at cycle %0d: cb_ready=%b rd_valid=%b block_ready=%b smp_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                   cycle, cb_ready, ifft_rd_data_valid, ifft_block_ready, smp_valid, axi_awready,
                   axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq);
        end
      end
    end
  endtask

  initial begin
    $display("XCHECK both resets low for 8 clk cycles");
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("XCHECK resets released, checking outputs for 400 cycles");
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4) begin
        check_controls;
      end
    end
    if (cb_ready !== 1'b1) begin
      $display("XCHECK cb_ready did not rise after the bank clear");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
