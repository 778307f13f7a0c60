// Queue occupancy probe around the testbench

module queue_probe;

  danube_duc_tb bench ();

  localparam int BANKS = 8;

  int          record;
  string       record_path;
  longint      cycle;
  int          deepest [BANKS];
  logic [3:0]  count [BANKS];

  // read the queue counts by hierarchical reference
  assign count[0] = 4'(bench.dut.gen_bank[0].u_bank.queue_count);
  assign count[1] = 4'(bench.dut.gen_bank[1].u_bank.queue_count);
  assign count[2] = 4'(bench.dut.gen_bank[2].u_bank.queue_count);
  assign count[3] = 4'(bench.dut.gen_bank[3].u_bank.queue_count);
  assign count[4] = 4'(bench.dut.gen_bank[4].u_bank.queue_count);
  assign count[5] = 4'(bench.dut.gen_bank[5].u_bank.queue_count);
  assign count[6] = 4'(bench.dut.gen_bank[6].u_bank.queue_count);
  assign count[7] = 4'(bench.dut.gen_bank[7].u_bank.queue_count);

  initial begin
    if (!$value$plusargs("record=%s", record_path)) record_path = "queue_record.txt";
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("queue_probe: cannot write %s", record_path);
      $finish;
    end
    $display("queue_probe: recording beats, block edges and queue depths in %s", record_path);
    cycle = 0;
    foreach (deepest[bank]) deepest[bank] = 0;
  end

  // Sample at the rising edge, half a cycle after the testbench drives its inputs,
  // so that every value is the one that the edge takes.
  always @(posedge bench.clk) begin
    cycle <= cycle + 1;

    // log each accepted beat
    if (bench.cb_valid && bench.cb_ready) begin
      $fwrite(record, "beat %0d %0d %0d\n", cycle, bench.cb_carrier, bench.cb_block);
    end

    // log block edges
    if (bench.dut.open_block) $fwrite(record, "open %0d\n", cycle);
    if (bench.dut.close_block) $fwrite(record, "close %0d\n", cycle);

    // log the deepest queues of each block at its swap
    for (int bank = 0; bank < BANKS; bank++) begin
      if (int'(count[bank]) > deepest[bank]) deepest[bank] = int'(count[bank]);
    end
    if (bench.dut.swap) begin
      $fwrite(record, "swap %0d", cycle);
      for (int bank = 0; bank < BANKS; bank++) begin
        $fwrite(record, " %0d", deepest[bank]);
        deepest[bank] = 0;
      end
      $fwrite(record, "\n");
    end
  end

  // Print nothing here, because the testbench's verdict must stay the last line of the log.
  final begin
    $fwrite(record, "end %0d\n", cycle);
    $fclose(record);
  end

endmodule
