// Bin mapper

module duc_bin_mapper #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        group_valid,
  input  logic [1:0]  group_index,
  input  logic        tag_path,
  input  logic [1:0]  tag_size,
  input  logic [7:0]  tag_offset,
  input  logic [6:0]  tag_beat,
  input  logic        tag_keep,
  input  logic        tag_start,
  input  logic        tag_end,
  output logic        map_valid,
  output logic [1:0]  map_index,
  output logic [23:0] map_bank,
  output logic [47:0] map_row,
  output logic [7:0]  map_half,
  output logic        map_path,
  output logic        map_keep,
  output logic        map_start,
  output logic        map_end
);

  // stage 1: tags
  logic        tags_valid;
  logic [1:0]  tags_index;
  logic        tags_path;
  logic [1:0]  tags_size;
  logic [7:0]  tags_offset;
  logic [6:0]  tags_beat;
  logic        tags_keep;
  logic        tags_start;
  logic        tags_end;

  // stage 2: positions
  logic [6:0]  reversed_beat;
  logic [9:0]  first_position;
  logic        position_valid;
  logic [1:0]  position_index;
  logic        position_path;
  logic        position_keep;
  logic        position_start;
  logic        position_end;

  // register the tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tags_valid <= 1'b0;
    end else begin
      tags_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    tags_index  <= group_index;
    tags_path   <= tag_path;
    tags_size   <= tag_size;
    tags_offset <= tag_offset;
    tags_beat   <= tag_beat;
    tags_keep   <= tag_keep;
    tags_start  <= tag_start;
    tags_end    <= tag_end;
  end

  // reverse the beat index over log2(N/8) bits
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reversed_beat[bit_index] = tags_beat[6 - bit_index];
    end
  end

  assign first_position = {tags_offset, 2'b00} + 10'(reversed_beat >> (2'd3 - tags_size));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= tags_valid;
    end
  end

  always_ff @(posedge clk) begin
    position_index <= tags_index;
    position_path  <= tags_path;
    position_keep  <= tags_keep;
    position_start <= tags_start;
    position_end   <= tags_end;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    // Slot j steps by bitrev3(j) read as a signed number, times N/8, which gives the signed frequency without a compare.
    localparam logic signed [9:0] STEP = 10'(signed'(3'({slot[0], slot[1], slot[2]})));

    logic [9:0] position;
    logic [8:0] word;
    logic [2:0] bank;
    logic [5:0] row;
    logic       half;

    // place the slot
    always_ff @(posedge clk) begin
      position <= first_position + 10'(STEP <<< (3'd4 + 3'(tags_size)));
    end

    // split the position into bank, row and half
    assign word = position[9:1];

    always_ff @(posedge clk) begin
      bank <= word[2:0] ^ word[5:3] ^ word[8:6];
      row  <= word[8:3];
      half <= position[0];
    end

    assign map_bank[slot*3 +: 3] = bank;
    assign map_row[slot*6 +: 6]  = row;
    assign map_half[slot]        = half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_index <= position_index;
    map_path  <= position_path;
    map_keep  <= position_keep;
    map_start <= position_start;
    map_end   <= position_end;
  end

endmodule
