// Bank scheduler

module duc_bank_scheduler #(
  parameter int LANES      = 4,
  parameter int BANKS      = 8,
  parameter int ENTRY_BITS = 40
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_enable,
  input  logic                        map_valid,
  input  logic [1:0]                  map_index,
  input  logic [23:0]                 map_bank,
  input  logic [47:0]                 map_row,
  input  logic [7:0]                  map_half,
  input  logic                        map_path,
  input  logic                        map_keep,
  input  logic                        map_start,
  input  logic                        map_end,
  input  logic [LANES*32-1:0]         masked_bins,
  output logic                        beat_credit,
  output logic [BANKS-1:0]            enqueue_valid,
  output logic [BANKS*ENTRY_BITS-1:0] enqueue_entry,
  input  logic [BANKS-1:0]            queue_ready,
  input  logic [1:0]                  fill_state,
  output logic                        open_block,
  output logic                        close_block
);

  localparam int SLOTS   = 8;
  localparam int GROUPS  = (SLOTS + LANES - 1) / LANES;
  localparam int WAITING = 3;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] OPEN  = 2'd1;

  // one beat of the buffer
  typedef struct packed {
    logic                   path;
    logic                   block_start;
    logic                   block_end;
    logic [SLOTS*6-1:0]     row;
    logic [SLOTS-1:0]       half;
    logic [BANKS-1:0]       has_first;
    logic [BANKS-1:0]       has_second;
    logic [BANKS*3-1:0]     first_slot;
    logic [BANKS*3-1:0]     second_slot;
  } beat_tags_t;

  // beat assembly
  logic                       write_last;
  logic [BANKS-1:0]           bank_match [SLOTS];
  logic [BANKS-1:0]           new_has_first;
  logic [BANKS-1:0]           new_has_second;
  logic [BANKS*3-1:0]         new_first_slot;
  logic [BANKS*3-1:0]         new_second_slot;
  beat_tags_t                 new_tags;

  // beats waiting behind the head
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [1:0]                 waiting_count;
  beat_tags_t                 waiting_tags [WAITING];
  logic [GROUPS*LANES*32-1:0] waiting_bins [WAITING];

  // head beat
  logic                       load_head;
  logic                       head_clk;
  logic                       head_valid;
  beat_tags_t                 head_tags;
  logic [GROUPS*LANES*32-1:0] head_bins;
  logic                       head_path;
  logic                       head_start;
  logic                       head_end;
  logic [SLOTS*6-1:0]         head_row;
  logic [SLOTS-1:0]           head_half;
  logic [BANKS-1:0]           head_has_first;
  logic [BANKS-1:0]           head_has_second;
  logic [BANKS*3-1:0]         head_first_slot;
  logic [BANKS*3-1:0]         head_second_slot;
  logic                       head_opened;
  logic [BANKS-1:0]           sent_first;
  logic [BANKS-1:0]           sent_second;
  logic                       head_go;
  logic [BANKS-1:0]           offer;
  logic [BANKS-1:0]           bank_done;
  logic [2:0]                 bank_slot [BANKS];
  logic                       finished;

  // find the first and second slot of each bank
  // The bank mapping puts at most two bins of a beat in one bank, so only two are kept. An
  // assertion below flags a beat that breaks this.
  always_comb begin
    new_has_first   = '0;
    new_has_second  = '0;
    new_first_slot  = '0;
    new_second_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_match[slot][bank] = map_bank[3*slot +: 3] == 3'(bank);
      end
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_match[slot][bank]) begin
          new_second_slot[3*bank +: 3] = new_first_slot[3*bank +: 3];
          new_has_second[bank]         = new_has_first[bank];
          new_first_slot[3*bank +: 3]  = 3'(slot);
          new_has_first[bank]          = 1'b1;
        end
      end
    end
  end

  // gather the tags of the beat
  always_comb begin
    new_tags.path        = map_path;
    new_tags.block_start = map_start;
    new_tags.block_end   = map_end;
    new_tags.row         = map_row;
    new_tags.half        = map_half;
    new_tags.has_first   = new_has_first & {BANKS{map_keep}};
    new_tags.has_second  = new_has_second & {BANKS{map_keep}};
    new_tags.first_slot  = new_first_slot;
    new_tags.second_slot = new_second_slot;
  end

  assign write_last = map_valid && map_index == 2'(GROUPS - 1);

  // store each lane group and the tags behind clock gates
  for (genvar beat = 0; beat < WAITING; beat++) begin : gen_beat
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic                load;
      logic                gated_clk;
      logic [LANES*32-1:0] stored;

      assign load = map_valid && map_index == 2'(group) && write_pointer == 2'(beat);

      duc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= masked_bins;
      end

      assign waiting_bins[beat][group*LANES*32 +: LANES*32] = stored;

      if (group == GROUPS - 1) begin : gen_tags
        beat_tags_t stored_tags;

        always_ff @(posedge gated_clk) begin
          stored_tags <= new_tags;
        end

        assign waiting_tags[beat] = stored_tags;
      end
    end
  end

  // move the oldest waiting beat to the head
  // The head is a register of its own, so that the bins reach the banks through the slot
  // select alone. It loads in the cycle in which the previous head leaves.
  assign load_head = waiting_count != 0 && (!head_valid || finished);

  duc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tags <= waiting_tags[read_pointer];
    head_bins <= waiting_bins[read_pointer];
  end

  // unpack the head tags
  assign head_path        = head_tags.path;
  assign head_start       = head_tags.block_start;
  assign head_end         = head_tags.block_end;
  assign head_row         = head_tags.row;
  assign head_half        = head_tags.half;
  assign head_has_first   = head_tags.has_first;
  assign head_has_second  = head_tags.has_second;
  assign head_first_slot  = head_tags.first_slot;
  assign head_second_slot = head_tags.second_slot;

  // open or close the block at a start beat
  // A start beat that finds the block still open closes it and waits for the swap, like a
  // start beat that finds it ended. Its bins may go in the cycle in which it opens the block.
  assign open_block = head_valid && head_start && !head_opened && fill_state == EMPTY;
  assign head_go    = head_valid && (!head_start || head_opened || fill_state == EMPTY);

  // hand at most one bin to each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      offer[bank]         = sent_first[bank] ? head_has_second[bank] && !sent_second[bank] : head_has_first[bank];
      enqueue_valid[bank] = head_go && offer[bank] && queue_ready[bank];
      bank_done[bank]     = !offer[bank] || (enqueue_valid[bank] && (sent_first[bank] || !head_has_second[bank]));
      bank_slot[bank]     = sent_first[bank] ? head_second_slot[3*bank +: 3] : head_first_slot[3*bank +: 3];
      enqueue_entry[bank*ENTRY_BITS +: ENTRY_BITS] = {head_path, head_row[6*bank_slot[bank] +: 6], head_half[bank_slot[bank]], head_bins[32*bank_slot[bank] +: 32]};
    end
  end

  // let the beat go once every bin is queued
  assign finished    = head_go && &bank_done;
  assign close_block = (head_valid && head_start && !head_opened && fill_state == OPEN) || (finished && head_end);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      waiting_count <= '0;
      head_valid    <= 1'b0;
      head_opened   <= 1'b0;
      sent_first    <= '0;
      sent_second   <= '0;
      beat_credit   <= 1'b0;
    end else begin
      if (write_last) begin
        write_pointer <= write_pointer == 2'(WAITING - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load_head) begin
        read_pointer <= read_pointer == 2'(WAITING - 1) ? '0 : read_pointer + 1'b1;
      end
      waiting_count <= waiting_count + 2'(write_last) - 2'(load_head);
      head_valid    <= load_head || (head_valid && !finished);
      beat_credit   <= finished;
      if (finished) begin
        head_opened <= 1'b0;
        sent_first  <= '0;
        sent_second <= '0;
      end else begin
        head_opened <= head_opened || open_block;
        sent_first  <= sent_first | enqueue_valid;
        sent_second <= sent_second | (enqueue_valid & sent_first);
      end
    end
  end

  // check the credits and the bank spread
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    logic [SLOTS-1:0] slots;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      assign slots[slot] = bank_match[slot][bank];
    end

    assert property (@(posedge clk) disable iff (!reset_n) !(write_last && map_keep && $countones(slots) > 2));
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(map_valid && waiting_count == 2'(WAITING)));
  assert property (@(posedge clk) disable iff (!reset_n) !(map_valid && {1'b0, map_index} >= 3'(GROUPS)));
  assert property (@(posedge clk) disable iff (!reset_n) (enqueue_valid & ~queue_ready) == '0);

endmodule
