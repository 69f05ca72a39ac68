// Lane cycles 2 to 14: nine-level splitter search on the normalized key.
// A key greater than or equal to the node's splitter goes right, and the nine decisions form the leaf.
// Levels 0 to 4 hold their splitters in flip-flops and fetch the two children of a node while the node
// is compared, so each of them selects one of two splitters ahead of its compare. Levels 5 to 8 take
// two cycles each, an SRAM read addressed by the path register and the compare of the read word.

module rp_search
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,

  input  logic valid_in,
  input  tuple_t tuple_in,
  input  logic [63:0] norm_key_in,

  output logic valid,
  output tuple_t tuple,
  output logic [8:0] leaf,

  input  logic split_write,
  input  logic [8:0] split_index,
  input  logic [63:0] split_data,
  input  logic init_write,
  input  logic [7:0] init_address,

  output logic occupied,
  output logic [1:0] count_busy,
  output logic [1:0] table_busy
);

  localparam int FIRST = 3;
  localparam int LAST = 15;

  // Path bits held by the register of each lane cycle
  function automatic int path_width(input int stage);
    if (stage <= 7) begin
      return stage - 2;
    end
    return 5 + (stage - 7) / 2;
  endfunction

  logic stage_valid [FIRST-1:LAST];
  tuple_t stage_tuple [FIRST-1:LAST];
  logic [63:0] stage_key [FIRST-1:LAST-1];
  logic [LAST:FIRST][8:0] stage_path;
  logic [1:0][63:0] stage_children [FIRST+1:FIRST+FLOP_LEVELS-2];

  assign stage_valid[FIRST-1] = valid_in;
  assign stage_tuple[FIRST-1] = tuple_in;
  assign stage_key[FIRST-1] = norm_key_in;

  // Key compare
  // The key and splitter are compared in bytes and the byte results joined in a tree, so the
  // compare takes a few gate levels. The plain operator was built as a ripple chain.
  function automatic logic at_least(input logic [63:0] key, input logic [63:0] splitter);
    logic [7:0] greater;
    logic [7:0] equal;
    logic [3:0] greater_2;
    logic [3:0] equal_2;
    logic [1:0] greater_4;
    logic [1:0] equal_4;
    for (int c = 0; c < 8; c++) begin
      greater[c] = key[8*c +: 8] > splitter[8*c +: 8];
      equal[c]   = key[8*c +: 8] == splitter[8*c +: 8];
    end
    for (int c = 0; c < 4; c++) begin
      greater_2[c] = greater[2*c+1] | (equal[2*c+1] & greater[2*c]);
      equal_2[c]   = equal[2*c+1] & equal[2*c];
    end
    for (int c = 0; c < 2; c++) begin
      greater_4[c] = greater_2[2*c+1] | (equal_2[2*c+1] & greater_2[2*c]);
      equal_4[c]   = equal_2[2*c+1] & equal_2[2*c];
    end
    return greater_4[1] | (equal_4[1] & (greater_4[0] | equal_4[0]));
  endfunction

  // Splitter writes, heap index h = 2^l - 1 + n, so h + 1 has its leading one at bit l
  logic [9:0] heap_next;
  logic [8:0] level_write;

  assign heap_next = 10'(split_index) + 10'd1;

  for (genvar level = 0; level < LEVELS; level++) begin : write_decode
    assign level_write[level] = split_write & ((heap_next >> level) == 10'd1);
  end

  // Levels 0 to 4
  logic [FLOP_SPLITTERS-1:0][63:0] flop_splitter;

  rp_splitters splitters (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(|level_write[FLOP_LEVELS-1:0]),
    .index(split_index),
    .data(split_data),
    .splitter(flop_splitter)
  );

  // Levels 5 to 8
  logic [63:0] level_word [FLOP_LEVELS:LEVELS-1];

  // Level 5, two 32x46 SRAMs with the upper and lower key halves
  logic level5_read;
  logic level5_write;
  logic [4:0] level5_address;
  logic [63:0] level5_data;
  logic [45:0] level5_upper;
  logic [45:0] level5_lower;

  assign level5_read = advance & stage_valid[7];
  assign level5_write = (init_write & (init_address[7:5] == 3'd0)) | level_write[5];
  assign level5_address = level5_write ? (init_write ? init_address[4:0] : heap_next[4:0]) : stage_path[7][4:0];
  assign level5_data = init_write ? {init_address[4:0], 1'b1, 58'd0} : split_data;

  rp_sram_ram32x46 level5_upper_memory (
    .clk(clk),
    .enable(level5_read | level5_write),
    .write(level5_write),
    .address(level5_address),
    .write_data({14'd0, level5_data[63:32]}),
    .read_data(level5_upper)
  );

  rp_sram_ram32x46 level5_lower_memory (
    .clk(clk),
    .enable(level5_read | level5_write),
    .write(level5_write),
    .address(level5_address),
    .write_data({14'd0, level5_data[31:0]}),
    .read_data(level5_lower)
  );

  assign level_word[5] = {level5_upper[31:0], level5_lower[31:0]};

  // Level 6, 64x64 register file
  logic level6_write;

  assign level6_write = (init_write & (init_address[7:6] == 2'd0)) | level_write[6];

  rp_sram_rf64x64 level6_memory (
    .clk(clk),
    .read(advance & stage_valid[9]),
    .read_address(stage_path[9][5:0]),
    .read_data(level_word[6]),
    .write(level6_write),
    .write_address(init_write ? init_address[5:0] : heap_next[5:0]),
    .write_data(init_write ? {init_address[5:0], 1'b1, 57'd0} : split_data),
    .write_mask({64{1'b1}})
  );

  // Level 7, 128x64 SRAM
  logic level7_read;
  logic level7_write;
  logic [6:0] level7_address;

  assign level7_read = advance & stage_valid[11];
  assign level7_write = (init_write & ~init_address[7]) | level_write[7];
  assign level7_address = level7_write ? (init_write ? init_address[6:0] : heap_next[6:0]) : stage_path[11][6:0];

  rp_sram_ram128x64 level7_memory (
    .clk(clk),
    .enable(level7_read | level7_write),
    .write(level7_write),
    .address(level7_address),
    .write_data(init_write ? {init_address[6:0], 1'b1, 56'd0} : split_data),
    .read_data(level_word[7])
  );

  // Level 8, 256x64 SRAM
  logic level8_read;
  logic level8_write;
  logic [7:0] level8_address;

  assign level8_read = advance & stage_valid[13];
  assign level8_write = init_write | level_write[8];
  assign level8_address = level8_write ? (init_write ? init_address : heap_next[7:0]) : stage_path[13][7:0];

  rp_sram_ram256x64 level8_memory (
    .clk(clk),
    .enable(level8_read | level8_write),
    .write(level8_write),
    .address(level8_address),
    .write_data(init_write ? {init_address, 1'b1, 55'd0} : split_data),
    .read_data(level_word[8])
  );

  // Stage registers, lane cycles 3 to 15
  for (genvar stage = FIRST; stage <= LAST; stage++) begin : stages
    localparam int WIDTH = path_width(stage);
    localparam int PREVIOUS = stage - 1;

    logic [WIDTH-1:0] path_next;

    if (PREVIOUS == 2) begin : root
      assign path_next = at_least(stage_key[PREVIOUS], flop_splitter[0]);
    end else if (PREVIOUS == 3) begin : first
      logic [63:0] splitter;
      assign splitter = stage_path[PREVIOUS][0] ? flop_splitter[2] : flop_splitter[1];
      assign path_next = {stage_path[PREVIOUS][0], at_least(stage_key[PREVIOUS], splitter)};
    end else if (PREVIOUS < 2 + FLOP_LEVELS) begin : flop_level
      localparam int LEVEL = PREVIOUS - 2;
      logic [LEVEL-1:0] node;
      logic [63:0] splitter;
      assign node = stage_path[PREVIOUS][LEVEL-1:0];
      assign splitter = stage_children[PREVIOUS][node[0]];
      assign path_next = {node, at_least(stage_key[PREVIOUS], splitter)};
    end else if (PREVIOUS % 2 == 1) begin : read_address
      assign path_next = stage_path[PREVIOUS][WIDTH-1:0];
    end else begin : sram_level
      localparam int LEVEL = (PREVIOUS + 2) / 2;
      assign path_next = {stage_path[PREVIOUS][WIDTH-2:0], at_least(stage_key[PREVIOUS], level_word[LEVEL])};
    end

    if (WIDTH < 9) begin : path_unused
      assign stage_path[stage][8:WIDTH] = '0;
    end

    if (stage > FIRST && stage < FIRST + FLOP_LEVELS - 1) begin : with_children
      localparam int LEVEL = PREVIOUS - 2;
      localparam int CHILD = 2 ** (LEVEL + 1) - 1;
      logic [LEVEL-1:0] node;
      logic [1:0][63:0] children_next;

      // Children of the node compared in this cycle
      assign node = stage_path[PREVIOUS][LEVEL-1:0];
      assign children_next = {flop_splitter[CHILD + 2 * 32'(node) + 1], flop_splitter[CHILD + 2 * 32'(node)]};

      rp_stage #(
        .WIDTH($bits(tuple_t) + 64 + 128 + WIDTH)
      ) register (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .advance(advance),
        .valid_in(stage_valid[PREVIOUS]),
        .data_in({stage_tuple[PREVIOUS], stage_key[PREVIOUS], children_next, path_next}),
        .valid(stage_valid[stage]),
        .data({stage_tuple[stage], stage_key[stage], stage_children[stage], stage_path[stage][WIDTH-1:0]})
      );
    end else if (stage < LAST) begin : with_key
      rp_stage #(
        .WIDTH($bits(tuple_t) + 64 + WIDTH)
      ) register (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .advance(advance),
        .valid_in(stage_valid[PREVIOUS]),
        .data_in({stage_tuple[PREVIOUS], stage_key[PREVIOUS], path_next}),
        .valid(stage_valid[stage]),
        .data({stage_tuple[stage], stage_key[stage], stage_path[stage][WIDTH-1:0]})
      );
    end else begin : with_leaf
      rp_stage #(
        .WIDTH($bits(tuple_t) + WIDTH)
      ) register (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .advance(advance),
        .valid_in(stage_valid[PREVIOUS]),
        .data_in({stage_tuple[PREVIOUS], path_next}),
        .valid(stage_valid[stage]),
        .data({stage_tuple[stage], stage_path[stage][WIDTH-1:0]})
      );
    end
  end

  assign valid = stage_valid[LAST];
  assign tuple = stage_tuple[LAST];
  assign leaf = stage_path[LAST];

  // Status
  always_comb begin
    occupied = 1'b0;
    count_busy = '0;
    table_busy = '0;
    for (int stage = FIRST; stage <= LAST; stage++) begin
      occupied |= stage_valid[stage];
      count_busy[stage_tuple[stage].count_sel] |= stage_valid[stage];
      table_busy[stage_tuple[stage].table_sel] |= stage_valid[stage];
    end
  end

endmodule
