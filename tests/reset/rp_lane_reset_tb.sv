// Four-state reset check of rp_lane: no control output is unknown after reset
module rp_lane_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  import rp_pkg::*;

  localparam realtime CLK_HALF = 450.45ps;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic in_valid;
  logic in_ready;
  logic [63:0] in_key;
  logic [63:0] in_rid;

  logic out_valid;
  logic out_ready;
  logic [63:0] out_key;
  logic [63:0] out_rid;
  logic [4:0] out_part;

  logic [1:0] cfg_key_type;
  logic cfg_pause;
  logic cfg_split_write;
  logic [8:0] cfg_split_index;
  logic [63:0] cfg_split_data;

  logic reb_count_sel;
  logic reb_table_sel;
  logic reb_cnt_read;
  logic reb_cnt_clear;
  logic [7:0] reb_cnt_addr;
  logic [63:0] reb_cnt_data;
  logic reb_map_write;
  logic [6:0] reb_map_addr;
  logic [63:0] reb_map_data;
  logic [3:0] reb_map_mask;

  logic sts_init_done;
  logic sts_paused_empty;
  logic sts_count_drained;
  logic sts_count_drained_sel;
  logic sts_table_drained;
  logic sts_table_drained_sel;
  logic sts_out_fire;
  logic [4:0] sts_out_part;
  logic sts_out_sel;

  rp_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_key(in_key),
    .in_rid(in_rid),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_key(out_key),
    .out_rid(out_rid),
    .out_part(out_part),
    .cfg_key_type(cfg_key_type),
    .cfg_pause(cfg_pause),
    .cfg_split_write(cfg_split_write),
    .cfg_split_index(cfg_split_index),
    .cfg_split_data(cfg_split_data),
    .reb_count_sel(reb_count_sel),
    .reb_table_sel(reb_table_sel),
    .reb_cnt_read(reb_cnt_read),
    .reb_cnt_clear(reb_cnt_clear),
    .reb_cnt_addr(reb_cnt_addr),
    .reb_cnt_data(reb_cnt_data),
    .reb_map_write(reb_map_write),
    .reb_map_addr(reb_map_addr),
    .reb_map_data(reb_map_data),
    .reb_map_mask(reb_map_mask),
    .sts_init_done(sts_init_done),
    .sts_paused_empty(sts_paused_empty),
    .sts_count_drained(sts_count_drained),
    .sts_count_drained_sel(sts_count_drained_sel),
    .sts_table_drained(sts_table_drained),
    .sts_table_drained_sel(sts_table_drained_sel),
    .sts_out_fire(sts_out_fire),
    .sts_out_part(sts_out_part),
    .sts_out_sel(sts_out_sel)
  );

  // Idle inputs
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_key = '0;
    in_rid = '0;
    out_ready = 1'b1;
    cfg_key_type = KEY_UNSIGNED;
    cfg_pause = 1'b0;
    cfg_split_write = 1'b0;
    cfg_split_index = '0;
    cfg_split_data = '0;
    reb_count_sel = 1'b0;
    reb_table_sel = 1'b0;
    reb_cnt_read = 1'b0;
    reb_cnt_clear = 1'b0;
    reb_cnt_addr = '0;
    reb_map_write = 1'b0;
    reb_map_addr = '0;
    reb_map_data = '0;
    reb_map_mask = '0;
  end

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Checks
  int failures = 0;
  int unknown_cycles = 0;
  int first_init_done = -1;
  int first_ready = -1;
  string reported[$];

  function automatic void unknown(string name, int cycle, string value);
    unknown_cycles++;
    if (!(name inside {reported})) begin
      reported.push_back(name);
      failures++;
      $display("X-CHECK rp_lane cycle %0d: %s is unknown (%s)", cycle, name, value);
    end
  endfunction

  `define CONTROL(signal) \
    if ($isunknown(signal)) unknown(`"signal`", cycle, $sformatf("%b", signal));

  `define DATA(signal, qualifier) \
    if (qualifier === 1'b1 && $isunknown(signal)) unknown(`"signal`", cycle, $sformatf("%b", signal));

  task automatic check_cycle(int cycle);
    `CONTROL(in_ready)
    `CONTROL(out_valid)
    `CONTROL(scan_out)
    `CONTROL(sts_init_done)
    `CONTROL(sts_paused_empty)
    `CONTROL(sts_count_drained)
    `CONTROL(sts_count_drained_sel)
    `CONTROL(sts_table_drained)
    `CONTROL(sts_table_drained_sel)
    `CONTROL(sts_out_fire)
    `DATA(sts_out_part, sts_out_fire)
    `DATA(sts_out_sel, sts_out_fire)
    `DATA(out_key, out_valid)
    `DATA(out_rid, out_valid)
    `DATA(out_part, out_valid)

    // No tuple is taken before initialization ends
    if (in_ready === 1'b1 && sts_init_done !== 1'b1) begin
      failures++;
      $display("X-CHECK rp_lane cycle %0d: in_ready is high before sts_init_done", cycle);
    end
    if (sts_init_done === 1'b1 && first_init_done < 0) begin
      first_init_done = cycle;
    end
    if (in_ready === 1'b1 && first_ready < 0) begin
      first_ready = cycle;
    end
  endtask

  // Reset, then one check per cycle, half a cycle after each rising edge
  initial begin
    rst_n = 1'b0;

    // A flop that is still unknown before the first edge shows that the run is four-state
    #1ps;
    if (!$isunknown(dut.reset)) begin
      failures++;
      $display("X-CHECK rp_lane: dut.reset is known before the first clock edge (not a four-state run)");
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
    end

    if (first_ready < 0) begin
      failures++;
      $display("X-CHECK rp_lane: in_ready not high within %0d cycles", CHECK_CYCLES);
    end
    $display("X-CHECK rp_lane: sts_init_done at cycle %0d, in_ready at cycle %0d, %0d unknown values in %0d cycles",
             first_init_done, first_ready, unknown_cycles, CHECK_CYCLES);
    if (failures == 0) begin
      $display("X-CHECK rp_lane PASS");
    end else begin
      $display("X-CHECK rp_lane FAIL (%0d findings)", failures);
      $error("rp_lane reset check failed");
    end
    $finish;
  end

endmodule
