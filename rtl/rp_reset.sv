// Reset synchronizers and registered reset fan-out of the top
module rp_reset
  import rp_pkg::*;
(
  input  logic               clk,
  input  logic               axi_clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,
  output logic [N_LANES-1:0] lane_rst_n,
  output logic [N_LANES-1:0] io_rst_n,
  output logic               epoch_rst_n,
  output logic               rebal_rst_n,
  output logic               stats_rst_n,
  output logic               regs_rst_n,
  output logic               axi_if_rst_n
);

  logic core_sync_n;
  logic axi_sync_n;

  // Synchronizers
  rp_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  rp_sync u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  // Core reset copies, all one stage after the synchronizer
  always_ff @(posedge clk) begin
    lane_rst_n  <= {N_LANES{core_sync_n}};
    io_rst_n    <= {N_LANES{core_sync_n}};
    epoch_rst_n <= core_sync_n;
    rebal_rst_n <= core_sync_n;
    stats_rst_n <= core_sync_n;
    regs_rst_n  <= core_sync_n;
  end

  // AXI handshake reset
  always_ff @(posedge axi_clk) begin
    axi_if_rst_n <= axi_sync_n;
  end

endmodule
