// AXI4-Lite slave

module duc_axi_slave (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [12:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [12:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        request_toggle,
  output logic        request_write,
  output logic [12:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        slave_ready,
  input  logic        register_ready,
  input  logic        irq_level
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   ready_register;
  logic   register_ready_sampled;
  logic   write_ready;
  logic   read_ready;
  logic   write_response_valid;
  logic   read_response_valid;
  logic   port_open;
  logic   write_accept;
  logic   read_accept;
  logic   response_arrived;

  // Open the ports only from aclk registers. core_reset_n is rst_n synchronized
  // to aclk, so it closes them at once with rst_n and every timed path to the
  // ports starts on aclk.
  assign port_open = reset_n & core_reset_n & register_ready_sampled;

  // gate handshake outputs
  assign axi_awready = write_ready & port_open;
  assign axi_wready = write_ready & port_open;
  assign axi_arready = read_ready & port_open;
  assign axi_bvalid = write_response_valid & reset_n;
  assign axi_rvalid = read_response_valid & reset_n;

  // Leave slave_ready unmasked, so that it falls at the same aclk edge as the
  // request toggle resets. A toggle passed just before aresetn then still
  // reaches the register file.
  assign slave_ready = ready_register;

  assign write_accept = axi_awvalid & axi_wvalid & axi_awready & axi_wready;
  assign read_accept = axi_arvalid & axi_arready;
  assign response_arrived = response_toggle == request_toggle;

  // track the register file
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
      register_ready_sampled <= 1'b0;
      irq <= 1'b0;
    end else begin
      ready_register <= 1'b1;
      register_ready_sampled <= register_ready;
      irq <= irq_level;
    end
  end

  // run one transfer at a time
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
      request_toggle <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= ACCEPT_WRITE;
            write_ready <= 1'b1;
          end else if (axi_arvalid && !axi_awvalid) begin
            state <= ACCEPT_READ;
            read_ready <= 1'b1;
          end
        end

        ACCEPT_WRITE: begin
          if (write_accept) begin
            state <= WAIT;
            write_ready <= 1'b0;
            request_toggle <= !request_toggle;
          end
        end

        ACCEPT_READ: begin
          if (read_accept) begin
            state <= WAIT;
            read_ready <= 1'b0;
            request_toggle <= !request_toggle;
          end
        end

        WAIT: begin
          if (!register_ready || response_arrived) begin
            state <= RESPOND;
            write_response_valid <= request_write;
            read_response_valid <= !request_write;
          end

          // A clk reset ends the wait with SLVERR, because the register file has
          // dropped the access and will never answer it.
          if (!register_ready || (response_arrived && response_error)) begin
            axi_bresp <= RESP_SLVERR;
            axi_rresp <= RESP_SLVERR;
            axi_rdata <= '0;
          end else if (response_arrived) begin
            axi_bresp <= RESP_OKAY;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= request_write ? 32'd0 : response_data;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            state <= IDLE;
            write_response_valid <= 1'b0;
            read_response_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the request fields
  // These load in every cycle that a ready is held, so that no clk-domain signal
  // reaches their enables. AXI keeps the channel stable until the handshake, and
  // the fields are data qualified by request_toggle, so they have no reset.
  always_ff @(posedge aclk) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_address <= axi_awaddr;
      request_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end else if (read_ready) begin
      request_write <= 1'b0;
      request_address <= axi_araddr;
      request_data <= '0;
      request_strobe <= '0;
    end
  end

endmodule
