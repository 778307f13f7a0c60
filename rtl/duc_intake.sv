// Carrier bus intake

module duc_intake #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                bank_ready,

  // carrier bus
  input  logic                cb_valid,
  output logic                cb_ready,
  input  logic [255:0]        cb_data,
  input  logic [3:0]          cb_carrier,
  input  logic [3:0]          cb_block,

  // carrier table and control
  input  logic [15:0]         carrier_enable,
  input  logic [15:0]         table_path,
  input  logic [31:0]         table_size,
  input  logic [127:0]        table_offset,
  input  logic [127:0]        table_mask_base,
  input  logic                close_request,

  // status and error pulses
  output logic [15:0]         active,
  output logic                block_open,
  output logic [3:0]          block_tag,
  output logic                close_pending,
  output logic                count_inactive,
  output logic                count_beyond,
  output logic                count_late,
  output logic                count_early_close,

  // issue
  input  logic                beat_credit,
  output logic                fetch_valid,
  output logic [7:0]          fetch_address,
  output logic                group_valid,
  output logic [1:0]          group_index,
  output logic [LANES*32-1:0] group_bins,
  output logic                tag_path,
  output logic [1:0]          tag_size,
  output logic [7:0]          tag_offset,
  output logic [6:0]          tag_beat,
  output logic                tag_keep,
  output logic                tag_start,
  output logic                tag_end
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  // west port register
  logic         port_ready;
  logic         port_load;
  logic         port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [3:0]   port_carrier;
  logic [3:0]   port_block;

  // skid head
  logic               head_valid;
  logic               head_load;
  logic               head_clk;
  logic [255:0]       head_data;
  logic [15:0]        head_select;
  logic [3:0]         head_block;
  logic               head_valid_next;
  logic               port_valid_next;

  // block state
  logic               current_held;
  logic               previous_held;
  logic [3:0]         previous_tag;
  logic [15:0][6:0]   beat_count;
  logic [15:0]        carrier_done;

  // verdict on the head beat
  logic               judge_free;
  logic               judge;
  logic               make_marker;
  logic               beat_late;
  logic               beat_opens;
  logic               beat_belongs;
  logic               beat_early_close;
  logic               carrier_active;
  logic               carrier_finished;
  logic [6:0]         carrier_count;
  logic [1:0]         carrier_size;
  logic [6:0]         last_index;
  logic               beat_inactive;
  logic               beat_beyond;
  logic               beat_keep;
  logic               beat_last;
  logic               carrier_enabled;
  logic               carrier_was_active;
  logic               carrier_was_done;
  logic               carrier_path;
  logic [7:0]         carrier_offset;
  logic [7:0]         carrier_mask_base;
  logic [6:0]         carrier_stored_count;
  logic               others_done;
  logic               beat_completes;
  logic               block_ends;

  // judged beat
  logic               judged_valid;
  logic               judged_keep;
  logic               judged_start;
  logic               judged_end;
  logic               judged_path;
  logic [1:0]         judged_size;
  logic [7:0]         judged_offset;
  logic [6:0]         judged_beat;
  logic [7:0]         judged_mask_address;
  logic               judged_clk;
  logic [255:0]       judged_data;

  // issued beat
  logic [2:0]         credits;
  logic               slot_free;
  logic               issue;
  logic               issued_busy;
  logic [1:0]         issued_phase;
  logic               issued_keep;
  logic               issued_start;
  logic               issued_end;
  logic               issued_path;
  logic [1:0]         issued_size;
  logic [7:0]         issued_offset;
  logic [6:0]         issued_beat;
  logic               issued_clk;
  logic [255:0]       issued_data;
  logic [GROUPS*LANES*32-1:0] padded_bins;
  logic [LANES*32-1:0]        phase_bins;

  // Gate the ready flag with the reset, so that it falls in the first cycle of a reset.
  assign cb_ready  = port_ready & reset_n;
  assign port_load = cb_valid & cb_ready;

  // capture the bus straight at the port
  duc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data    <= cb_data;
    port_carrier <= cb_carrier;
    port_block   <= cb_block;
  end

  // The port register keeps its beat until the head takes it, so it serves as the second skid entry.
  assign head_load       = port_valid & (!head_valid | judge);
  assign head_valid_next = head_load | (head_valid & !judge);
  assign port_valid_next = port_load | (port_valid & !head_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      head_valid <= head_valid_next;
    end
  end

  // move the beat into the head
  duc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data   <= port_data;
    head_select <= 16'b1 << port_carrier;
    head_block  <= port_block;
  end

  // Ready is registered, so it is high only while the port register will be free for the next beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= bank_ready & !(head_valid_next & port_valid_next);
    end
  end

  // A pending close takes the next free judging slot ahead of any beat.
  assign judge_free  = !judged_valid | issue;
  assign make_marker = close_pending & judge_free;
  assign judge       = head_valid & judge_free & !close_pending;

  // judge the tag
  assign beat_late        = block_open ? (previous_held & (head_block == previous_tag)) : (current_held & (head_block == block_tag));
  assign beat_belongs     = block_open & (head_block == block_tag);
  assign beat_opens       = !beat_late & !beat_belongs;
  assign beat_early_close = block_open & beat_opens;

  // look up the carrier with its one-hot select
  always_comb begin
    carrier_enabled      = |(carrier_enable & head_select);
    carrier_was_active   = |(active & head_select);
    carrier_was_done     = |(carrier_done & head_select);
    carrier_path         = |(table_path & head_select);
    carrier_size         = '0;
    carrier_offset       = '0;
    carrier_mask_base    = '0;
    carrier_stored_count = '0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      carrier_size         |= table_size[carrier*2 +: 2] & {2{head_select[carrier]}};
      carrier_offset       |= table_offset[carrier*8 +: 8] & {8{head_select[carrier]}};
      carrier_mask_base    |= table_mask_base[carrier*8 +: 8] & {8{head_select[carrier]}};
      carrier_stored_count |= beat_count[carrier] & {7{head_select[carrier]}};
    end
  end

  // take the carrier as the new block will see it when the beat opens one
  assign carrier_active   = beat_opens ? carrier_enabled : carrier_was_active;
  assign carrier_finished = !beat_opens & carrier_was_done;
  assign carrier_count    = beat_opens ? 7'd0 : carrier_stored_count;
  assign last_index       = 7'((8'd16 << carrier_size) - 8'd1);

  assign beat_inactive = !beat_late & !carrier_active;
  assign beat_beyond   = !beat_late & carrier_active & carrier_finished;
  assign beat_keep     = !beat_late & carrier_active & !carrier_finished;
  assign beat_last     = carrier_count == last_index;

  // complete the block on the last beat of the last unfinished carrier
  assign others_done    = &(carrier_done | ~active | head_select);
  assign beat_completes = beat_keep & beat_belongs & beat_last & others_done;
  assign block_ends     = judge & (beat_completes | beat_early_close);

  // update tags and the open block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_open    <= 1'b0;
      block_tag     <= 4'd0;
      current_held  <= 1'b0;
      previous_tag  <= 4'd0;
      previous_held <= 1'b0;
      active        <= 16'd0;
    end else if (make_marker) begin
      block_open <= 1'b0;
      active     <= 16'd0;
    end else if (judge & beat_opens) begin
      block_open    <= 1'b1;
      block_tag     <= head_block;
      current_held  <= 1'b1;
      previous_tag  <= block_tag;
      previous_held <= current_held;
      active        <= carrier_enable;
    end else if (judge & beat_completes) begin
      block_open <= 1'b0;
      active     <= 16'd0;
    end
  end

  // count beats per carrier
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count   <= '0;
      carrier_done <= 16'd0;
    end else if (judge & beat_opens) begin
      beat_count   <= '0;
      carrier_done <= 16'd0;
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (head_select[carrier] & beat_keep) begin
          beat_count[carrier] <= 7'd1;
        end
      end
    end else if (judge & beat_keep) begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (head_select[carrier]) begin
          beat_count[carrier]   <= carrier_count + 7'd1;
          carrier_done[carrier] <= beat_last;
        end
      end
    end
  end

  // hold a close until its marker is judged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_pending <= 1'b0;
    end else if (close_pending) begin
      close_pending <= !make_marker;
    end else begin
      close_pending <= close_request & block_open & !block_ends;
    end
  end

  // pulse the error counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_inactive    <= 1'b0;
      count_beyond      <= 1'b0;
      count_late        <= 1'b0;
      count_early_close <= 1'b0;
    end else begin
      count_inactive    <= judge & beat_inactive;
      count_beyond      <= judge & beat_beyond;
      count_late        <= judge & beat_late;
      count_early_close <= judge & beat_early_close;
    end
  end

  // load the judged register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      judged_valid <= 1'b0;
    end else if (make_marker | (judge & (beat_keep | beat_opens))) begin
      judged_valid <= 1'b1;
    end else if (issue) begin
      judged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (make_marker) begin
      judged_keep  <= 1'b0;
      judged_start <= 1'b0;
      judged_end   <= 1'b1;
    end else if (judge) begin
      judged_keep         <= beat_keep;
      judged_start        <= beat_opens;
      judged_end          <= beat_completes;
      judged_path         <= carrier_path;
      judged_size         <= carrier_size;
      judged_offset       <= carrier_offset;
      judged_beat         <= carrier_count;
      judged_mask_address <= carrier_mask_base + 8'(carrier_count);
    end
  end

  duc_clock_gate u_judged_gate (
    .clk         (clk),
    .enable      (judge),
    .test_enable (test_enable),
    .gated_clk   (judged_clk)
  );

  always_ff @(posedge judged_clk) begin
    judged_data <= head_data;
  end

  // Spend a returning credit in the cycle it arrives, which keeps the credit loop within the four beats of two lane groups.
  assign slot_free     = !issued_busy | (issued_phase == 2'(GROUPS - 1));
  assign issue         = judged_valid & ((credits != 3'd0) | beat_credit) & slot_free;
  assign fetch_valid   = issue & judged_keep;
  assign fetch_address = judged_mask_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + 3'(beat_credit) - 3'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_busy  <= 1'b0;
      issued_phase <= 2'd0;
    end else if (issue) begin
      issued_busy  <= 1'b1;
      issued_phase <= 2'd0;
    end else if (slot_free) begin
      issued_busy  <= 1'b0;
    end else begin
      issued_phase <= issued_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_keep   <= judged_keep;
      issued_start  <= judged_start;
      issued_end    <= judged_end;
      issued_path   <= judged_path;
      issued_size   <= judged_size;
      issued_offset <= judged_offset;
      issued_beat   <= judged_beat;
    end
  end

  duc_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_data <= judged_data;
  end

  // present the lane groups, zero past slot 7
  assign padded_bins = (GROUPS*LANES*32)'(issued_data);

  always_comb begin
    phase_bins = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (issued_phase == 2'(group)) begin
        phase_bins = padded_bins[group*LANES*32 +: LANES*32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= issued_busy;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= issued_phase;
    group_bins  <= phase_bins;
    tag_path    <= issued_path;
    tag_size    <= issued_size;
    tag_offset  <= issued_offset;
    tag_beat    <= issued_beat;
    tag_keep    <= issued_keep;
    tag_start   <= issued_start;
    tag_end     <= issued_end;
  end

endmodule
