// Subiaco-RP top: eight partitioner lanes with the rebalancer, statistics and registers
module subiaco_rp
  import rp_pkg::*;
(
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*N_LANES+7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*N_LANES+7:0]   scan_out,

  // Tuple in
  input  logic [N_LANES-1:0]     tin_valid,
  output logic [N_LANES-1:0]     tin_ready,
  input  logic [64*N_LANES-1:0]  tin_key,
  input  logic [64*N_LANES-1:0]  tin_rid,

  // Tuple out
  output logic [N_LANES-1:0]     tout_valid,
  input  logic [N_LANES-1:0]     tout_ready,
  output logic [64*N_LANES-1:0]  tout_key,
  output logic [64*N_LANES-1:0]  tout_rid,
  output logic [5*N_LANES-1:0]   tout_part,

  // AXI4-Lite slave
  input  logic [11:0]            s_axil_awaddr,
  input  logic [2:0]             s_axil_awprot,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic [2:0]             s_axil_arprot,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready
);

  // Resets
  logic [N_LANES-1:0] lane_rst_n;
  logic [N_LANES-1:0] io_rst_n;
  logic               epoch_rst_n;
  logic               rebal_rst_n;
  logic               stats_rst_n;
  logic               regs_rst_n;
  logic               axi_if_rst_n;

  rp_reset u_reset (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .lane_rst_n   (lane_rst_n),
    .io_rst_n     (io_rst_n),
    .epoch_rst_n  (epoch_rst_n),
    .rebal_rst_n  (rebal_rst_n),
    .stats_rst_n  (stats_rst_n),
    .regs_rst_n   (regs_rst_n),
    .axi_if_rst_n (axi_if_rst_n)
  );

  // Top scan chains are stitched after placement
  assign scan_out[8*N_LANES+7:8*N_LANES] = 8'd0;

  // Lane nets
  logic [N_LANES-1:0]        in_valid;
  logic [N_LANES-1:0]        in_ready;
  logic [N_LANES-1:0][63:0]  in_key;
  logic [N_LANES-1:0][63:0]  in_rid;
  logic [N_LANES-1:0]        out_valid;
  logic [N_LANES-1:0]        out_ready;
  logic [N_LANES-1:0][63:0]  out_key;
  logic [N_LANES-1:0][63:0]  out_rid;
  logic [N_LANES-1:0][4:0]   out_part;
  logic [N_LANES-1:0][1:0]   cfg_key_type;
  logic [N_LANES-1:0]        cfg_pause;
  logic [N_LANES-1:0]        cfg_split_write;
  logic [8:0]                split_index;
  logic [63:0]               split_data;
  logic [N_LANES-1:0]        reb_count_sel;
  logic [N_LANES-1:0]        reb_table_sel;
  logic [N_LANES-1:0]        reb_cnt_read;
  logic [N_LANES-1:0]        reb_cnt_clear;
  logic [N_LANES-1:0][7:0]   reb_cnt_addr;
  logic [N_LANES-1:0][63:0]  reb_cnt_data;
  logic [N_LANES-1:0]        reb_map_write;
  logic [N_LANES-1:0][6:0]   reb_map_addr;
  logic [N_LANES-1:0][63:0]  reb_map_data;
  logic [N_LANES-1:0][3:0]   reb_map_mask;
  logic [N_LANES-1:0]        sts_init_done;
  logic [N_LANES-1:0]        sts_paused_empty;
  logic [N_LANES-1:0]        sts_count_drained;
  logic [N_LANES-1:0]        sts_count_drained_sel;
  logic [N_LANES-1:0]        sts_table_drained;
  logic [N_LANES-1:0]        sts_table_drained_sel;
  logic [N_LANES-1:0]        sts_out_fire;
  logic [N_LANES-1:0][4:0]   sts_out_part;
  logic [N_LANES-1:0]        sts_out_sel;
  logic                      all_init_done;

  // Lanes and their pin registers
  for (genvar j = 0; j < N_LANES; j++) begin : g_lane
    rp_tuple_io u_io (
      .clk        (clk),
      .rst_n      (io_rst_n[j]),
      .accept     (all_init_done),
      .tin_valid  (tin_valid[j]),
      .tin_ready  (tin_ready[j]),
      .tin_key    (tin_key[64*j +: 64]),
      .tin_rid    (tin_rid[64*j +: 64]),
      .in_valid   (in_valid[j]),
      .in_ready   (in_ready[j]),
      .in_key     (in_key[j]),
      .in_rid     (in_rid[j]),
      .out_valid  (out_valid[j]),
      .out_ready  (out_ready[j]),
      .out_key    (out_key[j]),
      .out_rid    (out_rid[j]),
      .out_part   (out_part[j]),
      .tout_valid (tout_valid[j]),
      .tout_ready (tout_ready[j]),
      .tout_key   (tout_key[64*j +: 64]),
      .tout_rid   (tout_rid[64*j +: 64]),
      .tout_part  (tout_part[5*j +: 5])
    );

    rp_lane u_lane (
      .clk                   (clk),
      .rst_n                 (lane_rst_n[j]),
      .scan_en               (scan_en),
      .scan_in               (scan_in[8*j +: 8]),
      .scan_out              (scan_out[8*j +: 8]),
      .in_valid              (in_valid[j]),
      .in_ready              (in_ready[j]),
      .in_key                (in_key[j]),
      .in_rid                (in_rid[j]),
      .out_valid             (out_valid[j]),
      .out_ready             (out_ready[j]),
      .out_key               (out_key[j]),
      .out_rid               (out_rid[j]),
      .out_part              (out_part[j]),
      .cfg_key_type          (cfg_key_type[j]),
      .cfg_pause             (cfg_pause[j]),
      .cfg_split_write       (cfg_split_write[j]),
      .cfg_split_index       (split_index),
      .cfg_split_data        (split_data),
      .reb_count_sel         (reb_count_sel[j]),
      .reb_table_sel         (reb_table_sel[j]),
      .reb_cnt_read          (reb_cnt_read[j]),
      .reb_cnt_clear         (reb_cnt_clear[j]),
      .reb_cnt_addr          (reb_cnt_addr[j]),
      .reb_cnt_data          (reb_cnt_data[j]),
      .reb_map_write         (reb_map_write[j]),
      .reb_map_addr          (reb_map_addr[j]),
      .reb_map_data          (reb_map_data[j]),
      .reb_map_mask          (reb_map_mask[j]),
      .sts_init_done         (sts_init_done[j]),
      .sts_paused_empty      (sts_paused_empty[j]),
      .sts_count_drained     (sts_count_drained[j]),
      .sts_count_drained_sel (sts_count_drained_sel[j]),
      .sts_table_drained     (sts_table_drained[j]),
      .sts_table_drained_sel (sts_table_drained_sel[j]),
      .sts_out_fire          (sts_out_fire[j]),
      .sts_out_part          (sts_out_part[j]),
      .sts_out_sel           (sts_out_sel[j])
    );
  end

  // Epoch and swap markers
  logic        epoch_cmd;
  logic [31:0] epoch_len;
  logic        swap_req;
  logic        count_sel;
  logic        table_sel;
  logic        epoch_marker;
  logic        rebal_busy;
  logic        epoch_pending;
  logic [31:0] epoch_count;
  logic [31:0] swap_count;
  logic [31:0] epoch_deferred;

  rp_epoch u_epoch (
    .clk            (clk),
    .rst_n          (epoch_rst_n),
    .epoch_cmd      (epoch_cmd),
    .epoch_len      (epoch_len),
    .swap_req       (swap_req),
    .count_sel      (count_sel),
    .table_sel      (table_sel),
    .epoch_marker   (epoch_marker),
    .rebal_busy     (rebal_busy),
    .epoch_pending  (epoch_pending),
    .epoch_count    (epoch_count),
    .swap_count     (swap_count),
    .epoch_deferred (epoch_deferred),
    .lane_count_sel (reb_count_sel),
    .lane_table_sel (reb_table_sel)
  );

  // Rebalancer
  logic [31:0] rebal_cycles;
  logic [43:0] last_total;

  rp_rebalancer u_rebalancer (
    .clk                    (clk),
    .rst_n                  (rebal_rst_n),
    .epoch_marker           (epoch_marker),
    .count_sel              (count_sel),
    .table_sel              (table_sel),
    .swap_req               (swap_req),
    .lane_count_drained     (sts_count_drained),
    .lane_count_drained_sel (sts_count_drained_sel),
    .lane_table_drained     (sts_table_drained),
    .lane_table_drained_sel (sts_table_drained_sel),
    .lane_cnt_read          (reb_cnt_read),
    .lane_cnt_clear         (reb_cnt_clear),
    .lane_cnt_addr          (reb_cnt_addr),
    .lane_cnt_data          (reb_cnt_data),
    .lane_map_write         (reb_map_write),
    .lane_map_addr          (reb_map_addr),
    .lane_map_data          (reb_map_data),
    .lane_map_mask          (reb_map_mask),
    .rebal_cycles           (rebal_cycles),
    .last_total             (last_total)
  );

  // Statistics
  logic        stat_read_last;
  logic [31:0] stat_read_select;
  logic [47:0] stat_read_data;

  rp_stats u_stats (
    .clk           (clk),
    .rst_n         (stats_rst_n),
    .scan_en       (scan_en),
    .count_sel     (count_sel),
    .lane_out_fire (sts_out_fire),
    .lane_out_part (sts_out_part),
    .lane_out_sel  (sts_out_sel),
    .read_last     (stat_read_last),
    .read_select   (stat_read_select),
    .read_data     (stat_read_data)
  );

  // Registers
  rp_regs u_regs (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_if_rst_n),
    .clk               (clk),
    .rst_n             (regs_rst_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .lane_init_done    (sts_init_done),
    .lane_paused_empty (sts_paused_empty),
    .all_init_done     (all_init_done),
    .lane_key_type     (cfg_key_type),
    .lane_pause        (cfg_pause),
    .lane_split_write  (cfg_split_write),
    .split_index       (split_index),
    .split_data        (split_data),
    .epoch_cmd         (epoch_cmd),
    .epoch_len         (epoch_len),
    .rebal_busy        (rebal_busy),
    .epoch_pending     (epoch_pending),
    .count_sel         (count_sel),
    .table_sel         (table_sel),
    .epoch_count       (epoch_count),
    .swap_count        (swap_count),
    .epoch_deferred    (epoch_deferred),
    .rebal_cycles      (rebal_cycles),
    .last_total        (last_total),
    .stat_read_last    (stat_read_last),
    .stat_read_select  (stat_read_select),
    .stat_read_data    (stat_read_data)
  );

endmodule
