// Accumulation bank

module duc_accumulation_bank #(
  parameter int QUEUE_DEPTH = 8,
  parameter int ENTRY_BITS  = 40
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  enqueue_valid,
  input  logic [ENTRY_BITS-1:0] enqueue_entry,
  output logic                  queue_ready,
  input  logic                  fill_select,
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_address,
  input  logic                  read_valid,
  input  logic                  read_path,
  input  logic [5:0]            read_row,
  output logic [63:0]           read_data,
  output logic                  busy,
  output logic [1:0]            pending
);

  // The queue pointers wrap by overflow, so QUEUE_DEPTH must be a power of two.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int WRITE_DEPTH  = 3;
  localparam int WORDS        = 128;
  localparam int GROUP_BITS   = 8;
  localparam int GROUPS       = WORDS / GROUP_BITS;

  function automatic logic [15:0] saturating_add(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    sum = {left[15], left} + {right[15], right};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  function automatic logic [2:0] lowest_of_group(input logic [GROUP_BITS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int position = GROUP_BITS - 1; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_group(input logic [GROUPS-1:0] marked);
    logic [3:0] index;
    index = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (marked[group]) begin
        index = 4'(group);
      end
    end
    return index;
  endfunction

  // update queue
  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    queue_full;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    head_path;
  logic [5:0]              head_row;
  logic                    head_half;
  logic [31:0]             head_bin;

  // port operation of the cycle
  logic        sweep_write;
  logic        readout_read;
  logic        writeback;
  logic        clear_write;
  logic        update_read;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [7:0]  clear_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  // read stage
  logic        read_update;
  logic        read_zero;
  logic [7:0]  update_address;
  logic        update_half;
  logic [31:0] update_bin;
  logic [63:0] read_register;

  // merge stage
  logic                   merge_valid;
  logic [7:0]             merge_address;
  logic [63:0]            merge_addend;
  logic [1:0]             forward_entry;
  logic                   forward_last;
  logic                   forward_none;
  logic [1:0]             next_forward_entry;
  logic                   next_forward_last;
  logic [1:0]             push_index;
  logic                   push_slot;
  logic [63:0]            merge_source;
  logic [63:0]            merged_word;

  // write queue, oldest entry first
  logic [7:0]  write_address [WRITE_DEPTH];
  logic [63:0] write_data [WRITE_DEPTH];
  logic [1:0]  write_count;
  logic [63:0] last_data;

  // pending-clear map, index {path, row}
  logic [WORDS-1:0]      pending_map;
  logic                  clear_valid;
  logic [6:0]            clear_index;
  logic [GROUPS-1:0]     group_marked;
  logic [3:0]            next_group;
  logic [GROUP_BITS-1:0] next_group_bits;
  logic [6:0]            next_index;

  // store queue entries behind one clock gate each
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_queue
    logic                  load;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign load = enqueue_valid && queue_tail == POINTER_BITS'(slot);

    duc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= enqueue_entry;
    end

    assign queue_entry[slot] = stored;
  end

  // unpack the queue head
  assign head_entry = queue_entry[queue_head];
  assign head_path  = head_entry[ENTRY_BITS-1];
  assign head_row   = head_entry[ENTRY_BITS-2 -: 6];
  assign head_half  = head_entry[32];
  assign head_bin   = head_entry[31:0];

  // count the queue
  assign queue_count_next = queue_count + (POINTER_BITS + 1)'(enqueue_valid) - (POINTER_BITS + 1)'(update_read);
  assign queue_ready      = !queue_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_full  <= 1'b0;
    end else begin
      if (enqueue_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (update_read) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count_next;
      queue_full  <= queue_count_next == (POINTER_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  // choose the port operation
  // Update reads wait for an empty write queue, because writebacks rank above them. This keeps
  // at most three updates between read and write, so the write queue cannot overflow.
  assign sweep_write  = sweep_valid;
  assign readout_read = read_valid && !sweep_valid;
  assign writeback    = write_count != 0 && !sweep_valid && !read_valid;
  assign clear_write  = clear_valid && write_count == 0 && !sweep_valid && !read_valid;
  assign update_read  = queue_count != 0 && !clear_valid && write_count == 0 && !sweep_valid && !read_valid;

  assign sram_enable = sweep_valid || read_valid || write_count != 0 || clear_valid || queue_count != 0;
  assign sram_write  = sweep_write || writeback || clear_write;

  assign clear_address = {clear_index[6], !fill_select, clear_index[5:0]};

  always_comb begin
    if (sweep_valid) begin
      sram_address = sweep_address;
    end else if (read_valid) begin
      sram_address = {read_path, !fill_select, read_row};
    end else if (write_count != 0) begin
      sram_address = write_address[0];
    end else if (clear_valid) begin
      sram_address = clear_address;
    end else begin
      sram_address = {head_path, fill_select, head_row};
    end
  end

  // Write data ignores the readout, because a read leaves the write enable low.
  assign sram_write_data = (write_count != 0 && !sweep_valid) ? write_data[0] : '0;

  duc_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // track reads in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_update <= 1'b0;
      read_zero   <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_update <= update_read;
      read_zero   <= readout_read && pending_map[{read_path, read_row}];
      merge_valid <= read_update;
    end
  end

  // carry the update beside its read
  // The read stage, read register and merge stage load every cycle without an enable, because
  // each value is used exactly one cycle after it is loaded. The bin moves into its half of the
  // word on the way, with zero in the other half, so that the merge needs no half select.
  always_ff @(posedge clk) begin
    update_address <= sram_address;
    update_half    <= head_half;
    update_bin     <= head_bin;
    merge_address  <= update_address;
    merge_addend   <= update_half ? {update_bin, 32'h0} : {32'h0, update_bin};
  end

  // register read data, zero for a word already read
  always_ff @(posedge clk) begin
    read_register <= read_zero ? '0 : sram_read_data;
  end

  assign read_data = read_register;

  // choose the forwarding source a cycle ahead
  // An update is read only with the write queue empty, so during its read stage the queue holds at
  // most the entry pushed at that edge. The merge will find the update now merging at the push
  // index, or that entry, or, if a writeback takes the next edge, the same word in last_data. The
  // choice is registered as a one-hot select, so that the merge has no address compare.
  assign push_index = write_count - 2'(writeback);
  assign push_slot  = push_index[0];

  always_comb begin
    next_forward_entry = '0;
    next_forward_last  = 1'b0;
    if (merge_valid && merge_address == update_address) begin
      next_forward_entry[push_slot] = 1'b1;
    end else if (write_count != 0 && write_address[0] == update_address) begin
      next_forward_last     = writeback;
      next_forward_entry[0] = !writeback;
    end
  end

  always_ff @(posedge clk) begin
    forward_entry <= next_forward_entry;
    forward_last  <= next_forward_last;
    forward_none  <= next_forward_entry == '0 && !next_forward_last;
  end

  // take the newest copy of the word
  always_comb begin
    merge_source = ({64{forward_none}} & read_register) | ({64{forward_last}} & last_data);
    for (int entry = 0; entry < 2; entry++) begin
      merge_source = merge_source | ({64{forward_entry[entry]}} & write_data[entry]);
    end
  end

  // add the bin into every lane, the other half adding zero
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign merged_word[16*lane +: 16] = saturating_add(merge_source[16*lane +: 16], merge_addend[16*lane +: 16]);
  end

  // queue merged words for writeback
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 2'(merge_valid) - 2'(writeback);
    end
  end

  for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : gen_write
    localparam int NEXT = (entry + 1 < WRITE_DEPTH) ? entry + 1 : entry;

    always_ff @(posedge clk) begin
      if (merge_valid && push_index == 2'(entry)) begin
        write_address[entry] <= merge_address;
        write_data[entry]    <= merged_word;
      end else if (writeback) begin
        write_address[entry] <= write_address[NEXT];
        write_data[entry]    <= write_data[NEXT];
      end
    end
  end

  // keep the oldest word, which is the one written if a writeback took this edge
  always_ff @(posedge clk) begin
    last_data <= write_data[0];
  end

  // mark words read, unmark words cleared
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_map <= '0;
    end else begin
      if (readout_read) begin
        pending_map[{read_path, read_row}] <= 1'b1;
      end
      if (clear_write) begin
        pending_map[clear_index] <= 1'b0;
      end
    end
  end

  // find the next word to clear
  // The search reads only the registered map, so the candidate is dropped for one cycle after its
  // clear and then taken again from the map without it. Clears therefore come at most every
  // other cycle, which keeps the 128-bit search a single stage.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_marked[group] = |pending_map[group*GROUP_BITS +: GROUP_BITS];
    end
    next_group      = lowest_group(group_marked);
    next_group_bits = pending_map[next_group*GROUP_BITS +: GROUP_BITS];
    next_index      = {next_group, lowest_of_group(next_group_bits)};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_write) begin
      clear_valid <= 1'b0;
    end else if (!clear_valid) begin
      clear_valid <= |group_marked;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_valid) begin
      clear_index <= next_index;
    end
  end

  // register the flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      pending <= '0;
    end else begin
      busy    <= enqueue_valid || queue_count != 0 || read_update || merge_valid || write_count != 0;
      pending <= {|pending_map[WORDS-1:WORDS/2], |pending_map[WORDS/2-1:0]};
    end
  end

  // check the port schedule and the update pipeline
  assert property (@(posedge clk) disable iff (!reset_n) $countones({sweep_write, readout_read, writeback, clear_write, update_read}) <= 1);
  assert property (@(posedge clk) disable iff (!reset_n) !(merge_valid && !writeback && write_count == 2'(WRITE_DEPTH)));
  assert property (@(posedge clk) disable iff (!reset_n) int'(read_update) + int'(merge_valid) + int'(write_count) <= WRITE_DEPTH);
  assert property (@(posedge clk) disable iff (!reset_n) !$past(update_read, 2) || (merge_valid && merge_address == $past(sram_address, 2)));
  assert property (@(posedge clk) disable iff (!reset_n) !read_update || write_count <= 2'd1);
  assert property (@(posedge clk) disable iff (!reset_n) !writeback || sram_address[6] == fill_select);
  assert property (@(posedge clk) disable iff (!reset_n) !(enqueue_valid && queue_full));
  assert property (@(posedge clk) disable iff (!reset_n) !(sweep_valid && read_valid));

endmodule
