// Scan flush through every chain
`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAINS = 8;
  localparam integer CYCLES = `LONGEST_CHAIN + 200;

  reg          clk = 1'b0;
  reg          aclk = 1'b0;
  reg  [7:0]   scan_in = 8'h00;
  wire [7:0]   scan_out;
  reg  [15:0]  lfsr [0:CHAINS-1];
  reg          sent [0:CHAINS-1][0:CYCLES-1];
  reg          seen [0:CHAINS-1][0:CYCLES-1];
  integer      length [0:CHAINS-1];
  integer      chain;
  integer      cycle;
  integer      errors = 0;
  integer      upright;
  integer      inverted;

  danube_duc dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (1'b1),
    .aresetn            (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cb_valid           (1'b0),
    .cb_ready           (),
    .cb_data            (256'h0),
    .cb_carrier         (4'h0),
    .cb_block           (4'h0),
    .ifft_rd_req        (1'b0),
    .ifft_rd_path       (1'b0),
    .ifft_rd_addr       (9'h0),
    .ifft_rd_data       (),
    .ifft_rd_data_valid (),
    .ifft_block_ready   (),
    .ifft_smp_valid     (1'b0),
    .ifft_smp_path      (1'b0),
    .ifft_smp_first     (1'b0),
    .ifft_smp_data      (64'h0),
    .smp_valid          (),
    .smp_path           (),
    .smp_first          (),
    .smp_data           (),
    .axi_awvalid        (1'b0),
    .axi_awready        (),
    .axi_awaddr         (13'h0),
    .axi_wvalid         (1'b0),
    .axi_wready         (),
    .axi_wdata          (32'h0),
    .axi_wstrb          (4'h0),
    .axi_bvalid         (),
    .axi_bready         (1'b0),
    .axi_bresp          (),
    .axi_arvalid        (1'b0),
    .axi_arready        (),
    .axi_araddr         (13'h0),
    .axi_rvalid         (),
    .axi_rready         (1'b0),
    .axi_rdata          (),
    .axi_rresp          (),
    .irq                ()
  );

  // shift both clocks at 10 ns, rising edges aligned
  always #5 clk = ~clk;
  always #5 aclk = ~aclk;

  initial begin
    length[0] = `CHAIN0_LENGTH;
    length[1] = `CHAIN1_LENGTH;
    length[2] = `CHAIN2_LENGTH;
    length[3] = `CHAIN3_LENGTH;
    length[4] = `CHAIN4_LENGTH;
    length[5] = `CHAIN5_LENGTH;
    length[6] = `CHAIN6_LENGTH;
    length[7] = `CHAIN7_LENGTH;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 + chain * 16'h1357;
    end

    // shift a pseudo-random pattern into every chain and record what leaves
    $display("FLUSH shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // compare each chain's output with its input, delayed by its length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      upright = 0;
      inverted = 0;
      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        if (seen[chain][cycle] === sent[chain][cycle - length[chain]]) begin
          upright = upright + 1;
        end
        if (seen[chain][cycle] === !sent[chain][cycle - length[chain]]) begin
          inverted = inverted + 1;
        end
      end
      if (upright == CYCLES - length[chain] || inverted == CYCLES - length[chain]) begin
        $display("FLUSH chain %0d: %0d cells, %s", chain, length[chain], upright > 0 ? "upright" : "inverted");
      end else begin
        $display("FLUSH chain %0d: %0d cells expected, %0d of %0d bits match", chain, length[chain],
                 upright > inverted ? upright : inverted, CYCLES - length[chain]);
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL: %0d broken or shortened chains", errors);
    end
    $finish;
  end

endmodule
