// Danube-duc testbench functions

package duc_tb_pkg;

  // register map
  localparam logic [12:0] REG_ID          = 13'h000;
  localparam logic [12:0] REG_CONTROL     = 13'h004;
  localparam logic [12:0] REG_STATUS      = 13'h008;
  localparam logic [12:0] REG_ENABLE      = 13'h00C;
  localparam logic [12:0] REG_ACTIVE      = 13'h010;
  localparam logic [12:0] REG_IRQ_STATUS  = 13'h014;
  localparam logic [12:0] REG_IRQ_ENABLE  = 13'h018;
  localparam logic [12:0] REG_INACTIVE    = 13'h020;
  localparam logic [12:0] REG_BEYOND      = 13'h024;
  localparam logic [12:0] REG_LATE        = 13'h028;
  localparam logic [12:0] REG_EARLY_CLOSE = 13'h02C;
  localparam logic [12:0] REG_RD_ERROR    = 13'h030;
  localparam logic [12:0] REG_SWAPS       = 13'h034;
  localparam logic [12:0] REG_CARRIER     = 13'h100;
  localparam logic [12:0] REG_MASK        = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4455_4301;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // stimulus from $urandom, seeded by +seed
  function automatic logic [31:0] random32();
    return $urandom;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  // Kept out of line: inlined at every call, the stimulus functions make the
  // compiled bench too large.
  function automatic logic [255:0] random256();
    /* verilator no_inline_task */
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  localparam int DATA_SMALL   = 0;
  localparam int DATA_FULL    = 1;
  localparam int DATA_EXTREME = 2;

  function automatic logic [15:0] random_sample(input int kind);
    /* verilator no_inline_task */
    int choice;
    if (kind == DATA_SMALL) return 16'(random_range(-2048, 2047));
    if (kind == DATA_FULL) return random32()[15:0];
    choice = random_range(0, 5);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'hFFFF;
      3: return 16'h0001;
      default: return random32()[15:0];
    endcase
  endfunction

  function automatic logic [255:0] random_beat(input int kind);
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = {random_sample(kind), random_sample(kind)};
    end
    return data;
  endfunction

  // Every I and Q of magnitude 4,096 to 30,000, so that no bin masks to zero
  // against a coefficient of 0.25 or more.
  function automatic logic [255:0] strong_beat();
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int h = 0; h < 16; h++) begin
      int value;
      value = random_range(4096, 30000);
      data[16*h +: 16] = 16'(random32()[0] ? -value : value);
    end
    return data;
  endfunction

  localparam int MASK_RANDOM = 0;
  localparam int MASK_GENTLE = 1;

  function automatic logic [15:0] random_coefficient(input int kind);
    /* verilator no_inline_task */
    if (kind == MASK_GENTLE) return 16'(random_range(16'h2000, 16'h7FFF));
    return random32()[15:0];
  endfunction

  // reverse the low bits of a value
  function automatic int bitrev(input int value, input int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // bin index of slot j of beat b of an N-point carrier
  function automatic int bin_index(input int size_log2, input int beat, input int slot);
    return bitrev(8 * beat + slot, size_log2);
  endfunction

  // position of bin k of a carrier at an offset in units of four bins
  function automatic int bin_position(input int size_log2, input int offset, input int k);
    int size;
    int signed_k;
    size = 1 << size_log2;
    signed_k = (k < size / 2) ? k : k - size;
    return ((4 * offset + signed_k) % 1024 + 1024) % 1024;
  endfunction

  function automatic int bank_of_word(input int word);
    return (word & 7) ^ ((word >> 3) & 7) ^ ((word >> 6) & 7);
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Q1.15 product, rounded half up and saturated
  function automatic logic [15:0] mask_product(input logic [15:0] x, input logic [15:0] c);
    longint product;
    product = longint'($signed(x)) * longint'($signed(c));
    return saturate16((product + 16384) >>> 15);
  endfunction

  function automatic logic [31:0] mask_bin(input logic [31:0] bin, input logic [15:0] c);
    return {mask_product(bin[31:16], c), mask_product(bin[15:0], c)};
  endfunction

  function automatic logic [31:0] add_bin(input logic [31:0] a, input logic [31:0] b);
    logic [15:0] i_sum;
    logic [15:0] q_sum;
    i_sum = saturate16(longint'($signed(a[15:0])) + longint'($signed(b[15:0])));
    q_sum = saturate16(longint'($signed(a[31:16])) + longint'($signed(b[31:16])));
    return {q_sum, i_sum};
  endfunction

  function automatic int size_log2_of(input logic [1:0] size_code);
    return 7 + int'(size_code);
  endfunction

  function automatic logic [31:0] carrier_word(input int path, input int size_code, input int offset,
                                               input int mask_base);
    logic [31:0] word;
    word = '0;
    word[0] = path[0];
    word[5:4] = size_code[1:0];
    word[15:8] = offset[7:0];
    word[23:16] = mask_base[7:0];
    return word;
  endfunction

  function automatic logic [12:0] mask_address(input int memory, input int word, input bit high);
    return REG_MASK + 13'(memory * 'h800) + 13'(word * 8) + (high ? 13'd4 : 13'd0);
  endfunction

endpackage
