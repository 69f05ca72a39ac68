// One partitioner lane: tuple in, normalize, search, count, remap and spray, tuple out.
// The tuple pipeline holds as a whole on one registered advance signal, which enables every stage's
// clock gate and every SRAM read on the tuple path. Rebalancer traffic, the select inputs and the
// status outputs run every cycle. After reset the lane writes its counters, remap tables and splitters
// before it raises init done and accepts tuples.

module rp_lane
  import rp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_key,
  input  logic [63:0] in_rid,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_key,
  output logic [63:0] out_rid,
  output logic [4:0] out_part,

  input  logic [1:0] cfg_key_type,
  input  logic cfg_pause,
  input  logic cfg_split_write,
  input  logic [8:0] cfg_split_index,
  input  logic [63:0] cfg_split_data,

  input  logic reb_count_sel,
  input  logic reb_table_sel,
  input  logic reb_cnt_read,
  input  logic reb_cnt_clear,
  input  logic [7:0] reb_cnt_addr,
  output logic [63:0] reb_cnt_data,
  input  logic reb_map_write,
  input  logic [6:0] reb_map_addr,
  input  logic [63:0] reb_map_data,
  input  logic [3:0] reb_map_mask,

  output logic sts_init_done,
  output logic sts_paused_empty,
  output logic sts_count_drained,
  output logic sts_count_drained_sel,
  output logic sts_table_drained,
  output logic sts_table_drained_sel,
  output logic sts_out_fire,
  output logic [4:0] sts_out_part,
  output logic sts_out_sel
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Port registers
  logic [1:0] key_type;
  logic pause;
  logic split_write;
  logic [8:0] split_index;
  logic [63:0] split_data;
  logic count_sel;
  logic table_sel;
  logic cnt_read;
  logic cnt_clear;
  logic [7:0] cnt_address;
  logic map_write;
  logic [6:0] map_address;
  logic [63:0] map_data;
  logic [3:0] map_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      pause <= 1'b0;
      split_write <= 1'b0;
      count_sel <= 1'b0;
      table_sel <= 1'b0;
      cnt_read <= 1'b0;
      map_write <= 1'b0;
    end else begin
      pause <= cfg_pause;
      split_write <= cfg_split_write;
      count_sel <= reb_count_sel;
      table_sel <= reb_table_sel;
      cnt_read <= reb_cnt_read;
      map_write <= reb_map_write;
    end
    key_type <= cfg_key_type;
    split_index <= cfg_split_index;
    split_data <= cfg_split_data;
    cnt_clear <= reb_cnt_clear;
    cnt_address <= reb_cnt_addr;
    map_address <= reb_map_addr;
    map_data <= reb_map_data;
    map_mask <= reb_map_mask;
  end

  // Initialization: 256 write cycles cover the deepest SRAM
  logic [7:0] init_address;
  logic init_done;
  logic init_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 8'd1;
      init_done <= &init_address;
    end
  end

  assign init_write = ~init_done & ~reset;

  // Pipeline control
  logic advance;
  logic advance_next;
  logic accept;
  logic empty;
  logic split_accept;

  assign accept = init_done & ~pause;
  assign split_accept = split_write & pause & init_done & empty;

  // Cycle 0
  logic valid1;
  tuple_t tuple1;
  logic in_occupied;
  logic [1:0] in_count_busy;
  logic [1:0] in_table_busy;

  rp_lane_in lane_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .advance_next(advance_next),
    .accept(accept),
    .count_sel(count_sel),
    .table_sel(table_sel),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_key(in_key),
    .in_rid(in_rid),
    .valid(valid1),
    .tuple(tuple1),
    .occupied(in_occupied),
    .count_busy(in_count_busy),
    .table_busy(in_table_busy)
  );

  // Cycle 1
  logic valid2;
  tuple_t tuple2;
  logic [63:0] norm_key2;
  logic [1:0] norm_count_busy;
  logic [1:0] norm_table_busy;

  rp_norm norm (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .key_type(key_type),
    .valid_in(valid1),
    .tuple_in(tuple1),
    .valid(valid2),
    .tuple(tuple2),
    .norm_key(norm_key2),
    .count_busy(norm_count_busy),
    .table_busy(norm_table_busy)
  );

  // Cycles 2 to 14
  logic valid15;
  tuple_t tuple15;
  logic [8:0] leaf15;
  logic search_occupied;
  logic [1:0] search_count_busy;
  logic [1:0] search_table_busy;

  rp_search search (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .valid_in(valid2),
    .tuple_in(tuple2),
    .norm_key_in(norm_key2),
    .valid(valid15),
    .tuple(tuple15),
    .leaf(leaf15),
    .split_write(split_accept),
    .split_index(split_index),
    .split_data(split_data),
    .init_write(init_write),
    .init_address(init_address),
    .occupied(search_occupied),
    .count_busy(search_count_busy),
    .table_busy(search_table_busy)
  );

  // Cycles 15 and 16
  logic valid16;
  tuple_t tuple16;
  logic [8:0] leaf16;
  logic [9:0] entry16;
  logic [1:0] remap_count_busy;

  rp_remap remap (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .table_sel(table_sel),
    .valid_in(valid15),
    .tuple_in(tuple15),
    .leaf_in(leaf15),
    .valid(valid16),
    .tuple(tuple16),
    .leaf(leaf16),
    .entry(entry16),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data),
    .map_mask(map_mask),
    .init_write(init_write),
    .init_address(init_address),
    .count_busy(remap_count_busy)
  );

  logic counters_occupied;
  logic [1:0] counters_count_busy;

  rp_counters counters (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .count_sel(count_sel),
    .valid15(valid15),
    .count_sel15(tuple15.count_sel),
    .leaf15(leaf15),
    .valid16(valid16),
    .count_sel16(tuple16.count_sel),
    .leaf16(leaf16),
    .cnt_read(cnt_read),
    .cnt_clear(cnt_clear),
    .cnt_address(cnt_address),
    .cnt_data(reb_cnt_data),
    .init_write(init_write),
    .init_address(init_address),
    .occupied(counters_occupied),
    .count_busy(counters_count_busy)
  );

  logic [4:0] partition16;

  rp_spray spray (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .valid(valid16),
    .clear(tuple16.clear),
    .entry(entry16),
    .partition(partition16)
  );

  // Cycle 17
  logic out_occupied;
  logic [1:0] out_count_busy;

  rp_lane_out lane_out (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .advance_next(advance_next),
    .valid_in(valid16),
    .key(tuple16.key),
    .rid(tuple16.rid),
    .count_sel(tuple16.count_sel),
    .partition(partition16),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_key(out_key),
    .out_rid(out_rid),
    .out_part(out_part),
    .sts_out_fire(sts_out_fire),
    .sts_out_part(sts_out_part),
    .sts_out_sel(sts_out_sel),
    .occupied(out_occupied),
    .count_busy(out_count_busy)
  );

  // Status
  logic [1:0] count_busy;
  logic [1:0] table_busy;

  assign empty = ~(in_occupied | valid2 | search_occupied | valid16 | counters_occupied | out_occupied);

  // A tuple stays busy for its count select until it has left the output stage, because the
  // statistics count it only there and clear its bank at the epoch marker after the next swap.
  assign count_busy = in_count_busy | norm_count_busy | search_count_busy | remap_count_busy
                    | counters_count_busy | out_count_busy;
  assign table_busy = in_table_busy | norm_table_busy | search_table_busy;
  assign sts_init_done = init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_paused_empty <= 1'b0;
      sts_count_drained <= 1'b0;
      sts_count_drained_sel <= 1'b0;
      sts_table_drained <= 1'b0;
      sts_table_drained_sel <= 1'b0;
    end else begin
      sts_paused_empty <= pause & init_done & empty;
      sts_count_drained <= ~count_busy[~count_sel];
      sts_count_drained_sel <= ~count_sel;
      sts_table_drained <= ~table_busy[~table_sel];
      sts_table_drained_sel <= ~table_sel;
    end
  end

endmodule
