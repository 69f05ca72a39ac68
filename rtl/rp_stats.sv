// Per-partition tuple statistics.
// Every lane's output tap gives the partition and count select of each tuple that leaves the lane.
// We register the taps with their partition decoded, count the hits on each of the 64 (partition,
// select) counters in the next cycle, and add that count (0 to N_LANES) in the third, saturating at
// 2^48-1. When the count select flips, the counters of the new select are cleared, because they hold
// the epoch before last.
module rp_stats
  import rp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     count_sel,

  input  logic [N_LANES-1:0]       lane_out_fire,
  input  logic [N_LANES-1:0][4:0]  lane_out_part,
  input  logic [N_LANES-1:0]       lane_out_sel,

  input  logic                     read_last,
  input  logic [31:0]              read_select,
  output logic [47:0]              read_data
);

  localparam int Partitions = 32;
  localparam int HitWidth = $clog2(N_LANES + 1);

  // Output taps, partition decoded on capture
  logic [N_LANES-1:0][Partitions-1:0] tap_hit;
  logic [N_LANES-1:0]                 tap_sel;

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_LANES; j++) begin
      for (int p = 0; p < Partitions; p++) begin
        tap_hit[j][p] <= rst_n & lane_out_fire[j] & (lane_out_part[j] == 5'(p));
      end
    end
    tap_sel <= lane_out_sel;
  end

  // Select tracking and bank clear
  logic       current_sel;
  logic       read_sel;
  logic [1:0] clear_bank;

  // The read view switches at the edge that clears the new bank, so a read never sees the old epoch
  // under the new select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_sel <= 1'b0;
      read_sel    <= 1'b0;
      clear_bank  <= 2'b00;
    end else begin
      current_sel   <= count_sel;
      read_sel      <= current_sel;
      clear_bank[0] <= (count_sel != current_sel) & ~count_sel;
      clear_bank[1] <= (count_sel != current_sel) & count_sel;
    end
  end

  // Counters
  logic [47:0] count_value [Partitions][2];

  for (genvar p = 0; p < Partitions; p++) begin : g_part
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [HitWidth-1:0] hits_next;
      logic [HitWidth-1:0] hits;
      logic                gate_enable;
      logic                count_clk;
      logic [8:0]          low_sum;
      logic [39:0]         high_next;
      logic                high_full;
      logic [47:0]         value;

      always_comb begin
        hits_next = '0;
        for (int j = 0; j < N_LANES; j++) begin
          hits_next = hits_next + HitWidth'(tap_hit[j][p] & (tap_sel[j] == 1'(b)));
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hits <= '0;
        end else begin
          hits <= hits_next;
        end
      end

      // Gate opens on a hit, a clear or reset
      assign gate_enable = (hits != '0) | clear_bank[b] | ~rst_n;

      rp_icg u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      // Carry select: the low byte adds the hits, the upper bits take +1 on its carry
      assign low_sum   = {1'b0, value[7:0]} + 9'(hits);
      assign high_next = value[47:8] + 40'd1;
      assign high_full = &value[47:8];

      always_ff @(posedge count_clk) begin
        if (!rst_n || clear_bank[b]) begin
          value <= '0;
        end else if (!low_sum[8]) begin
          value[7:0] <= low_sum[7:0];
        end else if (high_full) begin
          value <= '1;
        end else begin
          value <= {high_next, low_sum[7:0]};
        end
      end

      assign count_value[p][b] = value;
    end
  end

  // Register read
  // The partition select is one-hot, and each bank is muxed before the bank choice.
  logic             read_bank;
  logic [1:0][47:0] bank_data;

  assign read_bank = read_last ^ read_sel;

  always_comb begin
    bank_data = '0;
    for (int p = 0; p < Partitions; p++) begin
      for (int b = 0; b < 2; b++) begin
        bank_data[b] = bank_data[b] | (count_value[p][b] & {48{read_select[p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bank_data[read_bank];
  end

endmodule
