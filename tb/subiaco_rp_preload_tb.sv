// RTL-only top above the testbench: serves its preload requests by writing the design's registers
// and SRAM words directly, which no port and no netlist allows. Run with +test=saturation.
module subiaco_rp_preload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rp_tb_pkg::*;

  subiaco_rp_tb bench ();

  initial bench.preload_present = 1;

  // Requests a generate block cannot serve
  always @(posedge bench.preload_request) begin
    case (bench.preload_kind)
      bench.PRELOAD_COUNTER: begin
        if (bench.preload_lane >= LANES || bench.preload_bank >= 4 || bench.preload_index >= 256) begin
          bench.fail($sformatf("preload: no counter lane %0d bank %0d leaf %0d", bench.preload_lane, bench.preload_bank,
                               bench.preload_index));
        end
      end
      bench.PRELOAD_STATISTICS: begin
        if (bench.preload_bank >= 2 || bench.preload_index >= PARTITIONS) begin
          bench.fail($sformatf("preload: no statistics bank %0d partition %0d", bench.preload_bank, bench.preload_index));
        end
      end
      bench.PRELOAD_REBALANCE: begin
        // Once the passes of the next rebalance run, so that the drain does not reset the added count
        wait (bench.dut.u_rebalancer.cycles_running == 32'd1);
        wait (bench.dut.u_rebalancer.cycles_running > 32'd64);
        @(negedge bench.clk);
        bench.dut.u_rebalancer.cycles_running = bench.dut.u_rebalancer.cycles_running + 32'(bench.preload_value);
        $display("NOTE preload: rebalance count raised by %0d", bench.preload_value);
        bench.preload_done = 1;
      end
      default: bench.fail($sformatf("preload: unknown kind %0d", bench.preload_kind));
    endcase
  end

  // Leaf counters: bank {count select, leaf[8]}, word leaf[7:1], half leaf[0]
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always @(posedge bench.preload_request) begin
        if (bench.preload_kind == bench.PRELOAD_COUNTER && bench.preload_lane == j && bench.preload_bank == b) begin
          if (bench.preload_index % 2 == 0) begin
            bench.dut.g_lane[j].u_lane.counters.banks[b].memory.macro.memory[bench.preload_index / 2][31:0] = 32'(bench.preload_value);
          end else begin
            bench.dut.g_lane[j].u_lane.counters.banks[b].memory.macro.memory[bench.preload_index / 2][63:32] = 32'(bench.preload_value);
          end
          bench.preload_done = 1;
        end
      end
    end
  end

  // Statistics counts
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    for (genvar b = 0; b < 2; b++) begin : g_bank
      always @(posedge bench.preload_request) begin
        if (bench.preload_kind == bench.PRELOAD_STATISTICS && bench.preload_index == p && bench.preload_bank == b) begin
          bench.dut.u_stats.g_part[p].g_bank[b].value = 48'(bench.preload_value);
          bench.preload_done = 1;
        end
      end
    end
  end

endmodule
