// Register file

module duc_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [12:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         response_toggle,
  output logic         response_error,
  output logic [31:0]  response_data,
  input  logic         slave_ready,
  output logic         register_ready,
  output logic         irq_level,

  output logic [15:0]  carrier_enable,
  output logic [15:0]  table_path,
  output logic [31:0]  table_size,
  output logic [127:0] table_offset,
  output logic [127:0] table_mask_base,
  output logic         close_request,
  output logic         mask_write_valid,
  output logic         mask_write_select,
  output logic [7:0]   mask_write_address,
  output logic [63:0]  mask_write_data,
  input  logic         mask_write_done,

  input  logic         bank_ready,
  input  logic [15:0]  active,
  input  logic         block_open,
  input  logic [3:0]   block_tag,
  input  logic         close_pending,
  input  logic [1:0]   fill_state,
  input  logic         fill_select,
  input  logic [1:0]   block_ready,
  input  logic         swap,
  input  logic         count_inactive,
  input  logic         count_beyond,
  input  logic         count_late,
  input  logic         count_early_close,
  input  logic         count_read_error
);

  localparam logic [31:0] ID_VALUE = 32'h4455_4301;
  localparam int CARRIERS = 16;
  localparam int COUNTERS = 5;

  // register selects, one-hot
  localparam int SELECT_ID = 0;
  localparam int SELECT_CONTROL = 1;
  localparam int SELECT_STATUS = 2;
  localparam int SELECT_ENABLE = 3;
  localparam int SELECT_ACTIVE = 4;
  localparam int SELECT_IRQ_STATUS = 5;
  localparam int SELECT_IRQ_ENABLE = 6;
  localparam int SELECT_INACTIVE = 7;
  localparam int SELECT_BEYOND = 8;
  localparam int SELECT_LATE = 9;
  localparam int SELECT_EARLY_CLOSE = 10;
  localparam int SELECT_RD_ERROR = 11;
  localparam int SELECT_SWAPS = 12;
  localparam int SELECT_CARRIER = 13;
  localparam int SELECT_MASK_LOW = 14;
  localparam int SELECT_MASK_HIGH = 15;
  localparam int SELECTS = 16;

  // handshake and access
  logic               seen_toggle;
  logic               access_start;
  logic               access_valid;
  logic               access_write;
  logic               access_full;
  logic [SELECTS-1:0] access_select;
  logic [SELECTS-1:0] access_store;
  logic [11:2]        access_address;
  logic [31:0]        access_data;
  logic [SELECTS-1:0] address_select;
  logic               address_aligned;
  logic               access_complete;
  logic               mask_commit;
  logic               carrier_locked;
  logic               write_error;
  logic               read_error;
  logic [SELECTS-1:0] write_select;
  logic               carrier_store;
  logic [3:0]         carrier_index;
  logic [31:0]        read_value;

  // register contents
  logic                ready_register;
  logic [1:0]          irq_status;
  logic [1:0]          irq_enable;
  logic [31:0]         mask_staging;
  logic [15:0]         swap_count;
  logic [COUNTERS-1:0] error_event;
  logic [15:0]         error_count [COUNTERS];
  logic [CARRIERS-1:0] carrier_load;
  logic [31:0]         carrier_value;
  logic [31:0]         status_value;

  // report readiness to the slave
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= bank_ready;
    end
  end

  assign register_ready = ready_register & reset_n;

  // decode the request address
  always_comb begin
    address_select = '0;
    if (request_address[12]) begin
      address_select[request_address[2] ? SELECT_MASK_HIGH : SELECT_MASK_LOW] = 1'b1;
    end else if (request_address[11:6] == 6'b000100) begin
      address_select[SELECT_CARRIER] = 1'b1;
    end else if (request_address[11:6] == 6'b000000) begin
      case (request_address[5:2])
        4'd0: address_select[SELECT_ID] = 1'b1;
        4'd1: address_select[SELECT_CONTROL] = 1'b1;
        4'd2: address_select[SELECT_STATUS] = 1'b1;
        4'd3: address_select[SELECT_ENABLE] = 1'b1;
        4'd4: address_select[SELECT_ACTIVE] = 1'b1;
        4'd5: address_select[SELECT_IRQ_STATUS] = 1'b1;
        4'd6: address_select[SELECT_IRQ_ENABLE] = 1'b1;
        4'd8: address_select[SELECT_INACTIVE] = 1'b1;
        4'd9: address_select[SELECT_BEYOND] = 1'b1;
        4'd10: address_select[SELECT_LATE] = 1'b1;
        4'd11: address_select[SELECT_EARLY_CLOSE] = 1'b1;
        4'd12: address_select[SELECT_RD_ERROR] = 1'b1;
        4'd13: address_select[SELECT_SWAPS] = 1'b1;
        default: address_select = '0;
      endcase
    end
  end

  // take a new request when idle
  assign access_start = slave_ready & !access_valid & !mask_write_valid & (request_toggle != seen_toggle);

  // Follow the slave's toggle in reset and while the slave is in reset, so a toggle
  // left over from either reset is never taken for a request.
  always_ff @(posedge clk) begin
    if (!reset_n || !slave_ready) begin
      seen_toggle <= request_toggle;
      response_toggle <= request_toggle;
    end else begin
      if (access_start) begin
        seen_toggle <= request_toggle;
      end
      if (access_complete) begin
        response_toggle <= seen_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access_start;
    end
  end

  // An address that is not word aligned selects nothing and is answered as unmapped.
  assign address_aligned = request_address[1:0] == 2'd0;

  // register the decoded request
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_full <= &request_strobe;
      access_select <= address_select & {SELECTS{address_aligned}};
      access_store <= address_select & {SELECTS{address_aligned & request_write & (&request_strobe)}};
      access_address <= request_address[11:2];
      access_data <= request_data;
    end
  end

  // judge the access
  assign carrier_index = access_address[5:2];
  assign carrier_locked = carrier_enable[carrier_index] | active[carrier_index];
  assign write_error = !access_full | ~|access_select | (access_select[SELECT_CARRIER] & carrier_locked);
  assign read_error = ~|access_select | access_select[SELECT_MASK_LOW] | access_select[SELECT_MASK_HIGH];

  // Keep the carrier check off the other write enables, because it waits for a
  // 16:1 select of ENABLE and ACTIVE.
  assign write_select = access_store & {SELECTS{access_valid}};
  assign carrier_store = write_select[SELECT_CARRIER] & !carrier_locked;
  assign mask_commit = write_select[SELECT_MASK_HIGH];
  assign access_complete = (access_valid & !mask_commit) | (mask_write_valid & mask_write_done);

  // assemble read data
  assign status_value = {20'd0, block_tag, close_pending, block_ready, fill_select, fill_state, block_open, bank_ready};
  assign carrier_value = {8'd0, table_mask_base[8*carrier_index +: 8], table_offset[8*carrier_index +: 8], 2'd0, table_size[2*carrier_index +: 2], 3'd0, table_path[carrier_index]};

  assign read_value = ({32{access_select[SELECT_ID]}} & ID_VALUE)
                    | ({32{access_select[SELECT_STATUS]}} & status_value)
                    | ({32{access_select[SELECT_ENABLE]}} & {16'd0, carrier_enable})
                    | ({32{access_select[SELECT_ACTIVE]}} & {16'd0, active})
                    | ({32{access_select[SELECT_IRQ_STATUS]}} & {30'd0, irq_status})
                    | ({32{access_select[SELECT_IRQ_ENABLE]}} & {30'd0, irq_enable})
                    | ({32{access_select[SELECT_INACTIVE]}} & {16'd0, error_count[0]})
                    | ({32{access_select[SELECT_BEYOND]}} & {16'd0, error_count[1]})
                    | ({32{access_select[SELECT_LATE]}} & {16'd0, error_count[2]})
                    | ({32{access_select[SELECT_EARLY_CLOSE]}} & {16'd0, error_count[3]})
                    | ({32{access_select[SELECT_RD_ERROR]}} & {16'd0, error_count[4]})
                    | ({32{access_select[SELECT_SWAPS]}} & {16'd0, swap_count})
                    | ({32{access_select[SELECT_CARRIER]}} & carrier_value);

  // answer the access
  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_write) begin
        response_error <= write_error;
        response_data <= '0;
      end else begin
        response_error <= read_error;
        response_data <= read_value;
      end
    end
  end

  // write control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carrier_enable <= '0;
      irq_enable <= '0;
      mask_staging <= '0;
      close_request <= 1'b0;
    end else begin
      close_request <= write_select[SELECT_CONTROL] & access_data[0] & block_open & !close_pending;
      if (write_select[SELECT_ENABLE]) begin
        carrier_enable <= access_data[15:0];
      end
      if (write_select[SELECT_IRQ_ENABLE]) begin
        irq_enable <= access_data[1:0];
      end
      if (write_select[SELECT_MASK_LOW]) begin
        mask_staging <= access_data;
      end
    end
  end

  // set interrupt status, clear on write of one
  // A new event wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status[0] <= (irq_status[0] & !(write_select[SELECT_IRQ_STATUS] & access_data[0])) | swap;
      irq_status[1] <= (irq_status[1] & !(write_select[SELECT_IRQ_STATUS] & access_data[1])) | (|error_event);
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // count errors, saturating
  assign error_event = {count_read_error, count_early_close, count_late, count_beyond, count_inactive};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_error_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        error_count[counter] <= '0;
      end else if (write_select[SELECT_INACTIVE + counter]) begin
        error_count[counter] <= '0;
      end else if (error_event[counter] && error_count[counter] != 16'hFFFF) begin
        error_count[counter] <= error_count[counter] + 16'd1;
      end
    end
  end

  // count swaps, wrapping
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_count <= '0;
    end else if (swap) begin
      swap_count <= swap_count + 16'd1;
    end
  end

  // write the carrier table behind one clock gate per entry
  // The gate also opens in reset, because the entries clear synchronously.
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : gen_carrier
    logic        carrier_clk;
    logic [18:0] carrier_entry;

    assign carrier_load[carrier] = carrier_store & (carrier_index == carrier);

    duc_clock_gate u_gate (
      .clk         (clk),
      .enable      (carrier_load[carrier] | !reset_n),
      .test_enable (test_enable),
      .gated_clk   (carrier_clk)
    );

    always_ff @(posedge carrier_clk) begin
      if (!reset_n) begin
        carrier_entry <= '0;
      end else begin
        carrier_entry <= {access_data[23:16], access_data[15:8], access_data[5:4], access_data[0]};
      end
    end

    assign table_path[carrier] = carrier_entry[0];
    assign table_size[2*carrier +: 2] = carrier_entry[2:1];
    assign table_offset[8*carrier +: 8] = carrier_entry[10:3];
    assign table_mask_base[8*carrier +: 8] = carrier_entry[18:11];
  end

  // start a mask write, hold it until the memory takes it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_write_valid <= 1'b0;
    end else if (mask_commit) begin
      mask_write_valid <= 1'b1;
    end else if (mask_write_done) begin
      mask_write_valid <= 1'b0;
    end
  end

  assign mask_write_select = access_address[11];
  assign mask_write_address = access_address[10:3];
  assign mask_write_data = {access_data, mask_staging};

endmodule
