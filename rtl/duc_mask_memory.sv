// Mask memory

module duc_mask_memory #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                fetch_valid,
  input  logic [7:0]          fetch_address,
  input  logic [1:0]          group_index,
  output logic [LANES*16-1:0] group_coefficients,
  input  logic                write_valid,
  input  logic                write_select,
  input  logic [7:0]          write_address,
  input  logic [63:0]         write_data,
  output logic                write_done
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  logic                       write_start;
  logic [1:0]                 memory_enable;
  logic [1:0]                 memory_write;
  logic [7:0]                 memory_address;
  logic [1:0][63:0]           read_data;
  logic                       fetch_delayed;
  logic                       coefficient_clk;
  logic [127:0]               coefficients;
  logic [GROUPS*LANES*16-1:0] padded_coefficients;

  // A mask write takes the port only in a cycle without a fetch, and once per request.
  assign write_start    = write_valid & !fetch_valid & !write_done;
  assign memory_address = fetch_valid ? fetch_address : write_address;

  for (genvar memory = 0; memory < 2; memory++) begin : gen_memory
    assign memory_write[memory]  = write_start & (write_select == 1'(memory));
    assign memory_enable[memory] = fetch_valid | memory_write[memory];

    duc_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (memory_enable[memory]),
      .write      (memory_write[memory]),
      .address    (memory_address),
      .write_data (write_data),
      .read_data  (read_data[memory])
    );
  end

  // acknowledge the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_start;
    end
  end

  // capture the fetched word in the cycle after the fetch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_delayed <= 1'b0;
    end else begin
      fetch_delayed <= fetch_valid;
    end
  end

  duc_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (fetch_delayed),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficients <= {read_data[1], read_data[0]};
  end

  // select the slots of the current group
  assign padded_coefficients = (GROUPS*LANES*16)'(coefficients);

  always_comb begin
    group_coefficients = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_index == 2'(group)) begin
        group_coefficients = padded_coefficients[group*LANES*16 +: LANES*16];
      end
    end
  end

endmodule
