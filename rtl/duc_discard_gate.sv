// Discard gate

module duc_discard_gate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bank_ready,
  input  logic        ifft_smp_valid,
  input  logic        ifft_smp_path,
  input  logic        ifft_smp_first,
  input  logic [63:0] ifft_smp_data,
  output logic        smp_valid,
  output logic        smp_path,
  output logic        smp_first,
  output logic [63:0] smp_data
);

  localparam logic [8:0] FIRST_PASSED = 9'd128;
  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic        input_valid;
  logic        input_path;
  logic        input_first;
  logic [63:0] input_data;
  logic [8:0]  beat_count [2];
  logic [1:0]  counting;
  logic [8:0]  beat_index;
  logic        beat_live;
  logic        beat_pass;
  logic        output_valid;

  // register the east port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_path <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= ifft_smp_valid;
      input_path <= ifft_smp_path;
      input_first <= ifft_smp_first;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= ifft_smp_data;
  end

  // number the beat within its block
  assign beat_index = input_first ? 9'd0 : beat_count[input_path];
  assign beat_live = input_valid & bank_ready & (input_first | counting[input_path]);
  assign beat_pass = beat_live & (beat_index >= FIRST_PASSED);

  // count beats of each path until the last of the block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count[0] <= '0;
      beat_count[1] <= '0;
      counting <= '0;
    end else if (beat_live) begin
      beat_count[input_path] <= beat_index + 9'd1;
      counting[input_path] <= beat_index != LAST_BEAT;
    end
  end

  // register the north port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      smp_path <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      output_valid <= beat_pass;
      smp_path <= input_path;
      smp_first <= beat_pass & (beat_index == FIRST_PASSED);
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= input_data;
  end

  assign smp_valid = output_valid & reset_n;

endmodule
