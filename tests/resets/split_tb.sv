// Reset split at the AXI4-Lite slave

module split_tb;

  timeunit 1ps;
  timeprecision 100fs;

  // Clocks and sampling points, in ps. The reset reaches EARLY SKEW before edge A and LATE SKEW after
  // it, so the port is sampled SAMPLE_BEFORE ahead of each edge to see what the edge sees.
  localparam int  CLK_PERIOD = 1000;
  localparam int  ACLK_PERIOD = 2000;
  localparam int  FIRST_EDGE = 500;
  localparam real SAMPLE_BEFORE = 0.5;
  localparam int  SAMPLE_AFTER = 5;
  localparam int  DRIVE_AFTER = 700;
  localparam int  SKEW = 1;
  localparam int  COPY_AFTER = 2;

  // reset lengths and limits
  localparam int RST_N_LOW = 4 * CLK_PERIOD;
  localparam int ARESETN_LOW = 4 * ACLK_PERIOD;
  localparam int SETUP_LOW_EDGES = 8;
  localparam int LEAD_EDGES = 8;
  localparam int TAIL_EDGES = 8;
  localparam int ANSWER_LIMIT = 250;
  localparam int READY_POLLS = 40;
  localparam int LOG_SIZE = 256;

  // registers used
  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_STATUS = 13'h008;
  localparam logic [12:0] ADDRESS_ENABLE = 13'h00C;
  localparam logic [12:0] ADDRESS_CARRIER = 13'h10C;
  localparam logic [31:0] ID_VALUE = 32'h4455_4302;
  localparam logic [31:0] TEST_VALUE = 32'h0000_1234;
  localparam logic [31:0] CHECK_VALUE = 32'h0000_C3A5;
  localparam logic [31:0] ENABLE_VALUE = 32'h0000_0001;
  localparam logic [31:0] CARRIER_VALUE = 32'h00A5_1230;
  localparam logic [1:0]  OKAY = 2'b00;

  // reset kinds, aresetn being 2 and aresetn with the master 3
  localparam int RESET_NONE = 0;
  localparam int RESET_RST_N = 1;
  localparam int RESET_MASTER = 3;
  localparam int RESET_RST_N_MID = 4;

  // transfers under test
  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_READ = 1;
  localparam int TRANSFER_CARRIER = 2;

  // failure kinds
  localparam int KIND_HANG = 0;
  localparam int KIND_EXTRA = 1;
  localparam int KIND_UNANSWERED = 2;
  localparam int KIND_SERVICE = 3;
  localparam int KIND_TWICE = 4;
  localparam int KIND_STALE = 5;
  localparam int KIND_BETWEEN = 6;
  localparam int KIND_FOREIGN = 7;
  localparam int KIND_CONTENTS = 8;
  localparam int KIND_IN_RESET = 9;
  localparam int KIND_BENCH = 10;
  localparam int KINDS = 11;

  // clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic late_running = 1'b1;
  logic late_clk;
  logic late_aclk;

  // Generate both clocks in one process, so that every aclk edge is a clk edge of the same time step.
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Stop LATE once its registers are copied, because only EARLY is observed from then on.
  assign late_clk = clk & late_running;
  assign late_aclk = aclk & late_running;

  // resets
  logic rst_n_early = 1'b0;
  logic rst_n_late = 1'b0;
  logic aresetn_early = 1'b0;
  logic aresetn_late = 1'b0;

  // AXI4-Lite, driven into both instances and observed at EARLY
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

  // master outputs as LATE sees them
  typedef struct packed {
    logic        awvalid;
    logic [12:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [12:0] araddr;
    logic        rready;
  } master_outputs_t;

  master_outputs_t master_live;
  master_outputs_t master_held;
  master_outputs_t master_late;
  logic            late_hold = 1'b0;

  // Hold LATE's copy of the master outputs while the master is reset with EARLY's aresetn, because
  // LATE must see the outputs of before the reset at edge A.
  assign master_live = {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid,
                        axi_araddr, axi_rready};
  assign master_late = late_hold ? master_held : master_live;

  danube_duc u_early (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n_early),
    .aresetn            (aresetn_early),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (),
    .cb_valid           (1'b0),
    .cb_ready           (),
    .cb_data            (256'd0),
    .cb_carrier         (4'd0),
    .cb_block           (4'd0),
    .ifft_rd_req        (1'b0),
    .ifft_rd_path       (1'b0),
    .ifft_rd_addr       (9'd0),
    .ifft_rd_data       (),
    .ifft_rd_data_valid (),
    .ifft_block_ready   (),
    .ifft_smp_valid     (1'b0),
    .ifft_smp_path      (1'b0),
    .ifft_smp_first     (1'b0),
    .ifft_smp_data      (64'd0),
    .smp_valid          (),
    .smp_path           (),
    .smp_first          (),
    .smp_data           (),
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

  danube_duc u_late (
    .clk                (late_clk),
    .aclk               (late_aclk),
    .rst_n              (rst_n_late),
    .aresetn            (aresetn_late),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (),
    .cb_valid           (1'b0),
    .cb_ready           (),
    .cb_data            (256'd0),
    .cb_carrier         (4'd0),
    .cb_block           (4'd0),
    .ifft_rd_req        (1'b0),
    .ifft_rd_path       (1'b0),
    .ifft_rd_addr       (9'd0),
    .ifft_rd_data       (),
    .ifft_rd_data_valid (),
    .ifft_block_ready   (),
    .ifft_smp_valid     (1'b0),
    .ifft_smp_path      (1'b0),
    .ifft_smp_first     (1'b0),
    .ifft_smp_data      (64'd0),
    .smp_valid          (),
    .smp_path           (),
    .smp_first          (),
    .smp_data           (),
    .axi_awvalid        (master_late.awvalid),
    .axi_awready        (),
    .axi_awaddr         (master_late.awaddr),
    .axi_wvalid         (master_late.wvalid),
    .axi_wready         (),
    .axi_wdata          (master_late.wdata),
    .axi_wstrb          (master_late.wstrb),
    .axi_bvalid         (),
    .axi_bready         (master_late.bready),
    .axi_bresp          (),
    .axi_arvalid        (master_late.arvalid),
    .axi_arready        (),
    .axi_araddr         (master_late.araddr),
    .axi_rvalid         (),
    .axi_rready         (master_late.rready),
    .axi_rdata          (),
    .axi_rresp          (),
    .irq                ()
  );

  // slave registers, generated from duc_axi_slave.sv
  `include "split_registers.svh"

  // case under way
  int          case_id;
  int          reset_kind;
  int          transfer_kind;
  int          split_edge;
  logic [63:0] late_mask;
  int          keep_index;
  logic [63:0] keep_bits;
  int          zero_edge;
  int          edge_a;
  bit          aborted;

  // case verdict
  bit [KINDS-1:0] kinds_seen;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_HANG: return "hang";
      KIND_EXTRA: return "extra-response";
      KIND_UNANSWERED: return "unanswered";
      KIND_SERVICE: return "no-service";
      KIND_TWICE: return "performed-twice";
      KIND_STALE: return "stale-okay";
      KIND_BETWEEN: return "output-between-edges";
      KIND_FOREIGN: return "not-offered";
      KIND_CONTENTS: return "contents";
      KIND_IN_RESET: return "accept-in-reset";
      default: return "bench";
    endcase
  endfunction

  // report the first failure of each kind in a case
  function automatic void fail(input int kind, input string detail);
    if (!kinds_seen[kind]) begin
      $display("failure %0d %s %s", case_id, kind_name(kind), detail);
    end
    kinds_seen[kind] = 1'b1;
  endfunction

  function automatic string direction(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string join_words(input string text, input string separator, input string word);
    if (text == "") begin
      return word;
    end
    return {text, separator, word};
  endfunction

  function automatic void note(input string kind, input string detail);
    $display("note %0d %s %s", case_id, kind, detail);
  endfunction

  function automatic real edge_time(input int edge_number);
    return FIRST_EDGE + real'(ACLK_PERIOD) * edge_number;
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic string edge_text(input int edge_number);
    return $sformatf("edge %0d", edge_number - zero_edge);
  endfunction

  function automatic bit clk_reset_case();
    return reset_kind == RESET_RST_N || reset_kind == RESET_RST_N_MID;
  endfunction

  // Place the mid-phase assertion at the clk edge after edge A, which no aclk register samples.
  function automatic real assert_edge_time();
    if (reset_kind == RESET_RST_N_MID) begin
      return edge_time(edge_a) + CLK_PERIOD;
    end
    return edge_time(edge_a);
  endfunction

  function automatic string assertion_text();
    if (reset_kind == RESET_RST_N_MID) begin
      return $sformatf("the clk edge after %s", edge_text(edge_a));
    end
    return edge_text(edge_a);
  endfunction

  // master command
  bit          command_valid;
  bit          command_started;
  bit          command_done;
  bit          command_lost;
  bit          command_write;
  logic [12:0] command_address;
  logic [31:0] command_data;
  logic [1:0]  command_response;
  logic [31:0] command_read_data;
  int          command_offer_edge;
  int          command_response_edge;
  string       command_name;

  // port monitor
  int          edge_now = -1;
  bit          aw_taken;
  bit          w_taken;
  bit          write_outstanding;
  bit          read_outstanding;
  logic [12:0] write_address;
  logic [12:0] read_address;
  int          write_request;
  int          read_request;
  int          write_handshake_edge;
  int          read_handshake_edge;
  logic [41:0] outputs_after;
  bit          outputs_after_valid;
  bit          aresetn_after;

  // samples just before an aclk edge
  bit          aresetn_seen;
  bit          rst_n_seen;
  logic        registers_reset_seen;
  logic        toggle_before;
  logic        early_slave_reset_n;
  logic        late_slave_reset_n;
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  bit          b_seen;
  bit          r_seen;

  // transfers that the master offered
  int          offer_count;
  logic        offer_write [LOG_SIZE];
  logic [12:0] offer_address [LOG_SIZE];
  logic [31:0] offer_data [LOG_SIZE];
  logic [3:0]  offer_strobe [LOG_SIZE];
  bit          offer_performed [LOG_SIZE];

  // requests of the slave and accesses of the register file
  int          request_count;
  bit          request_pending;
  int          request_pending_id;
  int          access_request;
  int          completing_request;
  bit          request_write_log [LOG_SIZE];
  logic [12:0] request_address_log [LOG_SIZE];
  bit          performed [LOG_SIZE];
  bit          performed_error [LOG_SIZE];
  logic [31:0] performed_data [LOG_SIZE];

  function automatic logic [41:0] port_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq};
  endfunction

  function automatic string changed_outputs(input logic [41:0] first, input logic [41:0] second);
    string names [9];
    int    widths [9];
    int    bit_index;
    string text;

    names = '{"awready", "wready", "bvalid", "bresp", "arready", "rvalid", "rdata", "rresp", "irq"};
    widths = '{1, 1, 1, 2, 1, 1, 32, 2, 1};
    bit_index = 42;
    text = "";
    for (int field = 0; field < 9; field++) begin
      bit_index -= widths[field];
      if (((first ^ second) >> bit_index) & ((42'd1 << widths[field]) - 1)) begin
        text = join_words(text, " ", names[field]);
      end
    end
    if (text == "") begin
      text = "AXI outputs";
    end
    return text;
  endfunction

  // clear the bench state for a new case
  function automatic void clear_case();
    kinds_seen = '0;
    aborted = 1'b0;
    edge_a = -1000000;
    zero_edge = 0;
    command_valid = 1'b0;
    command_started = 1'b0;
    command_done = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    outputs_after_valid = 1'b0;
    offer_count = 0;
    request_count = 0;
    request_pending = 1'b0;
    access_request = -1;
    completing_request = -1;
    for (int i = 0; i < LOG_SIZE; i++) begin
      performed[i] = 1'b0;
    end
  endfunction

  // judge an OKAY against what the register file did
  function automatic void judge_okay(input bit write, input logic [12:0] address, input int request,
                                     input logic [31:0] data, input int edge_number);
    string what;
    int    slot;

    what = $sformatf("%s of %h answered OKAY at %s", direction(write), address, edge_text(edge_number));
    slot = request % LOG_SIZE;
    if (request < 0) begin
      fail(KIND_STALE, {what, ", but the slave passed no request for it"});
    end else if (!performed[slot]) begin
      fail(KIND_STALE, {what, ", but the register file never performed it"});
    end else if (request_write_log[slot] != write || request_address_log[slot] != address) begin
      fail(KIND_STALE, {what, ", but the register file performed another access"});
    end else if (performed_error[slot]) begin
      fail(KIND_STALE, {what, ", but the register file answered SLVERR"});
    end else if (!write && data !== performed_data[slot]) begin
      fail(KIND_STALE, $sformatf("%s with %h, but the register file answered %h", what, data, performed_data[slot]));
    end
  endfunction

  // describe an access
  function automatic string access_text(input logic write, input logic [12:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
    if (write === 1'b0) begin
      return $sformatf("read of %h", address);
    end
    return $sformatf("write of %h with strobe %h to %h", data, strobe, address);
  endfunction

  // Match an access that the register file starts to the newest offer with the same fields that it
  // has not yet performed. A read carries no data, so only its address must match.
  function automatic void match_offer(input int aclk_edge);
    logic        write;
    logic [12:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          repeated;
    int          slot;

    write = u_early.u_registers.request_write;
    address = u_early.u_registers.request_address;
    data = u_early.u_registers.request_data;
    strobe = u_early.u_registers.request_strobe;
    repeated = 1'b0;
    for (int offer = offer_count - 1; offer >= 0 && offer >= offer_count - LOG_SIZE; offer--) begin
      slot = offer % LOG_SIZE;
      if (offer_write[slot] === write && offer_address[slot] === address &&
          (write === 1'b0 || (offer_data[slot] === data && offer_strobe[slot] === strobe))) begin
        if (!offer_performed[slot]) begin
          offer_performed[slot] = 1'b1;
          return;
        end
        repeated = 1'b1;
      end
    end
    if (repeated) begin
      fail(KIND_TWICE, $sformatf("register file started the %s again after %s", access_text(write, address, data,
                                 strobe), edge_text(aclk_edge)));
    end else begin
      fail(KIND_FOREIGN, $sformatf("register file started a %s after %s that the master never offered",
                                   access_text(write, address, data, strobe), edge_text(aclk_edge)));
    end
  endfunction

  function automatic string handshake_text();
    string text;

    text = "";
    if (aw_fire) begin
      text = join_words(text, " ", "AW");
    end
    if (w_fire) begin
      text = join_words(text, " ", "W");
    end
    if (ar_fire) begin
      text = join_words(text, " ", "AR");
    end
    return text;
  endfunction

  // watch the port just before an aclk edge
  task automatic bus_before(input int edge_number);
    logic [41:0] outputs_before;

    aresetn_seen = aresetn_early;
    rst_n_seen = rst_n_early;
    registers_reset_seen = u_early.u_registers.reset_n;
    toggle_before = u_early.request_toggle;
    early_slave_reset_n = u_early.u_axi_slave.reset_n;
    late_slave_reset_n = u_late.u_axi_slave.reset_n;
    outputs_before = port_outputs();
    aw_fire = axi_awvalid & axi_awready;
    w_fire = axi_wvalid & axi_wready;
    b_fire = axi_bvalid & axi_bready;
    ar_fire = axi_arvalid & axi_arready;
    r_fire = axi_rvalid & axi_rready;
    b_seen = axi_bvalid;
    r_seen = axi_rvalid;

    // check for a handshake while the register file is in reset
    if ((aw_fire || w_fire || ar_fire) && registers_reset_seen !== 1'b1) begin
      fail(KIND_IN_RESET, $sformatf("%s handshake at %s while the register file was in reset, rst_n low since just before %s",
                                    handshake_text(), edge_text(edge_number), assertion_text()));
    end

    // check that outputs held since the last edge
    if (outputs_after_valid && aresetn_after && aresetn_seen && outputs_before !== outputs_after) begin
      fail(KIND_BETWEEN, $sformatf("%s changed between %s and the next edge", changed_outputs(outputs_after,
                                   outputs_before), edge_text(edge_number - 1)));
    end

    // drop every transfer in reset
    if (!aresetn_seen) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      return;
    end

    // take responses
    if (b_fire) begin
      if (!write_outstanding) begin
        fail(KIND_EXTRA, $sformatf("write response %b at %s without a write transfer", axi_bresp,
                                   edge_text(edge_number)));
      end else begin
        write_outstanding = 1'b0;
        if (axi_bresp == OKAY) begin
          judge_okay(1'b1, write_address, write_request, 32'd0, edge_number);
        end
        if (command_started && !command_done && command_write) begin
          command_response = axi_bresp;
          command_read_data = '0;
          command_response_edge = edge_number;
          command_done = 1'b1;
        end
      end
    end
    if (r_fire) begin
      if (!read_outstanding) begin
        fail(KIND_EXTRA, $sformatf("read response %b at %s without a read transfer", axi_rresp,
                                   edge_text(edge_number)));
      end else begin
        read_outstanding = 1'b0;
        if (axi_rresp == OKAY) begin
          judge_okay(1'b0, read_address, read_request, axi_rdata, edge_number);
        end
        if (command_started && !command_done && !command_write) begin
          command_response = axi_rresp;
          command_read_data = axi_rdata;
          command_response_edge = edge_number;
          command_done = 1'b1;
        end
      end
    end

    // take address and data handshakes
    aw_taken = aw_taken | aw_fire;
    w_taken = w_taken | w_fire;
    if (aw_fire) begin
      write_address = axi_awaddr;
    end
    if (aw_taken && w_taken) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_outstanding = 1'b1;
      write_request = -1;
      write_handshake_edge = edge_number;
    end
    if (ar_fire) begin
      read_outstanding = 1'b1;
      read_address = axi_araddr;
      read_request = -1;
      read_handshake_edge = edge_number;
    end
    if ((aw_fire || w_fire || ar_fire) && !rst_n_seen && edge_number > edge_a) begin
      note("accept-in-rst_n", $sformatf("port accepted a transfer at %s with rst_n low since just before %s",
                                        edge_text(edge_number), assertion_text()));
    end
  endtask

  // watch the slave just after an aclk edge
  task automatic bus_after(input int edge_number);
    logic toggle_reset_n;
    int   slot;

    edge_now = edge_number;

    // Count a request when the toggle changed outside reset. At edge A a toggle that holds the
    // value of LATE counts as LATE's, whether it was copied or reset to the same value.
    toggle_reset_n = early_slave_reset_n;
    if (edge_number == edge_a && u_early.request_toggle === u_late.request_toggle) begin
      toggle_reset_n = late_slave_reset_n;
    end
    if (u_early.request_toggle !== toggle_before && toggle_reset_n) begin
      slot = request_count % LOG_SIZE;
      request_write_log[slot] = u_early.request_write;
      request_address_log[slot] = u_early.request_address;
      performed[slot] = 1'b0;
      request_pending = 1'b1;
      request_pending_id = request_count;
      if (write_outstanding && write_handshake_edge == edge_number) begin
        write_request = request_count;
      end else if (read_outstanding && read_handshake_edge == edge_number) begin
        read_request = request_count;
      end else begin
        note("request-without-handshake", $sformatf("slave passed a %s of %h at %s that the port did not show",
                                                    direction(u_early.request_write), u_early.request_address,
                                                    edge_text(edge_number)));
      end
      request_count++;
    end

    outputs_after = port_outputs();
    outputs_after_valid = 1'b1;
    aresetn_after = aresetn_early;

    // end a transfer that is not answered in time
    if (command_started && !command_done && edge_number - command_offer_edge > ANSWER_LIMIT) begin
      fail(KIND_HANG, $sformatf("%s offered at %s not answered within %0d edges, slave in %s", command_name,
                                edge_text(command_offer_edge), ANSWER_LIMIT, u_early.u_axi_slave.state.name()));
      command_lost = 1'b1;
      command_done = 1'b1;
    end
  endtask

  // drive the master between edges
  task automatic drive(input int edge_number);
    // hold the master in reset with the slave
    if (!aresetn_early) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (command_valid && !command_done) begin
        command_lost = 1'b1;
        command_done = 1'b1;
      end
      return;
    end

    // take down what was accepted
    if (aw_fire) begin
      axi_awvalid = 1'b0;
    end
    if (w_fire) begin
      axi_wvalid = 1'b0;
    end
    if (ar_fire) begin
      axi_arvalid = 1'b0;
    end

    // accept any response one edge after it shows
    axi_bready = b_seen & !b_fire;
    axi_rready = r_seen & !r_fire;

    // offer a new command
    if (command_valid && !command_started && !command_done) begin
      command_started = 1'b1;
      command_offer_edge = edge_number + 1;
      offer_write[offer_count % LOG_SIZE] = command_write;
      offer_address[offer_count % LOG_SIZE] = command_address;
      offer_data[offer_count % LOG_SIZE] = command_write ? command_data : '0;
      offer_strobe[offer_count % LOG_SIZE] = command_write ? 4'hF : 4'h0;
      offer_performed[offer_count % LOG_SIZE] = 1'b0;
      offer_count++;
      if (command_write) begin
        axi_awvalid = 1'b1;
        axi_awaddr = command_address;
        axi_wvalid = 1'b1;
        axi_wdata = command_data;
        axi_wstrb = 4'hF;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = command_address;
      end
    end
  endtask

  // Step through the clk edges. Every other one is an aclk edge.
  initial begin : monitor
    int clk_edge;
    int aclk_edge;
    bit registers_reset_n;
    bit registers_slave_ready;
    bit access_starting;
    bit access_judged;

    clk_edge = 0;
    forever begin
      aclk_edge = clk_edge / 2;
      wait_until(FIRST_EDGE + real'(CLK_PERIOD) * clk_edge - SAMPLE_BEFORE);
      if (clk_edge % 2 == 0) begin
        bus_before(aclk_edge);
      end

      // follow the register file's accesses
      registers_reset_n = u_early.u_registers.reset_n;
      registers_slave_ready = u_early.u_registers.slave_ready;
      access_starting = u_early.u_registers.access_start;
      access_judged = u_early.u_registers.access_valid;
      completing_request = (access_judged && registers_reset_n) ? access_request : -1;
      access_request = -1;
      if (!registers_reset_n || !registers_slave_ready) begin
        request_pending = 1'b0;
      end else if (access_starting) begin
        match_offer(aclk_edge);
        if (request_pending) begin
          access_request = request_pending_id;
          request_pending = 1'b0;
        end else begin
          fail(KIND_TWICE, $sformatf("register file started a %s of %h at clk edge %0d after %s with no new request",
                                     direction(u_early.u_registers.request_write),
                                     u_early.u_registers.request_address, clk_edge % 2, edge_text(aclk_edge)));
        end
      end

      wait_until(FIRST_EDGE + real'(CLK_PERIOD) * clk_edge + SAMPLE_AFTER);
      if (completing_request >= 0) begin
        performed[completing_request % LOG_SIZE] = 1'b1;
        performed_error[completing_request % LOG_SIZE] = u_early.u_registers.response_error;
        performed_data[completing_request % LOG_SIZE] = u_early.u_registers.response_data;
      end
      if (clk_edge % 2 == 0) begin
        bus_after(aclk_edge);
        wait_until(edge_time(aclk_edge) + DRIVE_AFTER);
        drive(aclk_edge);
      end
      clk_edge++;
    end
  end

  // run one transfer through the master
  task automatic transfer(input string name, input bit write, input logic [12:0] address, input logic [31:0] data,
                          output bit answered, output logic [1:0] response, output logic [31:0] read_data);
    command_name = name;
    command_write = write;
    command_address = address;
    command_data = data;
    command_started = 1'b0;
    command_done = 1'b0;
    command_lost = 1'b0;
    command_valid = 1'b1;
    while (!command_done) begin
      @(posedge aclk);
    end
    command_valid = 1'b0;
    answered = !command_lost;
    response = command_response;
    read_data = command_read_data;
  endtask

  // read STATUS until READY
  task automatic wait_ready(input string phase, output bit ready);
    bit          answered;
    logic [1:0]  response;
    logic [31:0] value;

    ready = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !ready; poll++) begin
      transfer({phase, " STATUS read"}, 1'b0, ADDRESS_STATUS, '0, answered, response, value);
      if (!answered) begin
        return;
      end
      ready = response == OKAY && value[0];
    end
  endtask

  // reset both instances together
  task automatic start_case(output bit ready);
    wait_until(edge_time(edge_now + 1) + 1600);
    late_running = 1'b1;
    late_hold = 1'b0;
    rst_n_early = 1'b0;
    rst_n_late = 1'b0;
    aresetn_early = 1'b0;
    aresetn_late = 1'b0;
    clear_case();
    wait_until(edge_time(edge_now + SETUP_LOW_EDGES) + 1250);
    rst_n_early = 1'b1;
    rst_n_late = 1'b1;
    aresetn_early = 1'b1;
    aresetn_late = 1'b1;
    wait_ready("setup", ready);
  endtask

  // Reset the master with EARLY's aresetn. Its valids drop and its channels clear at the assertion,
  // while LATE keeps the outputs of before it until its own aresetn falls.
  task automatic reset_master();
    master_held = master_live;
    late_hold = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
  endtask

  // assert the reset across edge A and copy the late registers
  task automatic split_reset();
    logic [63:0] differ;
    logic [63:0] keep;

    wait_until(assert_edge_time() - SKEW);
    if (clk_reset_case()) begin
      rst_n_early = 1'b0;
    end else begin
      aresetn_early = 1'b0;
    end
    if (reset_kind == RESET_MASTER) begin
      reset_master();
    end

    wait_until(assert_edge_time() + SKEW);
    if (clk_reset_case()) begin
      rst_n_late = 1'b0;
    end else begin
      aresetn_late = 1'b0;
    end
    late_hold = 1'b0;

    // take the chosen registers from LATE
    wait_until(assert_edge_time() + COPY_AFTER);
    differ = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      differ[i] = register_differs(i, '0);
    end
    for (int i = 0; i < REGISTERS; i++) begin
      keep = i == keep_index ? keep_bits : '0;
      if (late_mask[i]) begin
        copy_register(i, keep);
      end
    end
    for (int i = 0; i < REGISTERS; i++) begin
      keep = i == keep_index ? keep_bits : '0;
      if (late_mask[i] && register_differs(i, keep)) begin
        fail(KIND_BENCH, {"copy of ", register_name(i), " failed"});
      end
    end
    late_running = 1'b0;
    $display("differ %0d %h", case_id, differ);

    // release after the minimum low time
    wait_until(assert_edge_time() - SKEW + (clk_reset_case() ? RST_N_LOW : ARESETN_LOW));
    rst_n_early = 1'b1;
    rst_n_late = 1'b1;
    aresetn_early = 1'b1;
    aresetn_late = 1'b1;
  endtask

  // offer the transfer under test at edge 0
  task automatic test_transfer();
    bit          answered;
    logic [1:0]  response;
    logic [31:0] value;

    wait_until(edge_time(zero_edge - 1) + 100);
    if (transfer_kind == TRANSFER_READ) begin
      transfer("read under test", 1'b0, ADDRESS_ID, '0, answered, response, value);
      if (answered && response == OKAY && value !== ID_VALUE) begin
        fail(KIND_STALE, $sformatf("read of ID answered OKAY with %h", value));
      end
    end else if (transfer_kind == TRANSFER_CARRIER) begin
      transfer("write under test", 1'b1, ADDRESS_CARRIER, CARRIER_VALUE, answered, response, value);
    end else begin
      transfer("write under test", 1'b1, ADDRESS_ENABLE, TEST_VALUE, answered, response, value);
    end
    if (answered) begin
      $display("response %0d %0d", case_id, command_response_edge - zero_edge);
    end
    aborted = kinds_seen[KIND_HANG];
  endtask

  // read a register that must hold one of two values
  task automatic check_contents(input string name, input logic [12:0] address, input logic [31:0] kept,
                                input logic [31:0] written, output bit answered);
    logic [1:0]  response;
    logic [31:0] value;
    string       expected;

    transfer({name, " read"}, 1'b0, address, '0, answered, response, value);
    if (!answered) begin
      return;
    end
    expected = $sformatf("%h", kept);
    if (written !== kept) begin
      expected = $sformatf("%h or %h", kept, written);
    end
    if (response != OKAY || (value !== kept && value !== written)) begin
      fail(KIND_CONTENTS, $sformatf("%s read %h with %b after the reset, %s expected", name, value, response,
                                    expected));
    end
  endtask

  // check the registers, then write and read back ENABLE after the reset
  task automatic check_service();
    bit          answered;
    logic [1:0]  response;
    logic [31:0] value;
    bit          ready;
    logic [31:0] enable_kept;
    logic [31:0] enable_written;
    logic [31:0] carrier_kept;
    logic [31:0] carrier_written;

    if (clk_reset_case()) begin
      wait_ready("check", ready);
      if (!ready) begin
        fail(KIND_SERVICE, "STATUS.READY did not read 1 after rst_n");
        return;
      end
    end

    // Allow the old or the offered value of the register under test. rst_n clears the old values, but
    // the transfer can still be served after it, and without a reset it must have been performed.
    enable_kept = transfer_kind == TRANSFER_CARRIER && !clk_reset_case() ? ENABLE_VALUE : '0;
    enable_written = transfer_kind == TRANSFER_WRITE ? TEST_VALUE : enable_kept;
    carrier_kept = '0;
    carrier_written = transfer_kind == TRANSFER_CARRIER ? CARRIER_VALUE : carrier_kept;
    if (reset_kind == RESET_NONE) begin
      enable_kept = enable_written;
      carrier_kept = carrier_written;
    end
    check_contents("ENABLE", ADDRESS_ENABLE, enable_kept, enable_written, answered);
    if (!answered) begin
      return;
    end
    check_contents("CARRIER[3]", ADDRESS_CARRIER, carrier_kept, carrier_written, answered);
    if (!answered) begin
      return;
    end

    transfer("check write", 1'b1, ADDRESS_ENABLE, CHECK_VALUE, answered, response, value);
    if (!answered) begin
      return;
    end
    if (response != OKAY) begin
      fail(KIND_SERVICE, $sformatf("write of ENABLE after the reset answered %b", response));
    end

    transfer("check read", 1'b0, ADDRESS_ENABLE, '0, answered, response, value);
    if (!answered) begin
      return;
    end
    if (response != OKAY || value !== CHECK_VALUE) begin
      fail(KIND_SERVICE, $sformatf("read-back of ENABLE after the reset gave %h with %b, %h written", value,
                                   response, CHECK_VALUE));
    end
  endtask

  // run one case
  task automatic run_case();
    bit          ready;
    string       kinds;
    bit          answered;
    logic [1:0]  response;
    logic [31:0] value;

    start_case(ready);
    if (!ready) begin
      fail(KIND_BENCH, "setup: STATUS.READY did not read 1");
    end else begin
      if (transfer_kind == TRANSFER_CARRIER) begin
        transfer("setup ENABLE write", 1'b1, ADDRESS_ENABLE, ENABLE_VALUE, answered, response, value);
        if (!answered || response != OKAY) begin
          fail(KIND_BENCH, "setup: write of ENABLE not answered OKAY");
        end
      end
      zero_edge = edge_now + LEAD_EDGES;
      if (reset_kind != RESET_NONE) begin
        edge_a = zero_edge + split_edge;
      end
      if (edge_a <= edge_now + 1 && reset_kind != RESET_NONE) begin
        fail(KIND_BENCH, $sformatf("edge A %0d lies before the transfer can be planned", split_edge));
        reset_kind = RESET_NONE;
      end

      fork
        if (reset_kind != RESET_NONE) begin
          split_reset();
        end
        test_transfer();
      join

      if (!aborted) begin
        check_service();
      end
      if (!kinds_seen[KIND_HANG]) begin
        wait_until(edge_time(edge_now + TAIL_EDGES) + 100);
        if (write_outstanding || read_outstanding) begin
          fail(KIND_UNANSWERED, $sformatf("%s handshake at %s was never answered", direction(write_outstanding),
                                          edge_text(write_outstanding ? write_handshake_edge : read_handshake_edge)));
        end
      end
    end

    // report the verdict
    if (kinds_seen == '0) begin
      $display("result %0d pass", case_id);
    end else begin
      kinds = "";
      for (int kind = 0; kind < KINDS; kind++) begin
        if (kinds_seen[kind]) begin
          kinds = join_words(kinds, ",", kind_name(kind));
        end
      end
      $display("result %0d fail %s", case_id, kinds);
    end
  endtask

  // read the cases and run them
  initial begin : sequencer
    string cases_path;
    int    cases_file;
    int    fields;
    int    count;

    if (!$value$plusargs("cases=%s", cases_path)) begin
      $display("error: no +cases file given");
      $finish;
    end
    cases_file = $fopen(cases_path, "r");
    if (cases_file == 0) begin
      $display("error: cannot read %s", cases_path);
      $finish;
    end
    $display("registers %0d", REGISTERS);

    wait_until(edge_time(1));
    count = 0;
    forever begin
      fields = $fscanf(cases_file, "%d %d %d %d %h %d %h\n", case_id, reset_kind, transfer_kind, split_edge,
                       late_mask, keep_index, keep_bits);
      if (fields != 7) begin
        break;
      end
      run_case();
      count++;
    end
    $fclose(cases_file);
    $display("done %0d", count);
    $finish;
  end

endmodule
