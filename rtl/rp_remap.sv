// Lane cycles 15 and 16: remap table read, active and shadow table.
// A tuple reads the table named by its own table tag, so tuples in flight at a swap finish on the
// table they entered with. The rebalancer writes only the shadow table, the one that the current
// table select does not name.

module rp_remap
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic table_sel,

  input  logic valid_in,
  input  tuple_t tuple_in,
  input  logic [8:0] leaf_in,

  output logic valid,
  output tuple_t tuple,
  output logic [8:0] leaf,
  output logic [9:0] entry,

  input  logic map_write,
  input  logic [6:0] map_address,
  input  logic [63:0] map_data,
  input  logic [3:0] map_mask,
  input  logic init_write,
  input  logic [7:0] init_address,

  output logic [1:0] count_busy
);

  // Uniform map: leaf i goes to base i/16 with span 1
  logic [63:0] uniform_word;
  logic [63:0] mask_bits;

  assign uniform_word = {4{11'd0, init_address[6:2]}};

  for (genvar e = 0; e < 4; e++) begin : mask_expand
    assign mask_bits[16*e +: 16] = {16{map_mask[e]}};
  end

  // Tables
  logic init_table_write;
  logic [63:0] table_word [2];

  assign init_table_write = init_write & ~init_address[7];

  for (genvar t = 0; t < 2; t++) begin : tables
    rp_sram_rf128x64 memory (
      .clk(clk),
      .read(advance & valid_in & (tuple_in.table_sel == 1'(t))),
      .read_address(leaf_in[8:2]),
      .read_data(table_word[t]),
      .write(init_table_write | (map_write & (table_sel != 1'(t)))),
      .write_address(init_write ? init_address[6:0] : map_address),
      .write_data(init_write ? uniform_word : map_data),
      .write_mask(init_write ? {64{1'b1}} : mask_bits)
    );
  end

  // Cycle 16 register
  rp_stage #(
    .WIDTH($bits(tuple_t) + 9)
  ) stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .valid_in(valid_in),
    .data_in({tuple_in, leaf_in}),
    .valid(valid),
    .data({tuple, leaf})
  );

  // Entry of this leaf
  logic [63:0] word;

  assign word = table_word[tuple.table_sel];
  assign entry = word[ENTRY_WIDTH*leaf[1:0] +: 10];

  // Status
  assign count_busy[0] = valid & ~tuple.count_sel;
  assign count_busy[1] = valid & tuple.count_sel;

endmodule
