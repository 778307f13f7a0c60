// Mask lane

module duc_mask_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        valid,
  input  logic [31:0] bin,
  input  logic [15:0] coefficient,
  output logic [31:0] masked
);

  logic               operand_clk;
  logic [15:0]        operand_i;
  logic [15:0]        operand_q;
  logic [16:0]        booth_window;
  logic [7:0]         recoded_negative;
  logic [7:0]         recoded_one;
  logic [7:0]         recoded_two;
  logic [7:0]         digit_negative;
  logic [7:0]         digit_one;
  logic [7:0]         digit_two;
  logic [8:0][31:0]   rows_i;
  logic [8:0][31:0]   rows_q;
  logic [63:0]        tree_i;
  logic [63:0]        tree_q;
  logic [31:0]        sum_i;
  logic [31:0]        carry_i;
  logic [31:0]        sum_q;
  logic [31:0]        carry_q;
  logic signed [31:0] rounded_i;
  logic signed [31:0] rounded_q;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

  // 3:2 compressor on whole rows, carry in the upper half
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // radix-4 Booth rows of x times the coefficient, with the +1 of every negated row in row 8
  function automatic logic [8:0][31:0] booth_rows(logic [15:0] x, logic [7:0] negative, logic [7:0] one,
                                                  logic [7:0] two);
    logic [8:0][31:0] rows;
    logic [17:0]      magnitude;
    rows[8] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude = one[digit] ? {{2{x[15]}}, x} : (two[digit] ? {x[15], x, 1'b0} : 18'd0);
      rows[digit] = 32'(signed'(negative[digit] ? ~magnitude : magnitude)) << (2 * digit);
      rows[8][2 * digit] = negative[digit];
    end
    return rows;
  endfunction

  // Wallace tree from nine rows to sum and carry
  function automatic logic [63:0] reduce_rows(logic [8:0][31:0] rows);
    logic [5:0][31:0] level_one;
    logic [3:0][31:0] level_two;
    logic [2:0][31:0] level_three;
    {level_one[1], level_one[0]}     = compress(rows[0], rows[1], rows[2]);
    {level_one[3], level_one[2]}     = compress(rows[3], rows[4], rows[5]);
    {level_one[5], level_one[4]}     = compress(rows[6], rows[7], rows[8]);
    {level_two[1], level_two[0]}     = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[3], level_two[2]}     = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2]                   = level_two[3];
    return compress(level_three[0], level_three[1], level_three[2]);
  endfunction

  // recode the coefficient into radix-4 Booth digits
  assign booth_window = {coefficient, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      recoded_negative[digit] = booth_window[2 * digit + 2];
      recoded_one[digit]      = booth_window[2 * digit + 1] ^ booth_window[2 * digit];
      recoded_two[digit]      = (booth_window[2 * digit +: 3] == 3'b100) | (booth_window[2 * digit +: 3] == 3'b011);
    end
  end

  // register operands of a valid group
  duc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i      <= bin[15:0];
    operand_q      <= bin[31:16];
    digit_negative <= recoded_negative;
    digit_one      <= recoded_one;
    digit_two      <= recoded_two;
  end

  // reduce nine rows to two
  assign rows_i = booth_rows(operand_i, digit_negative, digit_one, digit_two);
  assign rows_q = booth_rows(operand_q, digit_negative, digit_one, digit_two);

  assign tree_i = reduce_rows(rows_i);
  assign tree_q = reduce_rows(rows_q);

  // The product register holds sum and carry, because a 16x16 multiply with its final add does not fit one cycle at the slow corner.
  always_ff @(posedge clk) begin
    {carry_i, sum_i} <= tree_i;
    {carry_q, sum_q} <= tree_q;
  end

  // add, round half up and drop 15 bits
  assign rounded_i = sum_i + carry_i + 32'd16384;
  assign rounded_q = sum_q + carry_q + 32'd16384;
  assign shifted_i = 17'(rounded_i >>> 15);
  assign shifted_q = 17'(rounded_q >>> 15);

  // Only -32768 times -32768 leaves the 16-bit range, and only upward, so the low bound is never reached.
  assign saturated_i = (shifted_i > 17'sd32767) ? 16'h7fff : shifted_i[15:0];
  assign saturated_q = (shifted_q > 17'sd32767) ? 16'h7fff : shifted_q[15:0];

  always_ff @(posedge clk) begin
    masked <= {saturated_q, saturated_i};
  end

endmodule
