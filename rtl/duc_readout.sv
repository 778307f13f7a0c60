// Readout

module duc_readout #(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  bank_ready,
  input  logic                  swap,
  input  logic                  ifft_rd_req,
  input  logic                  ifft_rd_path,
  input  logic [8:0]            ifft_rd_addr,
  output logic [63:0]           ifft_rd_data,
  output logic                  ifft_rd_data_valid,
  output logic [1:0]            ifft_block_ready,
  output logic [BANKS-1:0]      read_valid,
  output logic                  read_path,
  output logic [5:0]            read_row,
  input  logic [BANKS*64-1:0]   bank_read_data,
  output logic [1:0]            path_done,
  output logic                  count_read_error
);

  // request register
  logic        request_valid;
  logic [1:0]  request_hit;
  logic        request_served;
  logic        request_path;
  logic [8:0]  request_address;
  logic [2:0]  request_bank;

  // block ready and request counts
  logic [1:0]  block_ready;
  logic [8:0]  request_count [2];
  logic [1:0]  final_request;

  // response pipeline
  logic             bank_valid;
  logic [BANKS-1:0] bank_select;
  logic             data_valid;
  logic [BANKS-1:0] data_select;
  logic             converge_valid;
  logic [63:0]      converge_data;
  logic [63:0]      converge_next;
  logic             output_valid;
  logic [63:0]      output_data;

  // register the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_hit   <= '0;
    end else begin
      request_valid  <= ifft_rd_req && bank_ready;
      request_hit[0] <= ifft_rd_req && !ifft_rd_path && block_ready[0];
      request_hit[1] <= ifft_rd_req && ifft_rd_path && block_ready[1];
    end
  end

  assign request_served = request_hit != '0;

  always_ff @(posedge clk) begin
    request_path    <= ifft_rd_path;
    request_address <= ifft_rd_addr;
  end

  // decode the bank and row
  assign request_bank = request_address[2:0] ^ request_address[5:3] ^ request_address[8:6];
  assign read_path    = request_path;
  assign read_row     = request_address[8:3];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_valid[bank] = request_served && request_bank == 3'(bank);
    end
  end

  assign count_read_error = request_valid && !request_served;

  // count the requests of each path since the swap
  // The ports arrive late in the cycle, so they reach only the hit and block ready flops. The
  // count takes the registered hit, and the flag for the 512th request is found from registers.
  for (genvar path = 0; path < 2; path++) begin : gen_path
    assign final_request[path] = request_count[path] == (request_hit[path] ? 9'd510 : 9'd511);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        block_ready[path]   <= 1'b0;
        path_done[path]     <= 1'b0;
        request_count[path] <= '0;
      end else if (swap) begin
        block_ready[path]   <= 1'b1;
        path_done[path]     <= 1'b0;
        request_count[path] <= '0;
      end else begin
        if (ifft_rd_req && ifft_rd_path == 1'(path) && final_request[path]) begin
          block_ready[path] <= 1'b0;
          path_done[path]   <= path_done[path] || block_ready[path];
        end
        request_count[path] <= request_count[path] + 9'(request_hit[path]);
      end
    end
  end

  // follow the bank read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid     <= 1'b0;
      bank_select    <= '0;
      data_valid     <= 1'b0;
      data_select    <= '0;
      converge_valid <= 1'b0;
      output_valid   <= 1'b0;
    end else begin
      bank_valid     <= request_valid;
      bank_select    <= read_valid;
      data_valid     <= bank_valid;
      data_select    <= bank_select;
      converge_valid <= data_valid;
      output_valid   <= converge_valid;
    end
  end

  // select the bank, zero for a request not served
  always_comb begin
    converge_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      converge_next = converge_next | (bank_read_data[bank*64 +: 64] & {64{data_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    converge_data <= converge_next;
    output_data   <= converge_data;
  end

  // drive the east port
  assign ifft_rd_data       = output_data;
  assign ifft_rd_data_valid = output_valid && reset_n;
  assign ifft_block_ready   = block_ready & {2{reset_n}};

endmodule
