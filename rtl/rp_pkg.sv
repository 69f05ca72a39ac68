// Subiaco-RP constants and types

package rp_pkg;

  // Sizing
  localparam int N_LANES = 8;

  // Lane pipeline
  localparam int LANE_DEPTH = 18;
  localparam int CNT_READ_LATENCY = 3;

  // Cycles from rst_n rising at the lane port until sts_init_done is high
  localparam int INIT_CYCLES = 257;

  // Cycles from cfg_pause rising at the lane port until sts_paused_empty counts every tuple that
  // in_ready still let in
  localparam int LANE_PAUSE_DELAY = 3;

  // Key types
  localparam logic [1:0] KEY_UNSIGNED = 2'd0;
  localparam logic [1:0] KEY_SIGNED = 2'd1;
  localparam logic [1:0] KEY_FLOAT = 2'd2;
  localparam logic [1:0] KEY_STRING = 2'd3;

  // Search tree
  localparam int LEVELS = 9;
  localparam int FLOP_LEVELS = 5;
  localparam int LEAVES = 512;
  localparam int SPLITTERS = 511;
  localparam int FLOP_SPLITTERS = 31;
  localparam int PARTITIONS = 32;

  // Leaf counters
  localparam int COUNT_WIDTH = 32;
  localparam int COUNT_WORDS = 128;

  // Remap entries, four to a 64-bit word
  localparam int ENTRY_WIDTH = 16;
  localparam int MAP_WORDS = 128;
  localparam int ENTRY_BASE_LSB = 0;
  localparam int ENTRY_SPAN_LSB = 5;

  // Tuple as it travels down the lane
  typedef struct packed {
    logic count_sel;
    logic table_sel;
    logic clear;
    logic [63:0] key;
    logic [63:0] rid;
  } tuple_t;

  // Splitter of node n at level l in the uniform tree: (2n+1) * 2^(63-l)
  function automatic logic [63:0] uniform_splitter(input int level, input int node);
    logic [63:0] value;
    value = 64'(2 * node + 1);
    return value << (63 - level);
  endfunction

endpackage
