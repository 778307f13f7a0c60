// Danube-duc top-level testbench

module danube_duc_tb;
  import duc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run options
  string test_name;
  int    seed;
  real   period_ns = 1.0;

  // clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;

  // resets and test inputs
  logic       rst_n = 1'b0;
  logic       aresetn = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // carrier bus
  logic         cb_valid = 1'b0;
  logic         cb_ready;
  logic [255:0] cb_data = '0;
  logic [3:0]   cb_carrier = '0;
  logic [3:0]   cb_block = '0;

  // IFFT link
  logic        ifft_rd_req = 1'b0;
  logic        ifft_rd_path = 1'b0;
  logic [8:0]  ifft_rd_addr = '0;
  logic [63:0] ifft_rd_data;
  logic        ifft_rd_data_valid;
  logic [1:0]  ifft_block_ready;
  logic        ifft_smp_valid = 1'b0;
  logic        ifft_smp_path = 1'b0;
  logic        ifft_smp_first = 1'b0;
  logic [63:0] ifft_smp_data = '0;

  // sample output
  logic        smp_valid;
  logic        smp_path;
  logic        smp_first;
  logic [63:0] smp_data;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [12:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [12:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  danube_duc dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cb_valid           (cb_valid),
    .cb_ready           (cb_ready),
    .cb_data            (cb_data),
    .cb_carrier         (cb_carrier),
    .cb_block           (cb_block),
    .ifft_rd_req        (ifft_rd_req),
    .ifft_rd_path       (ifft_rd_path),
    .ifft_rd_addr       (ifft_rd_addr),
    .ifft_rd_data       (ifft_rd_data),
    .ifft_rd_data_valid (ifft_rd_data_valid),
    .ifft_block_ready   (ifft_block_ready),
    .ifft_smp_valid     (ifft_smp_valid),
    .ifft_smp_path      (ifft_smp_path),
    .ifft_smp_first     (ifft_smp_first),
    .ifft_smp_data      (ifft_smp_data),
    .smp_valid          (smp_valid),
    .smp_path           (smp_path),
    .smp_first          (smp_first),
    .smp_data           (smp_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .irq                (irq)
  );

  // Generate clk and aclk from one process, so that every other rising edge of clk
  // is also a rising edge of aclk in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Reporting

  longint edge_index = 0;
  int     error_count = 0;
  bit     finished = 1'b0;
  longint watchdog_edges = 60000;

  localparam int PRINT_LIMIT = 40;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Waits name what they wait for and set a deadline, which the cycle loop enforces.
  string  waiting_for = "";
  longint wait_deadline = NEVER;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("MISMATCH at edge %0d: %s", edge_index, message);
    end
    if (error_count == PRINT_LIMIT) begin
      $display("further mismatches are counted, not printed");
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", edge_index, message);
  endfunction

  // Register model

  logic [15:0] enable_reg;
  logic [31:0] carrier_table [16];
  logic [1:0]  irq_enable_reg;
  logic [1:0]  irq_status_reg;
  int          count_inactive;
  int          count_beyond;
  int          count_late;
  int          count_early_close;
  int          count_read_error;
  int          count_swaps;
  bit          enable_write_pending;
  bit          close_write_pending;

  // A CLOSE written while beats stream takes effect at a point that the ports do
  // not show. The model then takes the beats as if the close were dropped, and the
  // scenario settles the outcome from the counters and STATUS.
  bit          close_racing;
  longint      racing_edges [$];
  int          racing_tags [$];
  int          racing_carriers [$];

  bit          select_known;
  bit          select_value;

  function automatic void count_error(inout int counter);
    if (counter < 65535) counter++;
    irq_status_reg[1] = 1'b1;
  endfunction

  // Mask memory model

  localparam int MASK_HISTORY = 4;

  logic [63:0] mask_history_value [2][256][MASK_HISTORY];
  longint      mask_history_issue [2][256][MASK_HISTORY];
  longint      mask_history_done  [2][256][MASK_HISTORY];
  int          mask_history_count [2][256];
  logic [31:0] mask_staging;
  int          mask_unloaded_uses;

  // record a mask word write that the slave may commit from issue to done
  function automatic void mask_write_issue(input int memory, input int word, input logic [63:0] value);
    int slot;
    if (mask_history_count[memory][word] == MASK_HISTORY) begin
      for (int i = 1; i < MASK_HISTORY; i++) begin
        mask_history_value[memory][word][i-1] = mask_history_value[memory][word][i];
        mask_history_issue[memory][word][i-1] = mask_history_issue[memory][word][i];
        mask_history_done[memory][word][i-1] = mask_history_done[memory][word][i];
      end
      mask_history_count[memory][word]--;
    end
    slot = mask_history_count[memory][word];
    mask_history_value[memory][word][slot] = value;
    mask_history_issue[memory][word][slot] = edge_index;
    mask_history_done[memory][word][slot] = NEVER;
    mask_history_count[memory][word]++;
  endfunction

  function automatic void mask_write_done(input int memory, input int word);
    int slot;
    slot = mask_history_count[memory][word] - 1;
    if (slot >= 0 && mask_history_done[memory][word][slot] == NEVER) begin
      mask_history_done[memory][word][slot] = edge_index;
    end
  endfunction

  // Find the mask word that a beat transferred at edge transfer_edge may have used
  // if its block swapped at swap_edge: the word settled before the transfer, or a
  // write that overlaps that window. More than one overlapping write is unknown.
  function automatic void mask_lookup(input int memory, input int word, input longint transfer_edge,
                                      input longint swap_edge, output logic [63:0] value_old,
                                      output logic [63:0] value_new, output int ambiguity);
    bit settled;
    int overlaps;
    settled = 1'b0;
    overlaps = 0;
    value_old = '0;
    value_new = '0;
    for (int i = 0; i < mask_history_count[memory][word]; i++) begin
      if (mask_history_done[memory][word][i] < transfer_edge) begin
        value_old = mask_history_value[memory][word][i];
        settled = 1'b1;
      end else if (mask_history_issue[memory][word][i] <= swap_edge) begin
        value_new = mask_history_value[memory][word][i];
        overlaps++;
      end
    end
    if (!settled && overlaps == 0) begin
      mask_unloaded_uses++;
      ambiguity = 2;
    end else if (overlaps == 0) begin
      value_new = value_old;
      ambiguity = 0;
    end else if (overlaps == 1 && settled) begin
      ambiguity = 1;
    end else begin
      ambiguity = 2;
    end
  endfunction

  // Intake and block model

  typedef struct {
    logic [3:0]   carrier;
    logic [3:0]   tag;
    logic [255:0] data;
    int           gap;
  } source_beat_t;

  typedef struct {
    int           block;
    int           carrier;
    int           path;
    int           size_log2;
    int           offset;
    int           mask_base;
    int           beat;
    logic [255:0] data;
    longint       transfer_edge;
  } accepted_beat_t;

  typedef struct {
    int     sequence_number;
    int     tag;
    bit     ended;
    int     accepted;
  } block_record_t;

  bit             block_open;
  bit             last_valid;
  int             open_tag;
  int             last_tag;
  bit             older_valid;
  int             older_tag;
  logic [15:0]    active;
  int             beat_count [16];
  int             block_sequence;
  longint         last_open_edge;

  // beats are judged two edges after their transfer
  localparam longint JUDGE_DELAY = 2;
  block_record_t  pending_blocks [$];
  accepted_beat_t accepted_beats [$];

  function automatic int carrier_size_log2(input int carrier);
    return size_log2_of(carrier_table[carrier][5:4]);
  endfunction

  function automatic void end_block();
    block_open = 1'b0;
    older_valid = last_valid;
    older_tag = last_tag;
    last_valid = 1'b1;
    last_tag = open_tag;
    if (pending_blocks.size() > 0) begin
      pending_blocks[pending_blocks.size() - 1].ended = 1'b1;
    end
  endfunction

  function automatic void open_block(input int tag);
    if (enable_write_pending) begin
      fail("testbench: a block opened while an ENABLE write was in flight");
    end
    block_open = 1'b1;
    open_tag = tag;
    active = enable_reg;
    last_open_edge = edge_index;
    for (int c = 0; c < 16; c++) begin
      beat_count[c] = 0;
    end
    block_sequence++;
    pending_blocks.push_back('{sequence_number: block_sequence, tag: tag, ended: 1'b0, accepted: 0});
  endfunction

  // judge a transferred beat by the order rules of the carrier bus
  function automatic void judge_beat(input source_beat_t beat);
    int carrier;
    int tag;
    bit opens;
    bit complete;
    accepted_beat_t record;
    carrier = int'(beat.carrier);
    tag = int'(beat.tag);
    opens = 1'b0;
    if (close_write_pending) begin
      fail("testbench: a beat was transferred while a CLOSE write was in flight");
    end

    // tag rules
    if (!block_open && !last_valid) begin
      opens = 1'b1;
    end else if (last_valid && tag == last_tag) begin
      count_error(count_late);
      return;
    end else if (!block_open) begin
      opens = 1'b1;
    end else if (tag != open_tag) begin
      count_error(count_early_close);
      end_block();
      opens = 1'b1;
    end
    if (opens) begin
      open_block(tag);
    end

    // carrier rules
    if (!active[carrier]) begin
      count_error(count_inactive);
      return;
    end
    if (beat_count[carrier] >= (1 << carrier_size_log2(carrier)) / 8) begin
      count_error(count_beyond);
      return;
    end
    record.block = block_sequence;
    record.carrier = carrier;
    record.path = int'(carrier_table[carrier][0]);
    record.size_log2 = carrier_size_log2(carrier);
    record.offset = int'(carrier_table[carrier][15:8]);
    record.mask_base = int'(carrier_table[carrier][23:16]);
    record.beat = beat_count[carrier];
    record.data = beat.data;
    record.transfer_edge = edge_index;
    accepted_beats.push_back(record);
    pending_blocks[pending_blocks.size() - 1].accepted++;
    beat_count[carrier]++;

    // completion
    complete = 1'b1;
    for (int c = 0; c < 16; c++) begin
      if (active[c] && beat_count[c] < (1 << carrier_size_log2(c)) / 8) complete = 1'b0;
    end
    if (complete) begin
      end_block();
    end
  endfunction

  function automatic void model_close();
    if (block_open) begin
      end_block();
    end
  endfunction

  // Buffer and readout model

  // Each position carries the sum with old mask words (a) and with new ones (b);
  // ambiguity 0 means both agree, 1 means either, 2 means unknown.
  logic [31:0] fill_a [2][1024];
  logic [31:0] fill_b [2][1024];
  byte         fill_ambiguity [2][1024];
  logic [31:0] read_a [2][1024];
  logic [31:0] read_b [2][1024];
  byte         read_ambiguity [2][1024];
  bit          read_marked [2][512];
  int          request_count [2];
  bit          first_swap_pending;
  logic [1:0]  ready_previous;
  longint      swap_edges [$];
  int          unchecked_positions;
  int          either_positions;

  // read buffer words that the reference model gives for the next swap, by path
  logic [1:0]  reference_paths;
  logic [63:0] reference_words [2][512];
  int          reference_mismatches;

  function automatic logic [63:0] read_word(input int path, input int word, input bit use_b);
    if (use_b) return {read_b[path][2*word+1], read_b[path][2*word]};
    return {read_a[path][2*word+1], read_a[path][2*word]};
  endfunction

  function automatic void model_swap();
    logic [31:0] new_a [2][1024];
    logic [31:0] new_b [2][1024];
    byte         new_ambiguity [2][1024];
    block_record_t block;
    int beats_used;

    count_swaps++;
    irq_status_reg[0] = 1'b1;
    swap_edges.push_back(edge_index);
    if (select_known) select_value = ~select_value;

    // swap conditions
    if (!first_swap_pending) begin
      for (int p = 0; p < 2; p++) begin
        if (request_count[p] != 512) begin
          fail($sformatf("swap after %0d requests to path %0d", request_count[p], p));
        end
      end
    end
    first_swap_pending = 1'b0;
    block.sequence_number = -1;
    if (pending_blocks.size() == 0) begin
      fail("swap with no block received");
    end else begin
      block = pending_blocks.pop_front();
      if (!block.ended) begin
        fail($sformatf("swap of block %0d (tag %0d) before it ended", block.sequence_number, block.tag));
      end
    end

    // new read buffer: fill base plus the block's beats in bus order
    new_a = fill_a;
    new_b = fill_b;
    new_ambiguity = fill_ambiguity;
    beats_used = 0;
    while (accepted_beats.size() > 0 && accepted_beats[0].block == block.sequence_number) begin
      accepted_beat_t beat;
      logic [63:0] word_old [2];
      logic [63:0] word_new [2];
      int          word_ambiguity [2];
      beat = accepted_beats.pop_front();
      beats_used++;
      for (int m = 0; m < 2; m++) begin
        mask_lookup(m, (beat.mask_base + beat.beat) % 256, beat.transfer_edge, edge_index,
                    word_old[m], word_new[m], word_ambiguity[m]);
      end
      for (int j = 0; j < 8; j++) begin
        int k;
        int position;
        logic [15:0] coefficient_old;
        logic [15:0] coefficient_new;
        logic [31:0] bin;
        k = bin_index(beat.size_log2, beat.beat, j);
        position = bin_position(beat.size_log2, beat.offset, k);
        coefficient_old = word_old[j / 4][16*(j % 4) +: 16];
        coefficient_new = word_new[j / 4][16*(j % 4) +: 16];
        bin = beat.data[32*j +: 32];
        new_a[beat.path][position] = add_bin(new_a[beat.path][position], mask_bin(bin, coefficient_old));
        new_b[beat.path][position] = add_bin(new_b[beat.path][position], mask_bin(bin, coefficient_new));
        if (word_ambiguity[j / 4] == 2) begin
          new_ambiguity[beat.path][position] = 2;
        end else if (word_ambiguity[j / 4] == 1) begin
          new_ambiguity[beat.path][position] = (new_ambiguity[beat.path][position] == 0) ? 8'd1 : 8'd2;
        end
      end
    end
    if (beats_used != block.accepted && block.sequence_number >= 0) begin
      fail($sformatf("testbench: block %0d has %0d beats recorded, %0d found", block.sequence_number,
                     block.accepted, beats_used));
    end

    // the old read buffer, less the words read, becomes the fill buffer
    for (int p = 0; p < 2; p++) begin
      for (int position = 0; position < 1024; position++) begin
        if (read_marked[p][position / 2]) begin
          fill_a[p][position] = '0;
          fill_b[p][position] = '0;
          fill_ambiguity[p][position] = 0;
        end else begin
          fill_a[p][position] = read_a[p][position];
          fill_b[p][position] = read_b[p][position];
          fill_ambiguity[p][position] = read_ambiguity[p][position];
        end
      end
    end
    read_a = new_a;
    read_b = new_b;
    read_ambiguity = new_ambiguity;
    for (int p = 0; p < 2; p++) begin
      request_count[p] = 0;
      for (int w = 0; w < 512; w++) begin
        read_marked[p][w] = 1'b0;
      end
    end

    // the bench's own sums against the reference model's
    for (int p = 0; p < 2; p++) begin
      int differences;
      differences = 0;
      for (int w = 0; w < 512; w++) begin
        if (reference_paths[p] && read_word(p, w, 1'b0) !== reference_words[p][w]) differences++;
      end
      if (differences != 0) begin
        fail($sformatf("testbench model differs from the reference vectors in %0d words of path %0d", differences, p));
      end
    end
    note($sformatf("swap %0d: block %0d (tag %0d), %0d beats", count_swaps, block.sequence_number, block.tag,
                   beats_used));
  endfunction

  // Discard gate model

  typedef struct {
    longint      due;
    bit          path;
    bit          first;
    logic [63:0] data;
  } sample_expect_t;

  bit             gate_counting [2];
  int             gate_count [2];
  sample_expect_t gate_expect [$];
  int             samples_passed;

  // Model reset

  typedef struct {
    longint      due;
    bit          path;
    int          word;
    bit          normal;
    logic [63:0] data_a;
    logic [63:0] data_b;
    byte         ambiguity_low;
    byte         ambiguity_high;
    bit          reference;
    logic [63:0] reference_value;
  } response_t;

  typedef struct {
    bit          idle;
    bit          path;
    int          word;
  } engine_item_t;

  typedef struct {
    bit          valid;
    bit          path;
    bit          first;
    logic [63:0] data;
  } sample_item_t;

  response_t    response_queue [$];
  engine_item_t engine_queue [$];
  sample_item_t sample_queue [$];

  function automatic void model_clk_reset();
    enable_reg = '0;
    for (int c = 0; c < 16; c++) begin
      carrier_table[c] = '0;
      beat_count[c] = 0;
    end
    irq_enable_reg = '0;
    irq_status_reg = '0;
    count_inactive = 0;
    count_beyond = 0;
    count_late = 0;
    count_early_close = 0;
    count_read_error = 0;
    count_swaps = 0;
    select_known = 1'b0;
    block_open = 1'b0;
    last_valid = 1'b0;
    older_valid = 1'b0;
    active = '0;
    pending_blocks.delete();
    accepted_beats.delete();
    for (int p = 0; p < 2; p++) begin
      for (int position = 0; position < 1024; position++) begin
        fill_a[p][position] = '0;
        fill_b[p][position] = '0;
        fill_ambiguity[p][position] = 0;
        read_a[p][position] = '0;
        read_b[p][position] = '0;
        read_ambiguity[p][position] = 0;
      end
      for (int w = 0; w < 512; w++) begin
        read_marked[p][w] = 1'b0;
      end
      request_count[p] = 0;
      gate_counting[p] = 1'b0;
      gate_count[p] = 0;
    end
    first_swap_pending = 1'b1;
    ready_previous = 2'b00;
    response_queue.delete();
    engine_queue.delete();
    sample_queue.delete();
    gate_expect.delete();
  endfunction

  // Source of beats

  source_beat_t source_queue [$];
  bit           source_presenting;
  int           source_gap_count;
  longint       source_transfers;

  function automatic void drive_source();
    if (!source_presenting && source_queue.size() > 0) begin
      if (source_gap_count < source_queue[0].gap) begin
        source_gap_count++;
      end else begin
        source_presenting = 1'b1;
        source_gap_count = 0;
      end
    end
    if (source_presenting) begin
      cb_valid = 1'b1;
      cb_data = source_queue[0].data;
      cb_carrier = source_queue[0].carrier;
      cb_block = source_queue[0].tag;
    end else begin
      cb_valid = 1'b0;
      cb_data = random256();
      cb_carrier = random32()[3:0];
      cb_block = random32()[3:0];
    end
  endfunction

  // IFFT engine

  localparam int ORDER_INTERLEAVED = 0;
  localparam int ORDER_PATH_MAJOR  = 1;
  localparam int ORDER_RANDOM      = 2;
  localparam int ORDER_BANK_RUN    = 3;

  typedef struct {
    int order;
    int gap_percent;
    int pause_path;
    int pause_cycles;
    int repeat_path;
    int repeat_word;
    int skip_word;
    int extra_path;
    int extra_count;
    int extra_word;
  } engine_plan_t;

  engine_plan_t engine_plans [$];
  engine_plan_t engine_default;
  bit           engine_auto;
  bit           engine_hold;
  bit           samples_auto;

  function automatic engine_plan_t plain_plan(input int order);
    engine_plan_t plan;
    plan.order = order;
    plan.gap_percent = 0;
    plan.pause_path = -1;
    plan.pause_cycles = 0;
    plan.repeat_path = -1;
    plan.repeat_word = 0;
    plan.skip_word = 0;
    plan.extra_path = -1;
    plan.extra_count = 0;
    plan.extra_word = 0;
    return plan;
  endfunction

  function automatic void shuffle_words(inout int words [$]);
    for (int i = words.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = random_range(0, i);
      held = words[i];
      words[i] = words[j];
      words[j] = held;
    end
  endfunction

  // build the request list of one block from a plan
  function automatic void engine_build(input engine_plan_t plan);
    int words0 [$];
    int words1 [$];
    int index0;
    int index1;
    engine_item_t merged [$];
    engine_item_t held;
    int last_index;

    for (int w = 0; w < 512; w++) begin
      words0.push_back(w);
      words1.push_back(w);
    end
    if (plan.order == ORDER_RANDOM) begin
      shuffle_words(words0);
      shuffle_words(words1);
    end
    if (plan.order == ORDER_BANK_RUN) begin
      int first0 [$];
      int rest0 [$];
      int first1 [$];
      int rest1 [$];
      for (int w = 0; w < 512; w++) begin
        if (bank_of_word(w) == 0) begin
          first0.push_back(w);
          first1.push_back(w);
        end else begin
          rest0.push_back(w);
          rest1.push_back(w);
        end
      end
      words0 = {first0, rest0};
      words1 = {first1, rest1};
    end

    // read one word twice and skip another
    if (plan.repeat_path >= 0) begin
      int list [$];
      list = (plan.repeat_path == 0) ? words0 : words1;
      for (int i = 0; i < list.size(); i++) begin
        if (list[i] == plan.skip_word) begin
          list.delete(i);
          break;
        end
      end
      for (int i = 0; i < list.size(); i++) begin
        if (list[i] == plan.repeat_word) begin
          list.insert(i + 1, plan.repeat_word);
          break;
        end
      end
      if (plan.repeat_path == 0) words0 = list;
      else words1 = list;
    end

    // merge the two paths
    index0 = 0;
    index1 = 0;
    if (plan.extra_path >= 0 || plan.order == ORDER_PATH_MAJOR) begin
      int first_path;
      first_path = (plan.extra_path >= 0) ? plan.extra_path : 0;
      for (int i = 0; i < 512; i++) begin
        merged.push_back('{idle: 1'b0, path: first_path[0], word: (first_path == 0) ? words0[i] : words1[i]});
      end
      for (int i = 0; i < plan.extra_count; i++) begin
        merged.push_back('{idle: 1'b0, path: first_path[0], word: plan.extra_word});
      end
      for (int i = 0; i < 512; i++) begin
        merged.push_back('{idle: 1'b0, path: ~first_path[0], word: (first_path == 0) ? words1[i] : words0[i]});
      end
    end else if (plan.order == ORDER_BANK_RUN) begin
      for (int i = 0; i < 64; i++) merged.push_back('{idle: 1'b0, path: 1'b0, word: words0[i]});
      for (int i = 0; i < 64; i++) merged.push_back('{idle: 1'b0, path: 1'b1, word: words1[i]});
      for (int i = 64; i < 512; i++) begin
        merged.push_back('{idle: 1'b0, path: 1'b0, word: words0[i]});
        merged.push_back('{idle: 1'b0, path: 1'b1, word: words1[i]});
      end
    end else if (plan.order == ORDER_RANDOM) begin
      while (index0 < 512 || index1 < 512) begin
        if (index1 >= 512 || (index0 < 512 && random32()[0])) begin
          merged.push_back('{idle: 1'b0, path: 1'b0, word: words0[index0]});
          index0++;
        end else begin
          merged.push_back('{idle: 1'b0, path: 1'b1, word: words1[index1]});
          index1++;
        end
      end
    end else begin
      for (int i = 0; i < 512; i++) begin
        merged.push_back('{idle: 1'b0, path: 1'b0, word: words0[i]});
        merged.push_back('{idle: 1'b0, path: 1'b1, word: words1[i]});
      end
    end

    // move the last request of a path behind a pause
    if (plan.pause_path >= 0) begin
      last_index = -1;
      for (int i = 0; i < merged.size(); i++) begin
        if (merged[i].path == plan.pause_path[0]) last_index = i;
      end
      held = merged[last_index];
      merged.delete(last_index);
      for (int i = 0; i < plan.pause_cycles; i++) begin
        merged.push_back('{idle: 1'b1, path: 1'b0, word: 0});
      end
      merged.push_back(held);
    end

    // idle cycles between requests
    for (int i = 0; i < merged.size(); i++) begin
      if (plan.gap_percent > 0 && random_range(0, 99) < plan.gap_percent) begin
        engine_queue.push_back('{idle: 1'b1, path: 1'b0, word: 0});
      end
      engine_queue.push_back(merged[i]);
    end
  endfunction

  function automatic void drive_engine();
    engine_item_t item;
    if (!engine_hold && engine_queue.size() > 0) begin
      item = engine_queue.pop_front();
      ifft_rd_req = !item.idle;
      ifft_rd_path = item.idle ? random32()[0] : item.path;
      ifft_rd_addr = item.idle ? random32()[8:0] : 9'(item.word);
    end else begin
      ifft_rd_req = 1'b0;
      ifft_rd_path = random32()[0];
      ifft_rd_addr = random32()[8:0];
    end
  endfunction

  // samples that the engine returns after a block: 512 beats a path, paths interleaved
  function automatic void queue_returned_block(input int gap_percent);
    int sent [2];
    sent[0] = 0;
    sent[1] = 0;
    while (sent[0] < 512 || sent[1] < 512) begin
      int path;
      path = (sent[1] >= 512 || (sent[0] < 512 && random32()[0])) ? 0 : 1;
      if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
        sample_queue.push_back('{valid: 1'b0, path: 1'b0, first: 1'b0, data: 64'h0});
      end
      sample_queue.push_back('{valid: 1'b1, path: path[0], first: (sent[path] == 0),
                              data: {random32(), random32()}});
      sent[path]++;
    end
  endfunction

  function automatic void drive_samples();
    sample_item_t item;
    if (sample_queue.size() > 0) begin
      item = sample_queue.pop_front();
      ifft_smp_valid = item.valid;
      ifft_smp_path = item.valid ? item.path : random32()[0];
      ifft_smp_first = item.valid ? item.first : random32()[0];
      ifft_smp_data = item.valid ? item.data : {random32(), random32()};
    end else begin
      ifft_smp_valid = 1'b0;
      ifft_smp_path = random32()[0];
      ifft_smp_first = random32()[0];
      ifft_smp_data = {random32(), random32()};
    end
  endfunction

  // AXI4-Lite master

  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_ANY   = 1;
  localparam longint AXI_LIMIT    = 2000;

  typedef struct {
    int          id;
    logic [12:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    int          expect_mode;
  } axi_request_t;

  typedef struct {
    bit          done;
    bit          lost;
    logic [1:0]  response;
    logic [31:0] data;
    longint      issue_edge;
    longint      address_edge;
    longint      data_edge;
    longint      done_edge;
  } axi_result_t;

  axi_request_t axi_write_queue [$];
  axi_request_t axi_read_queue [$];
  axi_result_t  axi_results [int];
  int           axi_next_id = 1;

  axi_request_t write_current;
  bit           write_busy;
  bit           write_issued;
  bit           aw_done;
  bit           w_done;
  int           aw_wait;
  int           w_wait;
  int           b_wait;
  bit           b_seen;
  logic [1:0]   write_expected;
  bit           write_expected_known;

  axi_request_t read_current;
  bit           read_busy;
  bit           read_issued;
  bit           ar_done;
  int           ar_wait;
  int           r_wait;
  bit           r_seen;

  // slave output history for the protocol checks
  bit           b_waiting;
  logic [1:0]   b_waiting_response;
  bit           r_waiting;
  bit           address_waited;
  bit           b_valid_before;
  bit           r_valid_before;
  logic [1:0]   held_response;
  logic [31:0]  held_data;
  logic [1:0]   r_waiting_response;
  logic [31:0]  r_waiting_data;

  function automatic bit is_counter(input logic [12:0] address);
    return address inside {REG_INACTIVE, REG_BEYOND, REG_LATE, REG_EARLY_CLOSE, REG_RD_ERROR};
  endfunction

  function automatic bit is_mask(input logic [12:0] address);
    return address >= REG_MASK;
  endfunction

  function automatic bit is_carrier(input logic [12:0] address);
    return address >= REG_CARRIER && address < REG_CARRIER + 13'h040 && address[1:0] == 2'b00;
  endfunction

  // response that the register rules give for a write
  function automatic logic [1:0] predict_write(input logic [12:0] address, input logic [3:0] strobe);
    int carrier;
    if (address[1:0] != 2'b00) return RESP_SLVERR;
    if (strobe != 4'hF) return RESP_SLVERR;
    if (is_mask(address)) return RESP_OKAY;
    if (is_carrier(address)) begin
      carrier = int'(address[5:2]);
      if (enable_reg[carrier] || (block_open && active[carrier])) return RESP_SLVERR;
      return RESP_OKAY;
    end
    if (address inside {REG_CONTROL, REG_ENABLE, REG_IRQ_STATUS, REG_IRQ_ENABLE}) return RESP_OKAY;
    if (is_counter(address)) return RESP_OKAY;
    if (address inside {REG_ID, REG_STATUS, REG_ACTIVE, REG_SWAPS}) return RESP_OKAY;
    return RESP_SLVERR;
  endfunction

  function automatic logic [1:0] predict_read(input logic [12:0] address);
    if (address[1:0] != 2'b00) return RESP_SLVERR;
    if (is_mask(address)) return RESP_SLVERR;
    if (is_carrier(address) || is_counter(address)) return RESP_OKAY;
    if (address inside {REG_ID, REG_CONTROL, REG_STATUS, REG_ENABLE, REG_ACTIVE, REG_IRQ_STATUS,
                        REG_IRQ_ENABLE, REG_SWAPS}) return RESP_OKAY;
    return RESP_SLVERR;
  endfunction

  // effects of a write that the model takes when it is first presented
  function automatic void write_presented(input axi_request_t request);
    if (request.strobe != 4'hF || request.address[1:0] != 2'b00) return;
    if (is_mask(request.address)) begin
      if (request.address[2]) begin
        mask_write_issue(int'(request.address[11]), int'(request.address[10:3]),
                         {request.data, mask_staging});
      end else begin
        mask_staging = request.data;
      end
    end
    if (request.address == REG_ENABLE) begin
      enable_write_pending = 1'b1;
      if (edge_index - last_open_edge <= JUDGE_DELAY + 1) begin
        fail("testbench: an ENABLE write met a block opening in judgement");
      end
    end
    if (request.address == REG_CONTROL && request.data[0] && !close_racing) begin
      close_write_pending = 1'b1;
      model_close();
    end
  endfunction

  // effects of a write once its response has arrived
  function automatic void write_completed(input axi_request_t request, input logic [1:0] response);
    if (request.address == REG_ENABLE) enable_write_pending = 1'b0;
    if (request.address == REG_CONTROL) close_write_pending = 1'b0;
    if (is_mask(request.address) && request.address[2] && request.address[1:0] == 2'b00 &&
        request.strobe == 4'hF) begin
      mask_write_done(int'(request.address[11]), int'(request.address[10:3]));
    end
    if (response != RESP_OKAY) return;
    if (request.address == REG_ENABLE) enable_reg = request.data[15:0];
    if (request.address == REG_IRQ_ENABLE) irq_enable_reg = request.data[1:0];
    if (request.address == REG_IRQ_STATUS) irq_status_reg &= ~request.data[1:0];
    if (request.address == REG_INACTIVE) count_inactive = 0;
    if (request.address == REG_BEYOND) count_beyond = 0;
    if (request.address == REG_LATE) count_late = 0;
    if (request.address == REG_EARLY_CLOSE) count_early_close = 0;
    if (request.address == REG_RD_ERROR) count_read_error = 0;
    if (is_carrier(request.address)) carrier_table[request.address[5:2]] = request.data & 32'h00FF_FF31;
  endfunction

  function automatic void drive_axi();
    // write channel
    if (!aresetn) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      return;
    end
    if (!write_busy && axi_write_queue.size() > 0) begin
      write_current = axi_write_queue.pop_front();
      write_busy = 1'b1;
      write_issued = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_wait = write_current.address_delay;
      w_wait = write_current.data_delay;
      b_wait = write_current.response_delay;
      b_seen = 1'b0;
    end
    if (write_busy) begin
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_wvalid = !w_done && w_wait == 0;
      if (!aw_done && aw_wait > 0) aw_wait--;
      if (!w_done && w_wait > 0) w_wait--;
      axi_bready = (b_wait == 0);
      if (b_seen && b_wait > 0) b_wait--;
      if (!write_issued && (axi_awvalid || axi_wvalid)) begin
        write_issued = 1'b1;
        axi_results[write_current.id].issue_edge = edge_index;
        write_expected = predict_write(write_current.address, write_current.strobe);
        write_expected_known = 1'b1;
        write_presented(write_current);
      end
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = random32()[0];
    end
    axi_awaddr = axi_awvalid ? write_current.address : random32()[12:0];
    axi_wdata = axi_wvalid ? write_current.data : random32();
    axi_wstrb = axi_wvalid ? write_current.strobe : random32()[3:0];

    // read channel
    if (!read_busy && axi_read_queue.size() > 0) begin
      read_current = axi_read_queue.pop_front();
      read_busy = 1'b1;
      read_issued = 1'b0;
      ar_done = 1'b0;
      ar_wait = read_current.address_delay;
      r_wait = read_current.response_delay;
      r_seen = 1'b0;
    end
    if (read_busy) begin
      axi_arvalid = !ar_done && ar_wait == 0;
      if (!ar_done && ar_wait > 0) ar_wait--;
      axi_rready = (r_wait == 0);
      if (r_seen && r_wait > 0) r_wait--;
      if (!read_issued && axi_arvalid) begin
        read_issued = 1'b1;
        axi_results[read_current.id].issue_edge = edge_index;
      end
    end else begin
      axi_arvalid = 1'b0;
      axi_rready = random32()[0];
    end
    axi_araddr = axi_arvalid ? read_current.address : random32()[12:0];
  endfunction

  function automatic void axi_abandon();
    if (write_busy) begin
      axi_results[write_current.id].done = 1'b1;
      axi_results[write_current.id].lost = 1'b1;
      axi_results[write_current.id].done_edge = edge_index;
      if (write_current.address == REG_ENABLE) enable_write_pending = 1'b0;
      if (write_current.address == REG_CONTROL) close_write_pending = 1'b0;
    end
    if (read_busy) begin
      axi_results[read_current.id].done = 1'b1;
      axi_results[read_current.id].lost = 1'b1;
      axi_results[read_current.id].done_edge = edge_index;
    end
    write_busy = 1'b0;
    read_busy = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    address_waited = 1'b0;
    b_valid_before = 1'b0;
    r_valid_before = 1'b0;
    held_response = 2'b00;
    held_data = 32'h0;
  endfunction

  // Reset tracking

  // clk domain: 0 running, 1 rst_n low, 2 released and clearing the banks
  int     clk_phase = 1;
  longint clk_release_edge;
  longint ready_rise_edge;
  bit     aclk_in_reset = 1'b1;

  longint clk_low_edges;
  longint aclk_low_edges;
  int     aclk_high_edges;

  localparam longint SWEEP_EDGES = 256;
  localparam longint RESET_OFFSETS = 11;

  // STATUS.READY and cb_ready rise at most this many edges after the first edge
  // that samples rst_n high
  localparam longint READY_LIMIT = 266;

  function automatic bit clk_strict_reset();
    return clk_phase == 1 || (clk_phase == 2 && edge_index - clk_release_edge < SWEEP_EDGES);
  endfunction

  function automatic void observe_resets();
    if (!rst_n) clk_low_edges++;
    if (!aresetn && next_edge_aclk) aclk_low_edges++;
    if (!rst_n) begin
      if (clk_phase != 1) begin
        clk_phase = 1;
        model_clk_reset();
      end
    end else if (clk_phase == 1) begin
      clk_phase = 2;
      clk_release_edge = edge_index;
    end else if (clk_phase == 2) begin
      // cb_ready seen now was taken in at the edge before this one
      if (cb_ready) begin
        clk_phase = 0;
        ready_rise_edge = edge_index - 1;
        note($sformatf("cb_ready rose %0d edges after rst_n was first sampled high", ready_rise_edge - clk_release_edge));
      end else if (edge_index - 1 - clk_release_edge >= READY_LIMIT) begin
        fail($sformatf("cb_ready still low %0d edges after rst_n was first sampled high, limit %0d",
                       edge_index - 1 - clk_release_edge, READY_LIMIT));
        clk_phase = 0;
        ready_rise_edge = edge_index - 1;
      end
    end
    if (!aresetn) begin
      if (!aclk_in_reset) begin
        aclk_in_reset = 1'b1;
        axi_abandon();
      end
    end else begin
      aclk_in_reset = 1'b0;
    end

    // no handshake while the logic behind a port is in reset
    if (clk_strict_reset()) begin
      if (cb_ready !== 1'b0) fail("cb_ready high during the clk reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail("AXI ready high during the clk reset");
      end
    end
    if (clk_phase != 0) begin
      if (ifft_block_ready !== 2'b00) fail("ifft_block_ready high during the clk reset");
      if (ifft_rd_data_valid !== 1'b0) fail("ifft_rd_data_valid high during the clk reset");
      if (smp_valid !== 1'b0) fail("smp_valid high during the clk reset");
    end
    if (!aresetn) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0) begin
        fail("AXI ready or valid high during aresetn");
      end
    end

    // the two-stage synchronizer keeps the slave in reset for two aclk edges after the release
    if (!aresetn) aclk_high_edges = 0;
    else if (next_edge_aclk && aclk_high_edges < 3) aclk_high_edges++;
    if (aresetn && next_edge_aclk && aclk_high_edges <= 2 && !test_mode) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI ready or valid high at aclk edge %0d after aresetn was released", aclk_high_edges));
      end
    end
  endfunction

  // Observation of every edge

  bit next_edge_aclk;

  function automatic void observe_source();
    source_beat_t beat;
    if (!(cb_valid && cb_ready)) return;
    if (clk_phase != 0 || source_queue.size() == 0) return;
    beat = source_queue.pop_front();
    source_presenting = 1'b0;
    source_transfers++;
    if (close_racing) begin
      racing_edges.push_back(edge_index);
      racing_tags.push_back(int'(beat.tag));
      racing_carriers.push_back(int'(beat.carrier));
    end
    judge_beat(beat);
  endfunction

  function automatic void observe_block_ready();
    logic [1:0] ready;
    ready = ifft_block_ready;
    if (clk_phase != 0) begin
      ready_previous = 2'b00;
      return;
    end
    if (^ready === 1'bx) begin
      fail("ifft_block_ready unknown");
      return;
    end

    // swap: both bits rise at one edge
    if (ready_previous == 2'b00 && ready == 2'b11) begin
      model_swap();
      if (engine_auto) begin
        engine_build(engine_plans.size() > 0 ? engine_plans.pop_front() : engine_default);
      end
      if (samples_auto) begin
        queue_returned_block(0);
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!ready_previous[p] && ready[p]) begin
          fail($sformatf("ifft_block_ready[%0d] rose without the other bit", p));
        end
        if (ready_previous[p] && !ready[p] && request_count[p] != 512) begin
          fail($sformatf("ifft_block_ready[%0d] fell after %0d requests", p, request_count[p]));
        end
        if (ready[p] && request_count[p] >= 512) begin
          fail($sformatf("ifft_block_ready[%0d] high after the 512th request", p));
        end
      end
    end
    ready_previous = ready;
  endfunction

  function automatic void observe_request();
    response_t response;
    int path;
    int word;
    if (!ifft_rd_req || clk_phase != 0) return;
    path = int'(ifft_rd_path);
    word = int'(ifft_rd_addr);
    response.due = edge_index + 5;
    response.path = path[0];
    response.word = word;
    response.reference = 1'b0;
    response.reference_value = '0;
    if (!ifft_block_ready[path]) begin
      response.normal = 1'b0;
      response.data_a = '0;
      response.data_b = '0;
      response.ambiguity_low = 0;
      response.ambiguity_high = 0;
      count_error(count_read_error);
    end else begin
      response.normal = 1'b1;
      request_count[path]++;
      if (read_marked[path][word]) begin
        response.data_a = '0;
        response.data_b = '0;
        response.ambiguity_low = 0;
        response.ambiguity_high = 0;
      end else begin
        response.data_a = read_word(path, word, 1'b0);
        response.data_b = read_word(path, word, 1'b1);
        response.ambiguity_low = read_ambiguity[path][2*word];
        response.ambiguity_high = read_ambiguity[path][2*word+1];
        read_marked[path][word] = 1'b1;
        if (reference_paths[path]) begin
          response.reference = 1'b1;
          response.reference_value = reference_words[path][word];
        end
      end
    end
    response_queue.push_back(response);
  endfunction

  function automatic bit half_matches(input logic [31:0] actual, input logic [31:0] value_a,
                                      input logic [31:0] value_b, input byte ambiguity);
    if (ambiguity == 2) return 1'b1;
    if (ambiguity == 1) return actual === value_a || actual === value_b;
    return actual === value_a;
  endfunction

  function automatic void observe_response();
    response_t response;
    bit expected;
    expected = response_queue.size() > 0 && response_queue[0].due == edge_index;
    if (response_queue.size() > 0 && response_queue[0].due < edge_index) begin
      fail("testbench: response queue out of order");
      void'(response_queue.pop_front());
    end
    if (!expected) begin
      if (ifft_rd_data_valid !== 1'b0 && clk_phase == 0) begin
        fail("ifft_rd_data_valid without a request five edges before");
      end
      return;
    end
    response = response_queue.pop_front();
    if (ifft_rd_data_valid !== 1'b1) begin
      fail($sformatf("no response five edges after the request to path %0d word %0d", response.path,
                     response.word));
      return;
    end
    if (!half_matches(ifft_rd_data[31:0], response.data_a[31:0], response.data_b[31:0],
                      response.ambiguity_low) ||
        !half_matches(ifft_rd_data[63:32], response.data_a[63:32], response.data_b[63:32],
                      response.ambiguity_high)) begin
      if (response.normal) begin
        fail($sformatf("path %0d word %0d (bank %0d) read %h, expected %h", response.path, response.word,
                       bank_of_word(response.word), ifft_rd_data, response.data_a));
      end else begin
        fail($sformatf("path %0d word %0d, not ready, read %h, expected zero", response.path, response.word,
                       ifft_rd_data));
      end
    end
    if (response.ambiguity_low == 2 || response.ambiguity_high == 2) unchecked_positions++;
    if (response.ambiguity_low == 1 || response.ambiguity_high == 1) either_positions++;
    if (response.reference && ifft_rd_data !== response.reference_value) begin
      reference_mismatches++;
      fail($sformatf("path %0d word %0d read %h, reference vector %h", response.path, response.word, ifft_rd_data,
                     response.reference_value));
    end
  endfunction

  function automatic void observe_samples();
    sample_expect_t item;
    int path;

    // check the output against what entered two edges before
    if (gate_expect.size() > 0 && gate_expect[0].due == edge_index) begin
      item = gate_expect.pop_front();
      if (smp_valid !== 1'b1 || smp_path !== item.path || smp_first !== item.first || smp_data !== item.data) begin
        fail($sformatf("sample output valid %b path %b first %b data %h, expected path %b first %b data %h",
                       smp_valid, smp_path, smp_first, smp_data, item.path, item.first, item.data));
      end else begin
        samples_passed++;
      end
    end else if (smp_valid !== 1'b0 && clk_phase == 0) begin
      fail("smp_valid without a beat to pass");
    end

    // count the beat entering now
    if (!ifft_smp_valid || clk_phase != 0) return;
    path = int'(ifft_smp_path);
    if (ifft_smp_first) begin
      gate_counting[path] = 1'b1;
      gate_count[path] = 0;
    end
    if (!gate_counting[path] || gate_count[path] >= 512) return;
    if (gate_count[path] >= 128) begin
      gate_expect.push_back('{due: edge_index + 2, path: ifft_smp_path, first: (gate_count[path] == 128),
                              data: ifft_smp_data});
    end
    gate_count[path]++;
  endfunction

  function automatic void observe_axi();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;

    if (!next_edge_aclk || !aresetn) return;

    // response channels hold until taken
    if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_waiting_response)) begin
      fail("bvalid or bresp changed before bready");
    end
    if (r_waiting && (axi_rvalid !== 1'b1 || axi_rresp !== r_waiting_response || axi_rdata !== r_waiting_data)) begin
      fail("rvalid, rresp or rdata changed before rready");
    end
    if (axi_bvalid && !(write_busy && aw_done && w_done)) fail("bvalid without an accepted write");
    if (axi_rvalid && !(read_busy && ar_done)) fail("rvalid without an accepted read");

    // both response codes and the read data hold the last response, even when idle
    if (axi_bvalid && !b_valid_before) begin
      held_response = axi_bresp;
      held_data = 32'h0;
    end
    if (axi_rvalid && !r_valid_before) begin
      held_response = axi_rresp;
      held_data = axi_rdata;
    end
    if (axi_bresp !== held_response || axi_rresp !== held_response || axi_rdata !== held_data) begin
      fail($sformatf("bresp %b, rresp %b and rdata %h do not hold the last response, %b with data %h", axi_bresp,
                     axi_rresp, axi_rdata, held_response, held_data));
    end
    b_valid_before = axi_bvalid;
    r_valid_before = axi_rvalid;

    // one transfer at a time, writes first
    aw_handshake = axi_awvalid && axi_awready;
    w_handshake = axi_wvalid && axi_wready;
    ar_handshake = axi_arvalid && axi_arready;
    if (ar_handshake && write_busy && (aw_done || w_done)) fail("read accepted during a write");
    if ((aw_handshake || w_handshake) && read_busy && ar_done) fail("write accepted during a read");
    if (ar_handshake && (aw_handshake || w_handshake)) fail("read and write accepted at one edge");
    if (write_busy && aw_handshake != w_handshake) begin
      fail($sformatf("write to %h: %s taken without its %s", write_current.address, aw_handshake ? "address" : "data",
                     aw_handshake ? "data" : "address"));
    end

    // A read may be taken at the first edge at which a write address is presented,
    // but not once the address has waited through an edge.
    if (ar_handshake && address_waited) begin
      fail($sformatf("read of %h accepted ahead of a write address to %h that waited at the edge before",
                     read_current.address, write_current.address));
    end
    address_waited = write_busy && axi_awvalid && !aw_done && !aw_handshake;

    // write channel
    if (write_busy) begin
      if (aw_handshake) begin
        aw_done = 1'b1;
        axi_results[write_current.id].address_edge = edge_index;
      end
      if (w_handshake) begin
        w_done = 1'b1;
        axi_results[write_current.id].data_edge = edge_index;
      end
      if (axi_bvalid) b_seen = 1'b1;
      if (axi_bvalid && axi_bready && aw_done && w_done && !aw_handshake && !w_handshake) begin
        axi_results[write_current.id].done = 1'b1;
        axi_results[write_current.id].response = axi_bresp;
        axi_results[write_current.id].done_edge = edge_index;
        if (write_current.expect_mode == EXPECT_MODEL && write_expected_known && write_expected !== 2'bxx &&
            axi_bresp !== write_expected) begin
          fail($sformatf("write to %h answered %b, expected %b", write_current.address, axi_bresp,
                         write_expected));
        end
        write_completed(write_current, axi_bresp);
        write_busy = 1'b0;
      end
    end
    b_waiting = axi_bvalid && !axi_bready;
    b_waiting_response = axi_bresp;

    // read channel
    if (read_busy) begin
      if (ar_handshake) begin
        ar_done = 1'b1;
        axi_results[read_current.id].address_edge = edge_index;
      end
      if (axi_rvalid) r_seen = 1'b1;
      if (axi_rvalid && axi_rready && ar_done && !ar_handshake) begin
        axi_results[read_current.id].done = 1'b1;
        axi_results[read_current.id].response = axi_rresp;
        axi_results[read_current.id].data = axi_rdata;
        axi_results[read_current.id].done_edge = edge_index;
        if (read_current.expect_mode == EXPECT_MODEL && axi_rresp !== predict_read(read_current.address)) begin
          fail($sformatf("read of %h answered %b, expected %b", read_current.address, axi_rresp,
                         predict_read(read_current.address)));
        end
        if (axi_rresp == RESP_SLVERR && axi_rdata !== 32'h0) begin
          fail($sformatf("read of %h with SLVERR returned %h, not zero", read_current.address, axi_rdata));
        end
        read_busy = 1'b0;
      end
    end
    r_waiting = axi_rvalid && !axi_rready;
    r_waiting_response = axi_rresp;
    r_waiting_data = axi_rdata;
  endfunction

  // Cycle loop

  logic [134:0] registered_outputs;
  bit           reset_asserting;
  logic rst_n_drive = 1'b0;
  logic aresetn_drive = 1'b0;

  // Drive every input half a cycle before the edge that samples it, then observe
  // the outputs a quarter cycle later, when they hold the value that the edge takes.
  always begin
    @(negedge clk);
    edge_index++;
    next_edge_aclk = (aclk == 1'b0);
    registered_outputs = {cb_ready, ifft_block_ready, ifft_rd_data_valid, ifft_rd_data, smp_valid, smp_path,
                          smp_first, smp_data};
    reset_asserting = (rst_n && !rst_n_drive);
    rst_n = rst_n_drive;
    aresetn = aresetn_drive;
    drive_source();
    drive_engine();
    drive_samples();
    if (next_edge_aclk) drive_axi();
    #(period_ns / 4.0);

    // outputs that come from registers do not follow the inputs
    if (!reset_asserting && registered_outputs !== {cb_ready, ifft_block_ready, ifft_rd_data_valid, ifft_rd_data,
                                                    smp_valid, smp_path, smp_first, smp_data}) begin
      fail("a registered output changed with the inputs between clock edges");
    end
    observe_resets();
    observe_source();
    observe_block_ready();
    observe_request();
    observe_response();
    observe_samples();
    observe_axi();
    if (edge_index > watchdog_edges && !finished) begin
      fail($sformatf("watchdog: run still going after %0d edges", watchdog_edges));
      finish_run();
    end
    if (edge_index > wait_deadline && !finished) begin
      fail($sformatf("timed out waiting for %s", waiting_for));
      finish_run();
    end
    if (write_busy && write_issued && !finished && edge_index - axi_results[write_current.id].issue_edge > AXI_LIMIT) begin
      fail($sformatf("AXI write to %h not answered", write_current.address));
      finish_run();
    end
    if (read_busy && read_issued && !finished && edge_index - axi_results[read_current.id].issue_edge > AXI_LIMIT) begin
      fail($sformatf("AXI read of %h not answered", read_current.address));
      finish_run();
    end
  end

  // Scenario steps

  function automatic void begin_wait(input string what, input int limit);
    waiting_for = what;
    wait_deadline = edge_index + longint'(limit);
  endfunction

  function automatic void end_wait();
    wait_deadline = NEVER;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_quiet(input int limit = 20000);
    begin_wait("the traffic to drain", limit);
    while (source_queue.size() > 0 || source_presenting || engine_queue.size() > 0 || response_queue.size() > 0 ||
           sample_queue.size() > 0 || gate_expect.size() > 0 || write_busy || read_busy ||
           axi_write_queue.size() > 0 || axi_read_queue.size() > 0) begin
      @(posedge clk);
    end
    end_wait();
    cycles(20);
  endtask

  task automatic wait_swaps(input int target, input int limit = 20000);
    begin_wait($sformatf("swap %0d", target), limit);
    while (count_swaps < target) @(posedge clk);
    end_wait();
  endtask

  task automatic wait_clk_ready(input int limit = 2000);
    begin_wait("the end of the clk reset", limit);
    while (clk_phase != 0) @(posedge clk);
    end_wait();
  endtask

  function automatic int axi_submit_write(input logic [12:0] address, input logic [31:0] data,
                                          input logic [3:0] strobe = 4'hF, input int address_delay = 0,
                                          input int data_delay = 0, input int response_delay = 0,
                                          input int expect_mode = EXPECT_MODEL);
    axi_request_t request;
    request.id = axi_next_id++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    request.expect_mode = expect_mode;
    axi_results[request.id] = '{done: 1'b0, lost: 1'b0, response: 2'b00, data: 32'h0, issue_edge: -1,
                                address_edge: -1, data_edge: -1, done_edge: -1};
    axi_write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int axi_submit_read(input logic [12:0] address, input int address_delay = 0,
                                         input int response_delay = 0, input int expect_mode = EXPECT_MODEL);
    axi_request_t request;
    request.id = axi_next_id++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.address_delay = address_delay;
    request.data_delay = 0;
    request.response_delay = response_delay;
    request.expect_mode = expect_mode;
    axi_results[request.id] = '{done: 1'b0, lost: 1'b0, response: 2'b00, data: 32'h0, issue_edge: -1,
                                address_edge: -1, data_edge: -1, done_edge: -1};
    axi_read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(input int id);
    while (!axi_results[id].done) @(posedge clk);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] response);
    int id;
    id = axi_submit_write(address, data);
    axi_wait(id);
    response = axi_results[id].response;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = axi_submit_read(address);
    axi_wait(id);
    data = axi_results[id].data;
    response = axi_results[id].response;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
  endtask

  task automatic configure_carrier(input int carrier, input int path, input int size_code, input int offset,
                                   input int mask_base);
    write_register(REG_CARRIER + 13'(4 * carrier), carrier_word(path, size_code, offset, mask_base));
  endtask

  task automatic load_mask_word(input int memory, input int word, input logic [63:0] value);
    write_register(mask_address(memory, word, 1'b0), value[31:0]);
    write_register(mask_address(memory, word, 1'b1), value[63:32]);
  endtask


  task automatic load_mask_range(input int first, input int count, input int kind);
    for (int w = first; w < first + count; w++) begin
      for (int m = 0; m < 2; m++) begin
        load_mask_word(m, w % 256, {random_coefficient(kind), random_coefficient(kind), random_coefficient(kind),
                                    random_coefficient(kind)});
      end
    end
  endtask

  // Register values that the model fixes at a quiet point. Reserved bits read as zero,
  // and only SELECT before it is first seen and TAG with no tag held are left open.
  function automatic void expected_register(input logic [12:0] address, output logic [31:0] value,
                                            output logic [31:0] mask);
    value = '0;
    mask = 32'hFFFF_FFFF;
    if (address == REG_ID) value = ID_VALUE;
    else if (address == REG_CONTROL) value = '0;
    else if (address == REG_STATUS) begin
      value[0] = 1'b1;
      value[1] = block_open;
      value[3:2] = (pending_blocks.size() == 0) ? 2'd0 : (pending_blocks[0].ended ? 2'd2 : 2'd1);
      value[4] = select_value;
      if (!select_known) mask[4] = 1'b0;
      value[6:5] = ifft_block_ready;
      value[7] = 1'b0;
      value[11:8] = 4'(block_open ? open_tag : last_tag);
      if (!block_open && !last_valid) mask[11:8] = 4'h0;
    end else if (address == REG_ENABLE) begin
      value[15:0] = enable_reg;
    end else if (address == REG_ACTIVE) begin
      value[15:0] = block_open ? active : 16'h0;
    end else if (address == REG_IRQ_STATUS) begin
      value[1:0] = irq_status_reg;
    end else if (address == REG_IRQ_ENABLE) begin
      value[1:0] = irq_enable_reg;
    end else if (address == REG_INACTIVE) begin
      value = 32'(count_inactive);
    end else if (address == REG_BEYOND) begin
      value = 32'(count_beyond);
    end else if (address == REG_LATE) begin
      value = 32'(count_late);
    end else if (address == REG_EARLY_CLOSE) begin
      value = 32'(count_early_close);
    end else if (address == REG_RD_ERROR) begin
      value = 32'(count_read_error);
    end else if (address == REG_SWAPS) begin
      value = 32'(count_swaps & 16'hFFFF);
    end else if (is_carrier(address)) begin
      value = carrier_table[address[5:2]];
    end
  endfunction

  task automatic check_register(input logic [12:0] address);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] response;
    axi_read(address, data, response);
    expected_register(address, value, mask);
    if (address == REG_STATUS && !select_known) begin
      select_known = 1'b1;
      select_value = data[4];
    end
    if (response !== RESP_OKAY || (data & mask) !== (value & mask)) begin
      fail($sformatf("register %h read %h (%b), expected %h under mask %h", address, data, response, value, mask));
    end
  endtask

  task automatic check_registers();
    logic [12:0] addresses [12];
    addresses = '{REG_ID, REG_STATUS, REG_ENABLE, REG_ACTIVE, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_INACTIVE,
                  REG_BEYOND, REG_LATE, REG_EARLY_CLOSE, REG_RD_ERROR, REG_SWAPS};
    wait_until_quiet();
    note("checking registers");
    foreach (addresses[i]) check_register(addresses[i]);
    cycles(4);
    if (irq !== |(irq_status_reg & irq_enable_reg)) begin
      fail($sformatf("irq is %b with status %b and enable %b", irq, irq_status_reg, irq_enable_reg));
    end
  endtask

  task automatic clear_counters();
    write_register(REG_INACTIVE, 32'h0);
    write_register(REG_BEYOND, 32'h0);
    write_register(REG_LATE, 32'h0);
    write_register(REG_EARLY_CLOSE, 32'h0);
    write_register(REG_RD_ERROR, 32'h0);
    write_register(REG_IRQ_STATUS, 32'h3);
  endtask

  // Blocks of beats


  source_beat_t block_beats [$];

  // Build the beats of one block in block_beats, each carrier's beats in order and
  // the carriers interleaved at random, weighted by the beats they have left.
  function automatic void build_block(input int tag, input logic [15:0] carriers, input int kind);
    int remaining [16];
    int total;
    total = 0;
    block_beats.delete();
    for (int c = 0; c < 16; c++) begin
      remaining[c] = carriers[c] ? (1 << carrier_size_log2(c)) / 8 : 0;
      total += remaining[c];
    end
    while (total > 0) begin
      int pick;
      pick = random_range(0, total - 1);
      for (int c = 0; c < 16; c++) begin
        if (pick < remaining[c]) begin
          block_beats.push_back('{carrier: 4'(c), tag: 4'(tag), data: random_beat(kind), gap: 0});
          remaining[c]--;
          total--;
          break;
        end
        pick -= remaining[c];
      end
    end
  endfunction

  // a tag that neither the open block, the last two blocks nor any queued beat carries
  int tag_counter;

  function automatic int next_tag();
    bit [15:0] avoid;
    avoid = '0;
    if (block_open) avoid[open_tag] = 1'b1;
    if (last_valid) avoid[last_tag] = 1'b1;
    if (older_valid) avoid[older_tag] = 1'b1;
    foreach (source_queue[i]) avoid[source_queue[i].tag] = 1'b1;
    foreach (block_beats[i]) avoid[block_beats[i].tag] = 1'b1;
    do begin
      tag_counter = (tag_counter + 1) % 16;
    end while (avoid[tag_counter]);
    return tag_counter;
  endfunction

  // idle cycles that the source leaves before a share of its beats
  int source_gap_percent;

  function automatic void push_block();
    foreach (block_beats[i]) begin
      if (source_gap_percent > 0 && random_range(0, 99) < source_gap_percent) block_beats[i].gap = random_range(1, 4);
      source_queue.push_back(block_beats[i]);
    end
    block_beats.delete();
  endfunction

  function automatic void queue_block(input int tag, input logic [15:0] carriers, input int kind);
    build_block(tag, carriers, kind);
    push_block();
  endfunction

  function automatic void queue_beat(input int carrier, input int tag, input int kind, input int gap = 0);
    source_queue.push_back('{carrier: 4'(carrier), tag: 4'(tag), data: random_beat(kind), gap: gap});
  endfunction

  task automatic wait_beats_left(input int count, input int limit = 20000);
    begin_wait("the source", limit);
    while (source_queue.size() > count) @(posedge clk);
    end_wait();
  endtask

  // Run control

  task automatic start_run();
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    cycles(8);
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    wait_clk_ready();
    cycles(4);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (mask_unloaded_uses != 0) begin
      fail($sformatf("testbench: %0d beats used mask words that were never loaded", mask_unloaded_uses));
    end
    $display("%0d edges, %0d beats, %0d swaps, %0d samples passed", edge_index, source_transfers,
             swap_edges.size(), samples_passed);
    $display("%0d words read with either mask word, %0d words not checked", either_positions, unchecked_positions);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Workload

  localparam int WORKLOAD_BLOCKS = 16;
  localparam int STEADY_FIRST    = 4;

  // On each path one carrier of 512, one of 256 and six of 128 cover the band,
  // and four of the 128 overlap the larger two: 3,072 bins a block.
  task automatic configure_workload();
    for (int p = 0; p < 2; p++) begin
      int first;
      int shift;
      first = 8 * p;
      shift = 8 * p;
      configure_carrier(first, p, 2, (64 + shift) % 256, 0);
      configure_carrier(first + 1, p, 1, (192 + shift) % 256, 64);
      configure_carrier(first + 2, p, 0, (144 + shift) % 256, 96);
      configure_carrier(first + 3, p, 0, (240 + shift) % 256, 112);
      configure_carrier(first + 4, p, 0, (16 + shift) % 256, 16 * p);
      configure_carrier(first + 5, p, 0, (112 + shift) % 256, 32 + 16 * p);
      configure_carrier(first + 6, p, 0, (176 + shift) % 256, 64 + 16 * p);
      configure_carrier(first + 7, p, 0, (208 + shift) % 256, 96 + 16 * p);
    end
  endtask

  task automatic run_workload();
    real interval;
    int steady_count;
    watchdog_edges = 90000;
    note("workload: 16 carriers of 128 to 512 bins, 3,072 bins a block over both paths");
    load_mask_range(0, 128, MASK_RANDOM);
    configure_workload();
    write_register(REG_ENABLE, 32'hFFFF);
    engine_default = plain_plan(ORDER_INTERLEAVED);
    engine_auto = 1'b1;
    samples_auto = 1'b1;
    for (int b = 0; b < WORKLOAD_BLOCKS; b++) begin
      queue_block(b % 16, 16'hFFFF, DATA_SMALL);
    end
    note($sformatf("workload: %0d beats queued", source_queue.size()));
    wait_swaps(WORKLOAD_BLOCKS, 4000 * WORKLOAD_BLOCKS);
    wait_until_quiet();

    // mean swap interval in steady state
    steady_count = swap_edges.size() - STEADY_FIRST;
    interval = real'(swap_edges[swap_edges.size() - 1] - swap_edges[STEADY_FIRST - 1]) / real'(steady_count);
    $display("FIGURE block_cycles %0.1f", interval);
    note($sformatf("workload: mean interval over %0d steady blocks, real time is 1562.5", steady_count));
    if (steady_count < 8) fail("fewer than eight steady-state blocks");
    if (interval > 1562.5) fail($sformatf("block interval %0.1f exceeds 1562.5 cycles", interval));
    check_registers();
  endtask

  // Single tones from the reference model

  logic [31:0] tone_bins [1024];
  logic [31:0] tone_probe [1024];
  logic [63:0] tone_words [512];
  logic [63:0] tone_words_probe [512];

  // Read a vector file twice over two different fills, so that a missing file or
  // a short one shows as entries that kept the fill.
  task automatic read_tone_files(input int size, input string name, output bit complete);
    string bins_file;
    string expect_file;
    bins_file = $sformatf("tests/cases/%s.hex", name);
    expect_file = $sformatf("tests/cases/%s_expect.hex", name);
    for (int i = 0; i < 1024; i++) begin
      tone_bins[i] = 32'h0;
      tone_probe[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 512; i++) begin
      tone_words[i] = 64'h0;
      tone_words_probe[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(bins_file, tone_bins, 0, size - 1);
    $readmemh(bins_file, tone_probe, 0, size - 1);
    $readmemh(expect_file, tone_words);
    $readmemh(expect_file, tone_words_probe);
    complete = 1'b1;
    for (int i = 0; i < size; i++) begin
      if (tone_bins[i] !== tone_probe[i]) complete = 1'b0;
    end
    for (int i = 0; i < 512; i++) begin
      if (tone_words[i] !== tone_words_probe[i]) complete = 1'b0;
    end
    if (!complete) fail($sformatf("%s or %s is missing or short", bins_file, expect_file));
  endtask

  task automatic run_tone(input int size_code, input string name, input int tag);
    int size;
    bit complete;
    size = 128 << size_code;
    read_tone_files(size, name, complete);
    if (!complete) return;
    note($sformatf("tones: N = %0d from %s", size, name));
    write_register(REG_ENABLE, 32'h0);
    wait_until_quiet();
    configure_carrier(0, 0, size_code, 32, 0);
    write_register(REG_ENABLE, 32'h1);
    for (int b = 0; b < size / 8; b++) begin
      logic [255:0] data;
      for (int j = 0; j < 8; j++) begin
        data[32*j +: 32] = tone_bins[8*b + j];
      end
      source_queue.push_back('{carrier: 4'd0, tag: 4'(tag), data: data, gap: 0});
    end
    foreach (tone_words[w]) reference_words[0][w] = tone_words[w];
    reference_paths = 2'b01;
    wait_swaps(count_swaps + 1);
    wait_until_quiet();
    reference_paths = 2'b00;
  endtask

  task automatic run_tones();
    watchdog_edges = 20000;
    for (int w = 0; w < 128; w++) begin
      load_mask_word(0, w, 64'h6000_6000_6000_6000);
      load_mask_word(1, w, 64'h6000_6000_6000_6000);
    end
    engine_default = plain_plan(ORDER_INTERLEAVED);
    engine_auto = 1'b1;
    run_tone(0, "tone_n128", 1);
    run_tone(3, "tone_n1024", 2);
    if (reference_mismatches != 0) fail($sformatf("%0d tone words differ from the reference", reference_mismatches));
    if (count_swaps != 2) fail("tone blocks did not both reach the engine");
    check_registers();
  endtask

  // Mixed block from the reference model

  logic [31:0]  mix_carriers [17];
  logic [31:0]  mix_carriers_probe [17];
  logic [63:0]  mix_mask [512];
  logic [63:0]  mix_mask_probe [512];
  logic [259:0] mix_beats [290];
  logic [259:0] mix_beats_probe [290];
  logic [63:0]  mix_expect [1024];
  logic [63:0]  mix_expect_probe [1024];

  task automatic run_vectors();
    bit complete;
    int tag;
    watchdog_edges = 30000;

    // read the four files twice, as for the tones
    foreach (mix_carriers[i]) begin
      mix_carriers[i] = '0;
      mix_carriers_probe[i] = '1;
    end
    foreach (mix_mask[i]) begin
      mix_mask[i] = '0;
      mix_mask_probe[i] = '1;
    end
    foreach (mix_beats[i]) begin
      mix_beats[i] = '0;
      mix_beats_probe[i] = '1;
    end
    foreach (mix_expect[i]) begin
      mix_expect[i] = '0;
      mix_expect_probe[i] = '1;
    end
    $readmemh("tests/cases/mix_carriers.hex", mix_carriers);
    $readmemh("tests/cases/mix_carriers.hex", mix_carriers_probe);
    $readmemh("tests/cases/mix_mask.hex", mix_mask);
    $readmemh("tests/cases/mix_mask.hex", mix_mask_probe);
    $readmemh("tests/cases/mix_beats.hex", mix_beats);
    $readmemh("tests/cases/mix_beats.hex", mix_beats_probe);
    $readmemh("tests/cases/mix_expect.hex", mix_expect);
    $readmemh("tests/cases/mix_expect.hex", mix_expect_probe);
    complete = mix_carriers == mix_carriers_probe && mix_mask == mix_mask_probe && mix_beats == mix_beats_probe &&
               mix_expect == mix_expect_probe;
    if (!complete) begin
      fail("tests/cases/mix_*.hex is missing or short");
      return;
    end

    // mask memories, carrier table and enables as the vectors give them
    note("vectors: loading 512 mask words");
    for (int w = 0; w < 256; w++) begin
      load_mask_word(0, w, mix_mask[w]);
      load_mask_word(1, w, mix_mask[256 + w]);
    end
    for (int c = 0; c < 16; c++) begin
      write_register(REG_CARRIER + 13'(4 * c), mix_carriers[c]);
    end
    write_register(REG_ENABLE, mix_carriers[16]);
    engine_default = plain_plan(ORDER_RANDOM);
    engine_auto = 1'b1;

    // one block, read back on both paths against the reference
    note("vectors: the mixed block of tests/cases");
    tag = next_tag();
    foreach (mix_beats[i]) begin
      source_queue.push_back('{carrier: mix_beats[i][259:256], tag: 4'(tag), data: mix_beats[i][255:0], gap: 0});
    end
    for (int w = 0; w < 512; w++) begin
      reference_words[0][w] = mix_expect[w];
      reference_words[1][w] = mix_expect[512 + w];
    end
    reference_paths = 2'b11;
    wait_swaps(count_swaps + 1);
    wait_until_quiet();
    reference_paths = 2'b00;
    if (reference_mismatches != 0) fail($sformatf("%0d words differ from the reference", reference_mismatches));
    if (count_inactive != 1 || count_beyond != 1) fail("testbench: the mixed block should count one INACTIVE and one BEYOND");
    check_registers();
  endtask

  // Layouts, products and sums

  task automatic disable_all();
    write_register(REG_ENABLE, 32'h0);
  endtask

  // wait until every queued beat is sent and no block is open, so that table writes are allowed
  task automatic wait_block_closed(input int limit = 20000);
    begin_wait("the open block to end", limit);
    while (block_open || source_queue.size() > 0 || source_presenting) @(posedge clk);
    end_wait();
  endtask

  // wait until every ended block has reached the engine and been read
  task automatic wait_blocks_swapped(input int limit = 20000);
    begin_wait("the ended blocks to swap", limit);
    while (source_queue.size() > 0 || source_presenting || (pending_blocks.size() > 0 && pending_blocks[0].ended)) begin
      @(posedge clk);
    end
    end_wait();
    wait_until_quiet();
  endtask

  task automatic run_layouts();
    int tag;
    watchdog_edges = 45000;
    engine_default = plain_plan(ORDER_RANDOM);
    engine_auto = 1'b1;
    load_mask_range(0, 64, MASK_RANDOM);
    load_mask_range(224, 32, MASK_RANDOM);

    // product saturation and rounding: coefficients of -1, -0.5, 0.5 and the smallest steps
    note("layouts: product saturation and rounding");
    for (int w = 200; w < 216; w++) begin
      load_mask_word(0, w, 64'h4000_7FFF_C000_8000);
      load_mask_word(1, w, 64'h8000_2000_FFFF_0001);
    end
    configure_carrier(0, 0, 0, 0, 200);
    configure_carrier(1, 1, 0, 100, 200);
    write_register(REG_ENABLE, 32'h3);
    tag = next_tag();
    for (int b = 0; b < 16; b++) begin
      logic [255:0] data;
      for (int j = 0; j < 8; j++) begin
        data[32*j +: 32] = (b % 4 == 0) ? 32'h8000_8000 : {random_sample(DATA_EXTREME), random_sample(DATA_EXTREME)};
      end
      source_queue.push_back('{carrier: 4'd0, tag: 4'(tag), data: data, gap: 0});
      source_queue.push_back('{carrier: 4'd1, tag: 4'(tag), data: random_beat(DATA_EXTREME), gap: 0});
    end
    wait_block_closed();
    disable_all();

    // Sums that saturate, where the bus order decides the result. Three carriers lie on
    // the same positions of each path, one of them of the other sign.
    note("layouts: saturating sums in bus order");
    for (int c = 0; c < 6; c++) begin
      configure_carrier(c, c / 3, 0, 50, 224);
    end
    wait_blocks_swapped();
    for (int w = 224; w < 240; w++) begin
      load_mask_word(0, w, 64'h7FFF_7FFF_7FFF_7FFF);
      load_mask_word(1, w, 64'h7FFF_7FFF_7FFF_7FFF);
    end
    write_register(REG_ENABLE, 32'h3F);
    for (int round = 0; round < 2; round++) begin
      logic [255:0] high;
      logic [255:0] low;
      high = {8{32'h7530_7530}};
      low = {8{32'h8AD0_8AD0}};
      tag = next_tag();
      for (int b = 0; b < 16; b++) begin
        if ((b + round) % 2 == 0) begin
          source_queue.push_back('{carrier: 4'd0, tag: 4'(tag), data: high, gap: 0});
          source_queue.push_back('{carrier: 4'd1, tag: 4'(tag), data: high, gap: 0});
          source_queue.push_back('{carrier: 4'd2, tag: 4'(tag), data: low, gap: 0});
          source_queue.push_back('{carrier: 4'd3, tag: 4'(tag), data: low, gap: 0});
          source_queue.push_back('{carrier: 4'd4, tag: 4'(tag), data: low, gap: 0});
          source_queue.push_back('{carrier: 4'd5, tag: 4'(tag), data: high, gap: 0});
        end else begin
          source_queue.push_back('{carrier: 4'd2, tag: 4'(tag), data: low, gap: 0});
          source_queue.push_back('{carrier: 4'd0, tag: 4'(tag), data: high, gap: 0});
          source_queue.push_back('{carrier: 4'd5, tag: 4'(tag), data: high, gap: 0});
          source_queue.push_back('{carrier: 4'd1, tag: 4'(tag), data: high, gap: 0});
          source_queue.push_back('{carrier: 4'd3, tag: 4'(tag), data: low, gap: 0});
          source_queue.push_back('{carrier: 4'd4, tag: 4'(tag), data: low, gap: 0});
        end
      end
    end
    wait_block_closed();
    disable_all();
    wait_blocks_swapped();
    load_mask_range(224, 16, MASK_RANDOM);

    // all carriers at N = 128, tiling both bands
    note("layouts: sixteen carriers at N = 128");
    for (int c = 0; c < 16; c++) begin
      configure_carrier(c, c / 8, 0, 16 + 32 * (c % 8), 16 * (c % 4));
    end
    write_register(REG_ENABLE, 32'hFFFF);
    for (int b = 0; b < 2; b++) begin
      queue_block(next_tag(), 16'hFFFF, DATA_FULL);
    end
    wait_block_closed();
    disable_all();

    // all carriers on path 1, mixed sizes and overlapping
    note("layouts: all carriers on one path");
    for (int c = 0; c < 16; c++) begin
      int size_code;
      size_code = (c == 0) ? 2 : (c < 3) ? 1 : 0;
      configure_carrier(c, 1, size_code, random_range(0, 255), (c == 0) ? 0 : 224 + random_range(0, 31));
    end
    write_register(REG_ENABLE, 32'hFFFF);
    queue_block(next_tag(), 16'hFFFF, DATA_FULL);
    queue_block(next_tag(), 16'hFFFF, DATA_EXTREME);
    wait_block_closed();
    disable_all();

    // random layouts, with mask words that wrap past 255
    note("layouts: random carriers");
    for (int round = 0; round < 2; round++) begin
      logic [15:0] enables;
      enables = '0;
      for (int c = 0; c < 16; c++) begin
        int size_code;
        size_code = random_range(0, 2);
        configure_carrier(c, random_range(0, 1), size_code, random_range(0, 255),
                          (c % 2 == 0) ? random_range(0, 64 - (16 << size_code)) : 240);
        enables[c] = random32()[0] | (c == 0);
      end
      write_register(REG_ENABLE, {16'h0, enables});
      queue_block(next_tag(), enables, DATA_FULL);
      wait_block_closed();
      disable_all();
    end
    wait_blocks_swapped();
    check_registers();
  endtask

  // Readout

  // eight carriers that cover every position of both paths
  task automatic configure_full_cover();
    configure_carrier(0, 0, 2, 64, 0);
    configure_carrier(1, 0, 1, 192, 0);
    configure_carrier(2, 0, 0, 144, 32);
    configure_carrier(3, 0, 0, 240, 48);
    configure_carrier(4, 1, 2, 192, 0);
    configure_carrier(5, 1, 1, 64, 16);
    configure_carrier(6, 1, 0, 16, 32);
    configure_carrier(7, 1, 0, 112, 48);
  endtask

  task automatic run_readout();
    engine_plan_t plan;
    watchdog_edges = 30000;
    load_mask_range(0, 64, MASK_GENTLE);
    configure_full_cover();

    // requests before any swap go to paths that are not ready
    note("readout: requests before the first swap");
    for (int i = 0; i < 24; i++) begin
      engine_queue.push_back('{idle: 1'b0, path: i[0], word: random_range(0, 511)});
    end
    wait_until_quiet();
    check_register(REG_RD_ERROR);

    // plans for the blocks to come
    engine_plans.push_back(plain_plan(ORDER_INTERLEAVED));
    engine_plans.push_back(plain_plan(ORDER_BANK_RUN));
    plan = plain_plan(ORDER_INTERLEAVED);
    plan.repeat_path = 0;
    plan.repeat_word = 100;
    plan.skip_word = 37;
    engine_plans.push_back(plan);
    plan = plain_plan(ORDER_INTERLEAVED);
    plan.pause_path = 1;
    plan.pause_cycles = 400;
    engine_plans.push_back(plan);
    plan = plain_plan(ORDER_INTERLEAVED);
    plan.repeat_path = 0;
    plan.repeat_word = 200;
    plan.skip_word = 201;
    plan.extra_path = 0;
    plan.extra_count = 16;
    plan.extra_word = 201;
    engine_plans.push_back(plan);
    plan = plain_plan(ORDER_RANDOM);
    plan.gap_percent = 20;
    plan.repeat_path = 1;
    plan.repeat_word = 5;
    plan.skip_word = 300;
    engine_plans.push_back(plan);
    engine_plans.push_back(plain_plan(ORDER_BANK_RUN));
    engine_default = plain_plan(ORDER_PATH_MAJOR);
    engine_auto = 1'b1;

    // eight blocks queued at once, so that the source is never idle
    write_register(REG_ENABLE, 32'hFF);
    note("readout: eight blocks under full update traffic");
    for (int b = 0; b < 8; b++) begin
      queue_block(next_tag(), 16'h00FF, DATA_SMALL);
    end
    wait_blocks_swapped(25000);
    check_registers();
    clear_counters();
    check_registers();
  endtask

  // Block boundaries

  // wait until the source has nothing left and its last beat has been judged
  task automatic wait_source_drained(input int limit = 20000);
    begin_wait("the source to drain", limit);
    while (source_queue.size() > 0 || source_presenting) @(posedge clk);
    end_wait();
    cycles(int'(JUDGE_DELAY) + 2);
  endtask

  // the last pending block that carries a tag, or -1
  function automatic int block_with_tag(input int tag);
    int sequence_number;
    sequence_number = -1;
    foreach (pending_blocks[i]) begin
      if (pending_blocks[i].tag == tag) sequence_number = pending_blocks[i].sequence_number;
    end
    return sequence_number;
  endfunction

  // Empty blocks (no carrier enabled) and short blocks between complete ones, with
  // tags that rotate over three values. Every block that is not complete is closed
  // early by the next tag.
  task automatic blocks_rotating_tags();
    int tags [3];
    int lengths [10];
    bit empty [10];
    int swaps_before;
    int expected_early;
    int expected_inactive;
    logic [15:0] enables;
    lengths = '{2, 1, 10, 1, 3, 64, 20, 64, 2, 64};
    empty = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    foreach (tags[i]) tags[i] = next_tag();
    note($sformatf("blocks: ten blocks with tags %0d, %0d and %0d in turn", tags[0], tags[1], tags[2]));
    wait_blocks_swapped();
    clear_counters();
    swaps_before = count_swaps;
    enables = 16'h000F;
    expected_early = 0;
    expected_inactive = 0;

    for (int b = 0; b < 10; b++) begin
      int tag;
      tag = tags[b % 3];

      // change ENABLE only while no beat is on its way to be judged
      if (enables != (empty[b] ? 16'h0000 : 16'h000F)) begin
        enables = empty[b] ? 16'h0000 : 16'h000F;
        wait_source_drained();
        write_register(REG_ENABLE, {16'h0, enables});
      end

      if (empty[b]) begin
        for (int i = 0; i < lengths[b]; i++) queue_beat(random_range(0, 3), tag, DATA_FULL);
        expected_inactive += lengths[b];
      end else begin
        build_block(tag, 16'h000F, DATA_FULL);
        block_beats = block_beats[0:lengths[b] - 1];
        push_block();
      end
      if (b < 9 && lengths[b] < 64) expected_early++;
    end
    wait_blocks_swapped();

    if (count_swaps - swaps_before != 10) begin
      fail($sformatf("%0d swaps for ten blocks with rotating tags", count_swaps - swaps_before));
    end
    if (count_late != 0 || count_early_close != expected_early || count_inactive != expected_inactive) begin
      fail($sformatf("testbench: rotating tags give LATE %0d, EARLY_CLOSE %0d, INACTIVE %0d, planned 0, %0d, %0d",
                     count_late, count_early_close, count_inactive, expected_early, expected_inactive));
    end
    check_registers();
  endtask

  // A beat whose tag is that of the block before the last one is not recognised as
  // late and opens a block of its own, after a complete block and after a CLOSE.
  task automatic blocks_returning_tag();
    int first_tag;
    int second_tag;
    int swaps_before;
    note("blocks: a beat with the tag of the block before the last, after a complete block");
    wait_blocks_swapped();
    clear_counters();
    swaps_before = count_swaps;
    first_tag = next_tag();
    queue_block(first_tag, 16'h000F, DATA_FULL);
    second_tag = next_tag();
    queue_block(second_tag, 16'h000F, DATA_FULL);
    queue_beat(0, first_tag, DATA_FULL);
    queue_beat(2, first_tag, DATA_FULL);
    queue_block(next_tag(), 16'h000F, DATA_FULL);
    wait_blocks_swapped();
    if (count_swaps - swaps_before != 4) begin
      fail($sformatf("%0d swaps for three blocks and a block opened by a returning tag", count_swaps - swaps_before));
    end
    if (count_late != 0 || count_early_close != 1) begin
      fail($sformatf("testbench: returning tag gives LATE %0d and EARLY_CLOSE %0d, planned 0 and 1", count_late,
                     count_early_close));
    end
    check_registers();

    // The second block ends by CLOSE while the source is still in it. A beat of
    // that block is then late, and one of the block before it opens a new block.
    note("blocks: a beat with the tag of the block before the last, after a CLOSE");
    clear_counters();
    swaps_before = count_swaps;
    first_tag = next_tag();
    queue_block(first_tag, 16'h000F, DATA_FULL);
    second_tag = next_tag();
    build_block(second_tag, 16'h000F, DATA_FULL);
    block_beats = block_beats[0:24];
    push_block();
    wait_source_drained();
    write_register(REG_CONTROL, 32'h1);
    queue_beat(1, second_tag, DATA_FULL);
    queue_beat(0, first_tag, DATA_FULL);
    queue_beat(0, first_tag, DATA_FULL);
    queue_beat(3, second_tag, DATA_FULL);
    queue_block(next_tag(), 16'h000F, DATA_FULL);
    wait_blocks_swapped();
    if (count_swaps - swaps_before != 4) begin
      fail($sformatf("%0d swaps for three blocks and a block opened by a returning tag", count_swaps - swaps_before));
    end
    if (count_late != 2 || count_early_close != 1) begin
      fail($sformatf("testbench: returning tag after CLOSE gives LATE %0d and EARLY_CLOSE %0d, planned 2 and 1",
                     count_late, count_early_close));
    end
    check_registers();
  endtask

  // Take the last beats of a block in bus order out of the model as late beats,
  // for a block that a CLOSE ended before them.
  function automatic void retract_beats(input int sequence_number, input int tag, input logic [15:0] carriers,
                                        input int count);
    int taken;
    int accepted_taken;
    taken = 0;
    accepted_taken = 0;
    for (int i = racing_tags.size() - 1; i >= 0 && taken < count; i--) begin
      if (racing_tags[i] == tag) begin
        if (carriers[racing_carriers[i]]) accepted_taken++;
        else count_inactive--;
        taken++;
      end
    end
    for (int i = accepted_beats.size() - 1; i >= 0 && accepted_taken > 0; i--) begin
      if (accepted_beats[i].block == sequence_number) begin
        accepted_beats.delete(i);
        accepted_taken--;
        foreach (pending_blocks[b]) begin
          if (pending_blocks[b].sequence_number == sequence_number) pending_blocks[b].accepted--;
        end
      end
    end
    count_late += taken;
    if (taken != count || accepted_taken != 0) begin
      fail($sformatf("testbench: block %0d has fewer than %0d beats to take back", sequence_number, count));
    end
  endfunction

  // CONTROL.CLOSE written while a gap-free stream moves from block A to block B,
  // at one-cycle steps around the boundary. The engine is held on the block before
  // A, so that A cannot swap and the stream stops behind B's first beat. The
  // outcome is read from STATUS and the counters: the close ended A (A's beats
  // after it are late), it was pending when A ended and was dropped, or it reached
  // the intake after B opened and ended B. The last is ruled out when the close
  // was answered before A ended. A close that is kept past a boundary can never
  // show as dropped with A short, so some rounds must show that outcome.
  task automatic blocks_close_race();
    int tally [2][3];
    for (int v = 0; v < 2; v++) begin
      for (int o = 0; o < 3; o++) tally[v][o] = 0;
    end
    note("blocks: CONTROL.CLOSE written as a gap-free stream crosses a block boundary");
    write_register(REG_ENABLE, 32'hF);

    for (int round = 0; round < 26; round++) begin
      bit a_complete;
      int lead;
      int delay;
      int a_tag;
      int b_tag;
      int close_id;
      int a_sequence;
      int b_sequence;
      int a_after;
      longint a_end_edge;
      longint transfers_seen;
      int quiet_cycles;
      bit strict;
      logic [31:0] status;
      logic [31:0] late;
      logic [31:0] early;
      logic [1:0] response;
      string outcome;

      a_complete = round[0];
      lead = (round < 24) ? 0 : 6;
      delay = (round < 24) ? round / 8 : 0;
      wait_blocks_swapped();
      clear_counters();

      // start the stream up to three edges later, so that the write, which can only
      // come at an aclk edge, meets the boundary in every phase
      cycles((round / 2) % 4);

      // the block before A, then A, short or complete, then B, queued at once
      engine_hold = 1'b1;
      queue_block(next_tag(), 16'h000F, DATA_FULL);
      a_tag = next_tag();
      build_block(a_tag, 16'h000F, DATA_FULL);
      if (!a_complete) begin
        int short_length;
        short_length = random_range(20, 50);
        while (block_beats.size() > short_length) void'(block_beats.pop_back());
      end
      push_block();
      b_tag = next_tag();
      queue_block(b_tag, 16'h000F, DATA_FULL);
      close_racing = 1'b1;
      racing_edges.delete();
      racing_tags.delete();
      racing_carriers.delete();

      // write CLOSE with a number of A's beats still to go
      begin_wait("block A to near its end", 20000);
      while (source_queue.size() > 64 + lead) @(posedge clk);
      end_wait();
      cycles(delay);
      close_id = axi_submit_write(REG_CONTROL, 32'h1);
      axi_wait(close_id);

      // wait for the stream to stop behind B's first beat, or to run dry
      begin_wait("the stream to stop", 20000);
      quiet_cycles = 0;
      transfers_seen = source_transfers;
      while (quiet_cycles < 100 && (source_queue.size() > 0 || source_presenting)) begin
        @(posedge clk);
        quiet_cycles = (source_transfers == transfers_seen) ? quiet_cycles + 1 : 0;
        transfers_seen = source_transfers;
      end
      end_wait();
      cycles(8);
      axi_read(REG_STATUS, status, response);
      axi_read(REG_LATE, late, response);
      axi_read(REG_EARLY_CLOSE, early, response);

      // Edge at which A ended if the close did not end it: the judgement of its
      // last beat when complete, else of B's first beat.
      a_end_edge = NEVER;
      a_after = 0;
      foreach (racing_edges[i]) begin
        if (racing_tags[i] == a_tag && racing_edges[i] >= axi_results[close_id].issue_edge) a_after++;
        if (a_complete && racing_tags[i] == a_tag) a_end_edge = racing_edges[i] + JUDGE_DELAY;
      end
      foreach (racing_edges[i]) begin
        if (!a_complete && racing_tags[i] == b_tag && a_end_edge == NEVER) a_end_edge = racing_edges[i] + JUDGE_DELAY;
      end
      strict = axi_results[close_id].done_edge <= a_end_edge;
      a_sequence = block_with_tag(a_tag);
      b_sequence = block_with_tag(b_tag);

      // settle the outcome
      if (status[7]) begin
        outcome = "still pending";
        fail($sformatf("CLOSE still pending %0d edges after its response, with the stream stopped",
                       edge_index - axi_results[close_id].done_edge));
      end else if (!status[1] || int'(status[11:8]) != b_tag) begin
        outcome = "ended B";
        if (strict) begin
          fail($sformatf("CLOSE answered at edge %0d, before block A (tag %0d) ended at edge %0d, ended block B (tag %0d): STATUS %h, LATE %0d, EARLY_CLOSE %0d",
                         axi_results[close_id].done_edge, a_tag, a_end_edge, b_tag, status, late, early));
        end

        // B's beats after the close are late, so the stream runs dry
        wait_source_drained();
        axi_read(REG_LATE, late, response);
        retract_beats(b_sequence, b_tag, 16'h000F, int'(late[15:0]));
        if (block_open && open_tag == b_tag) end_block();
        tally[a_complete][2]++;
      end else if (early == (a_complete ? 0 : 1) && late == 0) begin
        outcome = "dropped";
        tally[a_complete][1]++;

      // Up to three beats that were transferred before the write may still wait
      // in the intake when the close is judged, and they are then late.
      end else if (early == 0 && int'(late) <= a_after + 3) begin
        outcome = $sformatf("ended A, %0d beats late", late);
        retract_beats(a_sequence, a_tag, 16'h000F, int'(late));
        if (!a_complete) count_early_close--;
        tally[a_complete][0]++;
      end else begin
        outcome = "no legal outcome";
        fail($sformatf("CLOSE across the boundary gave STATUS %h, LATE %0d, EARLY_CLOSE %0d, with %0d beats of A after the write",
                       status, late, early, a_after));
      end
      irq_status_reg[1] = (count_late != 0 || count_early_close != 0);
      note($sformatf("blocks: close round %0d, A %s, %0d beats of A left: written at edge %0d, answered at %0d, A ends at %0d: %s",
                     round, a_complete ? "complete" : "short", lead, axi_results[close_id].issue_edge,
                     axi_results[close_id].done_edge, a_end_edge, outcome));

      close_racing = 1'b0;
      engine_hold = 1'b0;
      wait_blocks_swapped();
      check_registers();
    end

    note($sformatf("blocks: close rounds with A short: %0d ended A, %0d dropped, %0d ended B", tally[0][0],
                   tally[0][1], tally[0][2]));
    note($sformatf("blocks: close rounds with A complete: %0d ended A, %0d dropped, %0d ended B", tally[1][0],
                   tally[1][1], tally[1][2]));
    if (tally[0][1] == 0) fail("no close round with A short dropped the close at B's first beat");
    if (tally[1][1] == 0) fail("no close round with A complete dropped the close at A's last beat");
    if (tally[0][0] == 0) fail("testbench: no close round ended A");
  endtask

  // The last beat of a block of one N = 128 carrier is held back until the engine
  // has read both paths and every clear is done, so that its bins go into idle
  // banks just as the block becomes ready to swap. Sixteen offsets put beat 15 in
  // one cycle over all eight banks, or in two cycles with the second bin in each
  // bank in turn.
  task automatic blocks_late_last_beat();
    int offsets [16];
    offsets = '{13, 14, 15, 16, 21, 22, 23, 24, 9, 10, 11, 12, 17, 18, 19, 20};
    note("blocks: last beat held back until both read buffers are released");
    wait_blocks_swapped();
    write_register(REG_ENABLE, 32'h0);
    wait_blocks_swapped();
    for (int w = 16; w < 32; w++) begin
      for (int m = 0; m < 2; m++) begin
        load_mask_word(m, w, {random_coefficient(MASK_GENTLE), random_coefficient(MASK_GENTLE),
                              random_coefficient(MASK_GENTLE), random_coefficient(MASK_GENTLE)});
      end
    end
    for (int c = 0; c < 16; c++) begin
      configure_carrier(c, c % 2, 0, offsets[c], 16);
    end

    for (int c = 0; c < 16; c++) begin
      int swaps_before;
      longint transfers_before;
      longint last_edge;
      source_beat_t last_beat;
      wait_source_drained();
      write_register(REG_ENABLE, 32'(1 << c));
      swaps_before = count_swaps;
      build_block(next_tag(), 16'(1 << c), DATA_FULL);
      last_beat = block_beats.pop_back();
      last_beat.data = strong_beat();
      push_block();

      // every request answered, then time for the release and the clears
      begin_wait("the engine to read the block before", 20000);
      while (source_queue.size() > 0 || source_presenting || engine_queue.size() > 0 || response_queue.size() > 0) begin
        @(posedge clk);
      end
      end_wait();
      cycles(200);
      if (ifft_block_ready !== 2'b00 || count_swaps != swaps_before) begin
        fail($sformatf("testbench: carrier %0d, block ready %b and %0d swaps before the last beat", c,
                       ifft_block_ready, count_swaps - swaps_before));
      end
      source_queue.push_back(last_beat);
      transfers_before = source_transfers;
      begin_wait("the last beat", 2000);
      while (source_transfers == transfers_before) @(posedge clk);
      end_wait();
      last_edge = edge_index;
      wait_swaps(count_swaps + 1, 2000);
      note($sformatf("blocks: carrier %0d at offset %0d on path %0d swapped %0d edges after its last beat", c, offsets[c],
                     c % 2, swap_edges[swap_edges.size() - 1] - last_edge));
    end
    write_register(REG_ENABLE, 32'h0);
    wait_blocks_swapped();
    check_registers();
  endtask

  task automatic run_blocks();
    int swaps_before;
    longint transfers_before;
    int tag;
    logic [31:0] data;
    logic [1:0] response;
    watchdog_edges = 250000;
    load_mask_range(0, 16, MASK_RANDOM);
    for (int c = 0; c < 4; c++) begin
      configure_carrier(c, c % 2, 0, 40 * c, 0);
    end
    engine_default = plain_plan(ORDER_INTERLEAVED);
    engine_auto = 1'b1;
    write_register(REG_ENABLE, 32'hF);

    // back-to-back blocks
    note("blocks: back-to-back blocks");
    for (int b = 0; b < 4; b++) begin
      queue_block(next_tag(), 16'h000F, DATA_FULL);
    end
    wait_swaps(4);

    // Hold the engine in mid-block, so that the next block ends and waits for its
    // swap, and send a block whose beats are all dropped behind it.
    note("blocks: a block of dropped beats behind a block that waits");
    engine_hold = 1'b1;
    swaps_before = count_swaps;
    queue_block(next_tag(), 16'h000F, DATA_FULL);
    queue_block(next_tag(), 16'h0F00, DATA_FULL);
    queue_block(next_tag(), 16'h000F, DATA_FULL);
    cycles(600);
    transfers_before = source_transfers;
    cycles(200);
    if (source_transfers != transfers_before || cb_ready !== 1'b0) begin
      fail("cb_ready did not fall while a block waited for its swap");
    end
    if (count_swaps != swaps_before) fail("swap before the engine had read the previous block");
    engine_hold = 1'b0;
    wait_swaps(swaps_before + 3);
    wait_blocks_swapped();
    check_registers();

    // a block with no active carrier, closed by software
    note("blocks: an empty block closed by CONTROL.CLOSE");
    write_register(REG_ENABLE, 32'h0);
    tag = next_tag();
    for (int b = 0; b < 4; b++) begin
      queue_beat(0, tag, DATA_FULL);
    end
    wait_until_quiet();
    check_register(REG_STATUS);
    swaps_before = count_swaps;
    write_register(REG_CONTROL, 32'h1);
    wait_swaps(swaps_before + 1);
    wait_until_quiet();
    check_registers();

    // CLOSE with no block open does nothing
    note("blocks: CONTROL.CLOSE with no block open");
    swaps_before = count_swaps;
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_CONTROL, 32'h1);
    cycles(300);
    if (count_swaps != swaps_before) fail("CONTROL.CLOSE with no block open made a swap");
    check_registers();

    // CLOSE after the source stops in mid-block
    note("blocks: CONTROL.CLOSE after the source stops");
    write_register(REG_ENABLE, 32'hF);
    build_block(next_tag(), 16'h000F, DATA_FULL);
    block_beats = block_beats[0:29];
    push_block();
    wait_until_quiet();
    check_register(REG_STATUS);
    check_register(REG_ACTIVE);
    write_register(REG_ENABLE, 32'h0);
    check_register(REG_ACTIVE);
    axi_write(REG_CARRIER, carrier_word(1, 0, 7, 0), response);
    if (response !== RESP_SLVERR) fail("table write to an active carrier was accepted");
    check_register(REG_CARRIER);
    swaps_before = count_swaps;
    write_register(REG_CONTROL, 32'h1);
    check_register(REG_ACTIVE);
    check_register(REG_STATUS);
    wait_swaps(swaps_before + 1);
    axi_write(REG_CARRIER, carrier_word(1, 0, 7, 0), response);
    if (response !== RESP_OKAY) fail("table write after CONTROL.CLOSE was refused");
    check_register(REG_CARRIER);
    wait_until_quiet();
    check_registers();

    // the first block after a reset may carry any tag, the last one included
    note("blocks: first block after rst_n with the last tag");
    tag = last_tag;
    pulse_clk_reset(4);
    wait_clk_ready();
    for (int c = 0; c < 4; c++) begin
      configure_carrier(c, c % 2, 0, 40 * c + 3, 0);
    end
    write_register(REG_ENABLE, 32'hF);
    queue_block(tag, 16'h000F, DATA_FULL);
    queue_block((tag + 1) % 16, 16'h000F, DATA_FULL);
    wait_blocks_swapped();
    axi_read(REG_LATE, data, response);
    if (data[15:0] != 0) fail("first block after rst_n counted as late");
    check_registers();

    blocks_rotating_tags();
    blocks_returning_tag();
    blocks_close_race();
    blocks_late_last_beat();
  endtask

  // Errors and configuration

  function automatic void push_beat(input int carrier, input int tag);
    block_beats.push_back('{carrier: 4'(carrier), tag: 4'(tag), data: random_beat(DATA_FULL), gap: 0});
  endfunction

  task automatic run_config();
    int tag;
    int previous_tag;
    logic [1:0] response;
    watchdog_edges = 40000;
    load_mask_range(0, 64, MASK_RANDOM);
    for (int c = 0; c < 8; c++) begin
      configure_carrier(c, c % 2, c % 2, 30 * c + 10, 2 * c);
    end
    engine_default = plain_plan(ORDER_RANDOM);
    engine_auto = 1'b1;

    // SLVERR on a table write to an enabled carrier
    note("config: table write to an enabled carrier");
    write_register(REG_ENABLE, 32'h3F);
    axi_write(REG_CARRIER + 13'd4, carrier_word(0, 3, 0, 0), response);
    if (response !== RESP_SLVERR) fail("table write to an enabled carrier was accepted");
    check_register(REG_CARRIER + 13'd4);

    // early tag closes the open block, and late beats follow
    note("config: early and late tags");
    previous_tag = next_tag();
    build_block(previous_tag, 16'h003F, DATA_FULL);
    block_beats = block_beats[0:block_beats.size() - 6];
    push_block();
    tag = next_tag();
    build_block(tag, 16'h003F, DATA_FULL);
    block_beats.insert(3, '{carrier: 4'd1, tag: 4'(previous_tag), data: random_beat(DATA_FULL), gap: 0});
    block_beats.insert(9, '{carrier: 4'd2, tag: 4'(previous_tag), data: random_beat(DATA_FULL), gap: 0});
    push_block();
    wait_until_quiet();
    check_registers();

    // Skipped tags, and a tag that returns once the block after it has ended, which
    // opens a new block. A beat with the tag of the block that just ended is late.
    note("config: skipped and returning tags");
    queue_block(9, 16'h003F, DATA_FULL);
    queue_block(3, 16'h003F, DATA_FULL);
    queue_beat(0, 9, DATA_FULL);
    queue_block(9, 16'h003F, DATA_FULL);
    queue_beat(4, 9, DATA_FULL);
    queue_block(14, 16'h003F, DATA_FULL);
    wait_until_quiet();
    check_registers();

    // inactive carriers, and beats beyond N/8 while another carrier is still due
    note("config: inactive carriers and beats beyond N/8");
    tag = 5;
    block_beats.delete();
    for (int b = 0; b < 16; b++) push_beat(0, tag);
    push_beat(0, tag);
    push_beat(12, tag);
    for (int c = 1; c < 6; c++) begin
      for (int b = 0; b < (1 << carrier_size_log2(c)) / 8; b++) begin
        push_beat(c, tag);
        if (c == 3 && b == 4) begin
          push_beat(0, tag);
          push_beat(7, tag);
        end
      end
    end
    push_block();
    wait_until_quiet();
    check_registers();

    // a carrier that is disabled but still active in the open block
    note("config: table write to a disabled carrier that is still active");
    tag = 6;
    build_block(tag, 16'h003F, DATA_FULL);
    block_beats = block_beats[0:19];
    push_block();
    wait_until_quiet();
    write_register(REG_ENABLE, 32'h1F);
    axi_write(REG_CARRIER + 13'd20, carrier_word(1, 0, 9, 9), response);
    if (response !== RESP_SLVERR) fail("table write to an active carrier was accepted");
    check_register(REG_CARRIER + 13'd20);
    check_register(REG_ACTIVE);

    // finish that block, with beats of carrier 6 that is not active yet
    block_beats.delete();
    for (int c = 0; c < 6; c++) begin
      for (int b = beat_count[c]; b < (1 << carrier_size_log2(c)) / 8; b++) push_beat(c, tag);
    end
    for (int b = 0; b < 4; b++) begin
      block_beats.insert(2 * b, '{carrier: 4'd6, tag: 4'(tag), data: random_beat(DATA_FULL), gap: 0});
    end
    push_block();
    wait_until_quiet();

    // enable in mid-traffic: carrier 6 is dropped in this block and joins the next
    note("config: enable in mid-traffic");
    tag = 7;
    queue_block(tag, 16'h005F, DATA_FULL);
    wait_beats_left(source_queue.size() - 30);
    write_register(REG_ENABLE, 32'h7F);
    if (!block_open || open_tag != tag) fail("testbench: the enable landed outside its block");
    queue_block(8, 16'h007F, DATA_FULL);
    wait_until_quiet();
    check_registers();

    // enable on an idle block: the block stays without carriers until the next one opens
    note("config: enable on an idle block");
    write_register(REG_ENABLE, 32'h0);
    for (int b = 0; b < 6; b++) queue_beat(0, 10, DATA_FULL);
    wait_until_quiet();
    write_register(REG_ENABLE, 32'h1);
    check_register(REG_ACTIVE);
    for (int b = 0; b < 6; b++) queue_beat(0, 10, DATA_FULL);
    wait_until_quiet();
    queue_block(11, 16'h0001, DATA_FULL);
    wait_blocks_swapped();
    check_registers();

    // mask words rewritten while beats stream, each position fed by one carrier
    note("config: mask writes during traffic");
    write_register(REG_ENABLE, 32'h0);
    for (int c = 0; c < 4; c++) begin
      configure_carrier(8 + c, c % 2, 0, 64 + 128 * (c / 2), 16 * c);
    end
    write_register(REG_ENABLE, 32'h0F00);
    for (int b = 0; b < 3; b++) begin
      queue_block(next_tag(), 16'h0F00, DATA_SMALL);
    end
    for (int i = 0; i < 12; i++) begin
      wait_beats_left(source_queue.size() - 6);
      load_mask_word(i % 2, random_range(0, 63), {random32(), random32()});
    end
    wait_blocks_swapped();
    check_registers();

    // interrupt, write-one-to-clear and counter clears
    note("config: interrupt and counter clears");
    write_register(REG_IRQ_ENABLE, 32'h2);
    check_registers();
    write_register(REG_IRQ_STATUS, 32'h2);
    check_registers();
    write_register(REG_IRQ_ENABLE, 32'h1);
    check_registers();
    write_register(REG_INACTIVE, 32'hFFFF_FFFF);
    write_register(REG_BEYOND, 32'h1234_5678);
    write_register(REG_LATE, 32'h0);
    write_register(REG_EARLY_CLOSE, 32'h1);
    write_register(REG_RD_ERROR, 32'h0);
    write_register(REG_IRQ_STATUS, 32'h3);
    check_registers();
  endtask

  // Resets

  // hold rst_n low for a number of clk edges
  task automatic pulse_clk_reset(input int length);
    longint first;
    rst_n_drive = 1'b0;
    first = clk_low_edges;
    while (clk_low_edges - first < longint'(length)) @(posedge clk);
    rst_n_drive = 1'b1;
  endtask

  // hold aresetn low for a number of aclk edges
  task automatic pulse_aclk_reset(input int length);
    longint first;
    aresetn_drive = 1'b0;
    first = aclk_low_edges;
    while (aclk_low_edges - first < longint'(length)) @(posedge clk);
    aresetn_drive = 1'b1;
  endtask

  task automatic setup_traffic();
    load_mask_range(0, 32, MASK_RANDOM);
    configure_traffic();
  endtask

  task automatic configure_traffic();
    for (int c = 0; c < 4; c++) begin
      configure_carrier(c, c % 2, c % 2, 50 * c + random_range(0, 20), 0);
    end
    write_register(REG_ENABLE, 32'hF);
  endtask

  task automatic start_traffic(input int blocks);
    for (int b = 0; b < blocks; b++) begin
      queue_block(next_tag(), 16'h000F, DATA_FULL);
    end
  endtask

  // After a clk reset the table is clear: keep the beat that the source holds, which
  // goes at the first edge that cb_ready is high, drop the rest and load the table again.
  task automatic recover_after_clk_reset(input bit check);
    wait_clk_ready();
    if (source_presenting) source_queue = source_queue[0:0];
    else source_queue.delete();
    wait_until_quiet();
    if (check) check_registers();
    configure_traffic();
  endtask

  // two blocks after a reset must sum from zero
  task automatic prove_datapath();
    start_traffic(2);
    wait_blocks_swapped();
  endtask

  // Present a write or read of a spare table entry and assert a reset a given number
  // of clk edges after it is first presented. kind: 0 rst_n, 1 aresetn, 2 both.
  int outcomes [5];

  function automatic string reset_name(input int kind);
    case (kind)
      0: return "rst_n";
      1: return "aresetn";
      default: return "both resets";
    endcase
  endfunction

  task automatic reset_during_transfer(input int kind, input bit write, input int offset, input bit check);
    int id;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    longint assert_edge;
    axi_result_t result;
    bit accepted;
    bit partial;
    bit answered;
    bit finished_before;
    bit either;

    original = carrier_word(random_range(0, 1), random_range(0, 3), random_range(0, 255), random_range(0, 255));
    write_register(REG_CARRIER + 13'd60, original);
    value = carrier_word(random_range(0, 1), random_range(0, 3), random_range(0, 255), random_range(0, 255));
    cycles(random_range(0, 1));
    if (write) id = axi_submit_write(REG_CARRIER + 13'd60, value, 4'hF, random_range(0, 1), random_range(0, 1), 0,
                                     EXPECT_ANY);
    else id = axi_submit_read(REG_CARRIER + 13'd60, 0, 0, EXPECT_ANY);
    while (axi_results[id].issue_edge < 0) @(posedge clk);
    cycles(offset);
    assert_edge = edge_index + 1;
    if (kind == 0) pulse_clk_reset(4);
    else if (kind == 1) pulse_aclk_reset(4);
    else begin
      fork
        pulse_clk_reset(4);
        pulse_aclk_reset(4);
      join
    end

    // what had happened to the transfer when the reset asserted
    axi_wait(id);
    result = axi_results[id];
    finished_before = !result.lost && result.done_edge < assert_edge;
    if (write) begin
      accepted = result.address_edge >= 0 && result.address_edge < assert_edge && result.data_edge >= 0 &&
                 result.data_edge < assert_edge;
      partial = !accepted && ((result.address_edge >= 0 && result.address_edge < assert_edge) ||
                              (result.data_edge >= 0 && result.data_edge < assert_edge));
    end else begin
      accepted = result.address_edge >= 0 && result.address_edge < assert_edge;
      partial = 1'b0;
    end
    answered = !result.lost && result.done_edge < assert_edge + 2;

    // the response
    if (finished_before && result.response !== RESP_OKAY) begin
      fail($sformatf("transfer before the reset answered %b", result.response));
    end else if (kind != 0 && !finished_before && !result.lost) begin
      fail("transfer completed across aresetn");
    end else if (kind == 0 && !finished_before && !answered) begin
      if (accepted && result.response !== RESP_SLVERR) begin
        fail($sformatf("transfer accepted before rst_n answered %b, expected SLVERR", result.response));
      end
      if (!accepted && !partial && result.response !== RESP_OKAY) begin
        fail($sformatf("transfer presented during rst_n answered %b, expected OKAY", result.response));
      end
    end
    if (kind != 1) recover_after_clk_reset(check);
    else wait_until_quiet();

    // the entry afterwards
    either = 1'b0;
    if (kind == 1) begin
      expected = original;
      if (write && finished_before) expected = value;
      else if (write && accepted) either = 1'b1;
    end else begin
      expected = 32'h0;
      if (kind == 0 && write && !accepted && !finished_before && result.response == RESP_OKAY) expected = value;
      if (kind == 0 && !write && !accepted && !finished_before && result.data !== 32'h0) begin
        fail($sformatf("read served after rst_n returned %h, expected the cleared entry", result.data));
      end
    end
    axi_read(REG_CARRIER + 13'd60, data, response);
    if (response !== RESP_OKAY) fail("read of the spare entry after the reset was refused");
    if (!(data === expected || (either && data === value))) begin
      fail($sformatf("%s at offset %0d of a transfer: entry holds %h, expected %h (or %h: %b)", reset_name(kind),
                     offset, data, expected, value, either));
    end

    // tally what the reset met
    if (finished_before) outcomes[0]++;
    else if (answered) outcomes[1]++;
    else if (accepted) outcomes[2]++;
    else if (partial) outcomes[3]++;
    else outcomes[4]++;
    carrier_table[15] = data & 32'h00FF_FF31;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    int id;
    int length;
    int samples_before;
    watchdog_edges = 70000;
    engine_default = plain_plan(ORDER_RANDOM);
    engine_default.gap_percent = 5;
    engine_auto = 1'b1;
    samples_auto = 1'b1;
    source_gap_percent = 10;
    setup_traffic();

    // rst_n alone in mid-traffic, with a beat held across it
    note("resets: rst_n alone in mid-traffic");
    start_traffic(3);
    cycles(random_range(900, 1600));
    rst_n_drive = 1'b0;
    cycles(2);

    // requests, samples and a register read while the clk domain is in reset
    for (int i = 0; i < 100; i++) begin
      engine_queue.push_back('{idle: 1'b0, path: random32()[0], word: random_range(0, 511)});
      sample_queue.push_back('{valid: 1'b1, path: i[0], first: (i < 2), data: {random32(), random32()}});
    end
    id = axi_submit_read(REG_STATUS, 0, 0, EXPECT_ANY);
    cycles(random_range(2, 8));
    rst_n_drive = 1'b1;
    wait_clk_ready();
    cycles(10);
    samples_before = samples_passed;
    for (int i = 0; i < 200; i++) begin
      sample_queue.push_back('{valid: 1'b1, path: i[0], first: 1'b0, data: {random32(), random32()}});
    end
    axi_wait(id);
    if (axi_results[id].response !== RESP_OKAY || axi_results[id].data[0] !== 1'b1) begin
      fail("register read held across rst_n was not served after STATUS.READY");
    end
    note($sformatf("resets: STATUS read waiting across rst_n taken %0d edges after rst_n was first sampled high",
                   axi_results[id].address_edge - clk_release_edge));

    // Allow two aclk edges after the limit for the slave to see the register file
    // ready and raise arready.
    if (axi_results[id].address_edge - clk_release_edge > READY_LIMIT + 4) begin
      fail($sformatf("STATUS read waiting across rst_n taken %0d edges after rst_n was first sampled high, limit %0d and two aclk edges",
                     axi_results[id].address_edge - clk_release_edge, READY_LIMIT));
    end
    recover_after_clk_reset(1'b1);
    if (samples_passed != samples_before) fail("samples passed without a first beat after rst_n");
    prove_datapath();

    // aresetn alone in mid-traffic: the datapath carries on
    note("resets: aresetn alone in mid-traffic");
    start_traffic(3);
    cycles(random_range(600, 1200));
    void'(axi_submit_read(REG_SWAPS, 0, 0, EXPECT_ANY));
    cycles(random_range(0, 3));
    aresetn_drive = 1'b0;
    cycles(1);
    id = axi_submit_read(REG_ID, 0, 0, EXPECT_ANY);
    pulse_aclk_reset(random_range(4, 6));
    axi_wait(id);
    if (axi_results[id].response !== RESP_OKAY || axi_results[id].data !== ID_VALUE) begin
      fail("first read after aresetn was not served normally");
    end
    wait_blocks_swapped();
    check_registers();

    // minimum lengths from random states, each reset alone and both together
    for (int round = 0; round < 3; round++) begin
      note({"resets: minimum length, ", reset_name(round)});
      start_traffic(2);
      cycles(random_range(100, 1500));
      for (int i = 0; i < 3; i++) void'(axi_submit_read(REG_STATUS, random_range(0, 2), 0, EXPECT_ANY));
      if (round == 0) begin
        pulse_clk_reset(4);
      end else if (round == 1) begin
        pulse_aclk_reset(4);
      end else begin
        fork
          pulse_clk_reset(4);
          begin
            cycles(random_range(0, 5));
            pulse_aclk_reset(4);
          end
        join
      end
      if (round != 1) begin
        recover_after_clk_reset(1'b1);
      end else begin
        axi_read(REG_ID, data, response);
        if (response !== RESP_OKAY || data !== ID_VALUE) fail("first read after aresetn failed");
      end
      prove_datapath();
    end

    // a reset in every cycle of a write and of a read, which must fit in the offsets
    id = axi_submit_write(REG_CARRIER + 13'd60, 32'h0);
    axi_wait(id);
    length = int'(axi_results[id].done_edge - axi_results[id].issue_edge);
    id = axi_submit_read(REG_CARRIER + 13'd60);
    axi_wait(id);
    note($sformatf("resets: a write takes %0d clk cycles, a read %0d", length,
                   axi_results[id].done_edge - axi_results[id].issue_edge));
    if (length >= RESET_OFFSETS || axi_results[id].done_edge - axi_results[id].issue_edge >= RESET_OFFSETS) begin
      fail("testbench: the reset offsets do not cover a whole transfer");
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        foreach (outcomes[i]) outcomes[i] = 0;
        for (int offset = 0; offset <= RESET_OFFSETS; offset++) begin
          reset_during_transfer(kind, write[0], offset, offset == 0);
        end
        note($sformatf("resets: %s in each cycle of a %0s: %0d after the response, %0d answered, %0d accepted, %0d partly accepted, %0d waiting",
                       reset_name(kind), (write != 0) ? "write" : "read ", outcomes[0], outcomes[1], outcomes[2],
                       outcomes[3], outcomes[4]));
      end
    end
    // in test mode the resets reach the registers straight from the pins
    note("resets: rst_n with test_mode high");
    test_mode = 1'b1;
    pulse_clk_reset(4);
    recover_after_clk_reset(1'b1);
    prove_datapath();
    test_mode = 1'b0;
    check_registers();
  endtask

  // AXI4-Lite

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [12:0] holes [6];
    logic [12:0] unaligned [5];
    int write_id;
    int read_id;
    int tally [4];
    watchdog_edges = 20000;
    tally = '{0, 0, 0, 0};
    holes = '{13'h01C, 13'h038, 13'h0FC, 13'h140, 13'h800, 13'hFFC};
    unaligned = '{13'h00E, 13'h019, 13'h103, 13'h1002, 13'h1805};

    // reset values
    note("axi: reset values");
    check_registers();
    for (int c = 0; c < 16; c++) check_register(REG_CARRIER + 13'(4 * c));
    axi_read(REG_CONTROL, data, response);
    if (response !== RESP_OKAY || data !== 32'h0) fail("CONTROL does not read as zero");

    // read-write registers, with reserved bits that read as zero
    note("axi: read-write registers");
    write_register(REG_ENABLE, 32'hFFFF_A5C3);
    check_register(REG_ENABLE);
    write_register(REG_ENABLE, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_IRQ_ENABLE);
    write_register(REG_IRQ_ENABLE, 32'h3);

    // read-only registers take a write and keep their value
    note("axi: writes to read-only registers");
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ACTIVE, 32'hFFFF_FFFF);
    write_register(REG_SWAPS, 32'h1234);
    check_registers();
    for (int c = 0; c < 16; c++) begin
      write_register(REG_CARRIER + 13'(4 * c), random32());
    end
    for (int c = 0; c < 16; c++) check_register(REG_CARRIER + 13'(4 * c));

    // strobes, holes in the map and the mask space
    note("axi: strobes, holes and the mask space");
    write_id = axi_submit_write(REG_IRQ_ENABLE, 32'h0, 4'b0111);
    axi_wait(write_id);
    write_id = axi_submit_write(REG_CARRIER + 13'd8, 32'h0, 4'b1110);
    axi_wait(write_id);
    write_id = axi_submit_write(mask_address(0, 3, 1'b1), 32'h1234_5678, 4'b0000);
    axi_wait(write_id);
    check_register(REG_IRQ_ENABLE);
    check_register(REG_CARRIER + 13'd8);
    foreach (holes[i]) begin
      axi_write(holes[i], random32(), response);
      axi_read(holes[i], data, response);
    end
    axi_read(mask_address(0, 5, 1'b0), data, response);
    axi_read(mask_address(1, 200, 1'b1), data, response);

    // addresses that are not a multiple of four
    note("axi: unaligned addresses");
    foreach (unaligned[i]) begin
      axi_write(unaligned[i], 32'hFFFF_FFFF, response);
      axi_read(unaligned[i], data, response);
    end
    check_registers();
    for (int c = 0; c < 16; c++) check_register(REG_CARRIER + 13'(4 * c));

    // channel order and back-pressure
    note("axi: channel order and back-pressure");
    for (int i = 0; i < 24; i++) begin
      write_id = axi_submit_write(REG_CARRIER + 13'(4 * random_range(0, 15)), random32(), 4'hF, random_range(0, 4),
                                  random_range(0, 4), random_range(0, 3));
      read_id = axi_submit_read(REG_CARRIER + 13'(4 * random_range(0, 15)), random_range(0, 3), random_range(0, 3));
      axi_wait(write_id);
      axi_wait(read_id);
    end
    for (int c = 0; c < 16; c++) check_register(REG_CARRIER + 13'(4 * c));

    // A write and a read to one register, with the write's data up to three aclk
    // cycles behind its address and the read up to two behind the address. The order
    // is free only when both addresses arrive at one edge.
    note("axi: write address waiting ahead of a read");
    for (int i = 0; i < 24; i++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      bit write_first;
      bit must_write_first;
      int data_delay;
      int read_delay;
      data_delay = i % 4;
      read_delay = (i / 4) % 3;
      old_value = carrier_table[3];
      value = random32() & 32'h00FF_FF31;
      cycles(i / 12);
      write_id = axi_submit_write(REG_CARRIER + 13'd12, value, 4'hF, 0, data_delay, 0);
      read_id = axi_submit_read(REG_CARRIER + 13'd12, read_delay, 0);
      axi_wait(write_id);
      axi_wait(read_id);
      write_first = axi_results[write_id].address_edge < axi_results[read_id].address_edge;
      must_write_first = axi_results[read_id].issue_edge > axi_results[write_id].issue_edge &&
                         axi_results[write_id].address_edge > axi_results[write_id].issue_edge;
      if (must_write_first && !write_first) begin
        fail($sformatf("read presented at edge %0d went ahead of a write address waiting since edge %0d",
                       axi_results[read_id].issue_edge, axi_results[write_id].issue_edge));
      end
      if (axi_results[read_id].data !== (write_first ? value : old_value)) begin
        fail($sformatf("read %s the write returned %h, expected %h", write_first ? "after" : "before",
                       axi_results[read_id].data, write_first ? value : old_value));
      end
      if (write_first && axi_results[read_id].done_edge <= axi_results[write_id].done_edge) begin
        fail("read answered before the write that went ahead of it");
      end
      tally[{write_first, must_write_first}]++;
    end
    note($sformatf("axi: %0d reads went first, %0d writes went first by choice, %0d because the address waited",
                   tally[0], tally[2], tally[3]));
    if (tally[3] == 0) fail("testbench: no write address waited ahead of a read");

    // interrupt output
    note("axi: interrupt");
    write_register(REG_IRQ_ENABLE, 32'h3);
    check_registers();
  endtask

  // Returned samples

  task automatic run_samples();
    watchdog_edges = 20000;

    // beats before the first ifft_smp_first are dropped
    note("samples: beats before the first block start");
    for (int i = 0; i < 40; i++) begin
      sample_queue.push_back('{valid: 1'b1, path: i[0], first: 1'b0, data: {random32(), random32()}});
    end
    wait_until_quiet();

    // two blocks of both paths, interleaved, with and without gaps
    note("samples: full blocks of both paths");
    queue_returned_block(0);
    queue_returned_block(25);
    wait_until_quiet();

    // a new first in mid-block restarts the count, and beats after 511 are dropped
    note("samples: restarts and overruns");
    for (int i = 0; i < 300; i++) begin
      sample_queue.push_back('{valid: 1'b1, path: 1'b0, first: (i == 0), data: {random32(), random32()}});
    end
    for (int i = 0; i < 600; i++) begin
      sample_queue.push_back('{valid: 1'b1, path: 1'b1, first: (i == 0), data: {random32(), random32()}});
    end
    for (int i = 0; i < 900; i++) begin
      sample_queue.push_back('{valid: random32()[1] | random32()[2], path: random32()[0],
                               first: (i == 0 || i == 5 || i == 400), data: {random32(), random32()}});
    end
    wait_until_quiet();

    // a reset in mid-block drops the rest until the next first
    note("samples: rst_n in mid-block");
    queue_returned_block(0);
    cycles(400);
    pulse_clk_reset(4);
    wait_clk_ready();
    for (int i = 0; i < 30; i++) begin
      sample_queue.push_back('{valid: 1'b1, path: i[0], first: 1'b0, data: {random32(), random32()}});
    end
    queue_returned_block(10);
    wait_until_quiet();
    if (samples_passed < 5 * 384) fail($sformatf("only %0d samples passed", samples_passed));
  endtask

  // Main

  // Set every variable of the bench, so that a run does not depend on the
  // simulator's start values.
  function automatic void initialize_bench();
    enable_write_pending = 1'b0;
    close_write_pending = 1'b0;
    close_racing = 1'b0;
    mask_staging = '0;
    mask_unloaded_uses = 0;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) begin
        mask_history_count[m][w] = 0;
      end
    end
    block_sequence = 0;
    last_open_edge = -100;
    open_tag = 0;
    last_tag = 0;
    older_tag = 0;
    unchecked_positions = 0;
    either_positions = 0;
    reference_paths = 2'b00;
    reference_mismatches = 0;
    samples_passed = 0;
    source_presenting = 1'b0;
    source_gap_count = 0;
    source_transfers = 0;
    engine_default = plain_plan(ORDER_INTERLEAVED);
    engine_auto = 1'b0;
    engine_hold = 1'b0;
    samples_auto = 1'b0;
    write_busy = 1'b0;
    write_issued = 1'b0;
    read_busy = 1'b0;
    read_issued = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    b_wait = 0;
    r_wait = 0;
    write_expected_known = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    address_waited = 1'b0;
    b_valid_before = 1'b0;
    r_valid_before = 1'b0;
    held_response = 2'b00;
    held_data = 32'h0;
    clk_release_edge = 0;
    ready_rise_edge = 0;
    clk_low_edges = 0;
    aclk_low_edges = 0;
    aclk_high_edges = 0;
    tag_counter = 0;
    source_gap_percent = 0;
    next_edge_aclk = 1'b0;
    select_value = 1'b0;
    model_clk_reset();
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    initialize_bench();
    $display("danube_duc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "workload": run_workload();
      "tones":    run_tones();
      "vectors":  run_vectors();
      "layouts":  run_layouts();
      "readout":  run_readout();
      "blocks":   run_blocks();
      "config":   run_config();
      "resets":   run_resets();
      "axi":      run_axi();
      "samples":  run_samples();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_until_quiet();
    finish_run();
  end

endmodule
