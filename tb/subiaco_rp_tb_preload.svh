// Counts near their limits, set through the RTL preload top; included into the testbench module

  // Preload requests. Only subiaco_rp_preload_tb, which instantiates this bench, serves them, by
  // writing the design's own registers and SRAM words. No run of the sign-off list asks for one,
  // because the bench there must keep to the ports and also runs on netlists.
  localparam int PRELOAD_COUNTER = 0;
  localparam int PRELOAD_STATISTICS = 1;
  localparam int PRELOAD_REBALANCE = 2;

  // Bits start at 0, and the preload top sets preload_present at time 0
  bit preload_present;
  bit preload_request;
  bit preload_done;
  int preload_kind;
  int preload_lane;
  int preload_bank;
  int preload_index;
  longint unsigned preload_value;

  task automatic preload_start(int kind, int lane, int bank, int index, longint unsigned value);
    preload_kind = kind;
    preload_lane = lane;
    preload_bank = bank;
    preload_index = index;
    preload_value = value;
    preload_done = 0;
    preload_request = 1;
  endtask

  task automatic preload_wait(string what, int limit = 2000);
    longint start;
    start = cycle;
    while (!preload_done && cycle - start < limit) @(negedge clk);
    if (!preload_done) fail($sformatf("preload of %s not served", what));
    preload_request = 0;
    @(negedge clk);
  endtask

  // Leaf counter of one lane in the bank pair of the current count select
  task automatic preload_counter(int lane, int leaf, longint unsigned value);
    @(negedge clk);
    preload_start(PRELOAD_COUNTER, lane, 2 * int'(ref_model.count_sel) + leaf / 256, leaf % 256, value);
    preload_wait($sformatf("lane %0d leaf %0d", lane, leaf));
    ref_model.counts[lane][ref_model.count_sel][leaf] = value;
  endtask

  // Statistics count of a partition in one bank (the count select that its tuples carry)
  task automatic preload_statistics(int bank, int partition, longint unsigned value);
    @(negedge clk);
    preload_start(PRELOAD_STATISTICS, 0, bank, partition, value);
    preload_wait($sformatf("statistics bank %0d partition %0d", bank, partition));
    ref_model.stats[bank][partition] = value;
  endtask

  // Keys of one partition under the uniform map and the unsigned key type
  function automatic logic [63:0] partition_key(int partition);
    return {5'(partition), 59'(rng.next64())};
  endfunction

  // Each LO with its own latch: a read of another counter between LO and HI leaves HI as latched
  task automatic latch_pairs(string tag);
    logic [31:0] low;
    logic [31:0] other;
    logic [31:0] high;
    logic [11:0] base [2];
    longint unsigned expected;
    base = '{REG_STAT_CUR, REG_STAT_LAST};
    for (int kind = 0; kind < 2; kind++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        expected = kind ? ref_model.stat_last(p) : ref_model.stat_current(p);
        read_reg(base[kind] + 12'(8 * p), low);
        read_reg(base[1 - kind] + 12'(8 * ((p + 7) % PARTITIONS)), other);
        read_reg(base[kind] + 12'(8 * p + 4), high);
        if ({high, low} !== {16'b0, expected[47:0]}) begin
          fail($sformatf("%s: %s[%0d] reads HI %h LO %h around another read, expected %h", tag,
                         kind ? "STAT_LAST" : "STAT_CUR", p, high, low, expected));
        end
      end
    end
  endtask

  // The count changes between a LO read and its HI read, with no other read between them: HI still
  // returns the upper bits of the LO sample. The preload puts the old count back afterwards.
  task automatic latch_holds();
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] base [2];
    longint unsigned original;
    bit bank;
    base = '{REG_STAT_CUR, REG_STAT_LAST};
    for (int kind = 0; kind < 2; kind++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bank = kind ? !ref_model.count_sel : ref_model.count_sel;
        original = ref_model.stats[bank][p];
        read_reg(base[kind] + 12'(8 * p), low);
        preload_statistics(bank, p, {~original[47:32], original[31:0]});
        read_reg(base[kind] + 12'(8 * p + 4), high);
        preload_statistics(bank, p, original);
        if ({high, low} !== {16'b0, original[47:0]}) begin
          fail($sformatf("%s[%0d] reads HI %h after its upper bits changed, LO %h, expected %h",
                         kind ? "STAT_LAST" : "STAT_CUR", p, high, low, original));
        end
      end
    end
  endtask

  // DR-14 and the saturation of leaf counters: counts preloaded near their limits, then driven across
  // them by tuples and read at the ports
  task automatic test_saturation();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rebal;
    longint unsigned value;
    longint unsigned last_value;
    int below;
    int above;
    int pattern [N][$];
    watchdog_cycles = 40000;
    if (!preload_present) begin
      fail("the saturation run needs the RTL preload top, subiaco_rp_preload_tb");
      return;
    end
    reset_all();

    // Statistics: every counter with upper bits of its own, some next to a carry or the limit
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PARTITIONS; p++) preload_statistics(b, p, {16'(16'h0101 * (2 * p + b + 1)), 32'(32'h0100_0000 * p + 1000 * b)});
    end
    preload_statistics(0, 1, 64'h0000_0000_FFFF_FFFD);
    preload_statistics(0, 2, 64'h0000_0000_FFFF_FF7F);
    preload_statistics(0, 3, STAT_MAX - 2);
    preload_statistics(0, 4, STAT_MAX);
    preload_statistics(0, 5, 64'h0000_FFFF_FFFF_FF02);
    preload_statistics(0, 6, 64'h0000_00FF_FFFF_FFFE);
    preload_statistics(0, 7, 64'h0000_7FFF_FFFF_FFFE);
    check_stats();
    latch_pairs("preloaded");
    latch_holds();
    abandoned_latch_reads();

    // Tuples across each carry and into the limit, eight lanes in step
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 40; i++) key_queue[j].push_back(partition_key(1 + i % 7));
    end
    start_traffic(100);
    run_until_sent();
    checkpoint("across the carries", 1);
    if (ref_model.stat_current(3) != STAT_MAX || ref_model.stat_current(4) != STAT_MAX) fail("statistics limit not reached in the reference");
    latch_pairs("across the carries");

    // A carry from bit 31 to bit 32 under reads: every LO and HI pair is one sample, so the count
    // read never falls and never skips by a carry
    preload_statistics(0, 9, 64'h0000_0000_FFFF_FE00);
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 120; i++) key_queue[j].push_back(partition_key(9));
    end
    start_traffic(100);
    below = 0;
    above = 0;
    last_value = 64'h0000_0000_FFFF_FE00;
    for (int k = 0; k < 24; k++) begin
      read_reg(REG_STAT_CUR + 12'(8 * 9), low);
      read_reg(REG_STAT_CUR + 12'(8 * 9 + 4), high);
      value = {high[15:0], low};
      if (high[31:16] !== '0 || value < last_value || value > 64'h0000_0000_FFFF_FE00 + 64'(8 * 120)) begin
        fail($sformatf("STAT_CUR[9] read %h after %h during the carry", value, last_value));
      end
      if (value < 64'h1_0000_0000) below++;
      else above++;
      last_value = value;
    end
    run_until_sent();
    wait_empty();
    $display("NOTE %s: STAT_CUR[9] read %0d times below 2^32 and %0d times above it under traffic", test_name, below, above);
    if (below == 0 || above == 0) fail("no pair of reads on either side of the carry from bit 31");
    checkpoint("statistics", 1);

    // The saturated bank becomes STAT_LAST at the marker, the new one starts from zero
    epoch_command();
    wait_swaps(1);
    checkpoint("statistics closed", 1);
    latch_pairs("after the marker");

    // Leaf counters: leaf 100 at or near its limit in every lane, 101 and 102 beside it, and 400 to
    // 402 in half the lanes, so that the merged count of leaf 100 takes 35 bits and T 37
    for (int j = 0; j < N; j++) begin
      preload_counter(j, 100, COUNT_MAX - longint'(3 * j));
      preload_counter(j, 101, COUNT_MAX - 2);
      preload_counter(j, 102, COUNT_MAX - 1);
      if (j % 2 == 0) preload_counter(j, 400, COUNT_MAX - 4);
      if (j % 4 == 1) preload_counter(j, 401, COUNT_MAX - 40);
      if (j == 3) preload_counter(j, 402, 64'h0000_0000_8000_0000);
    end

    // Periods 1 to 4, so that each forward path meets the limit
    pattern[0] = '{100};
    pattern[1] = '{100, 101};
    pattern[2] = '{100, 101, 102};
    pattern[3] = '{100, 101, 102, 402};
    pattern[4] = '{400};
    pattern[5] = '{401, 100};
    pattern[6] = '{400, 101, 102};
    pattern[7] = '{100, 100, 102, 400};
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 60; i++) key_queue[j].push_back(key_for_leaf(pattern[j][i % pattern[j].size()]));
    end
    valid_mask[3] = 32'h5;
    valid_period[3] = 3;
    start_traffic(100);
    run_until_sent();
    wait_empty();
    stop_traffic();

    // T is no longer the number of tuples, so the marker is located by its stated edge alone and
    // LAST_TOTAL is compared with the reference's T
    split_by_edge = 1;
    epoch_command();
    wait_swaps(2);
    checkpoint("leaf counters at the limit", 1);
    split_by_edge = 0;
    if (ref_model.last_total < 64'h0000_0010_0000_0000) fail($sformatf("T %h below 2^36 in the reference", ref_model.last_total));
    $display("NOTE %s: T of the saturated epoch %h", test_name, ref_model.last_total);
    probe_map();
    checkpoint("map of the saturated epoch", 1);

    // Pass 2 cleared the saturated words, so the next T counts only the probe
    epoch_command();
    wait_swaps(3);
    checkpoint("after the clears", 1);
    if (ref_model.last_total != LEAVES * N) fail($sformatf("T %0d after the clears", ref_model.last_total));

    // Rebalance cycle count across bit 16: the preload top adds 0xFF00 to the running count
    epoch_command();
    wait_swaps(4);
    read_reg(REG_REBAL_CYCLES, rebal);
    @(negedge clk);
    preload_start(PRELOAD_REBALANCE, 0, 0, 0, 64'h0000_FF00);
    rebalance_cycles_offset = 64'h0000_FF00;
    epoch_command();
    preload_wait("rebalance cycles");
    wait_swaps(5);
    expect_reg(REG_REBAL_CYCLES, rebal + 32'h0000_FF00, "REBAL_CYCLES with 0xFF00 added");
    checkpoint("rebalance count", 1);
    rebalance_cycles_offset = 0;
  endtask

  // A read abandoned by axi_rst_n returns nothing, so it must not load the latch of its LO: a later
  // HI read returns the upper bits of the last LO read whose rvalid rose. Each trial reads LO,
  // changes the upper bits by preload, and holds a second LO read behind a waiting ID read when
  // axi_rst_n is asserted.
  task automatic abandoned_latch_reads();
    int ready_edges [5];
    real phases [5];
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] expected;
    longint unsigned original;
    int partition;
    int rose_edge;
    bit bank;
    ready_edges = '{3, 1, 2, 4, 5};
    phases = '{0.2, 0.8, 1.3, 1.9, 0.45};
    bank = ref_model.count_sel;
    foreach (ready_edges[t]) begin
      partition = 11 + t;
      original = ref_model.stats[bank][partition];
      read_reg(REG_STAT_CUR + 12'(8 * partition), low);
      preload_statistics(bank, partition, {~original[47:32], original[31:0]});
      access_behind_response(1, REG_STAT_CUR + 12'(8 * partition), 32'h0, ready_edges[t], phases[t], rose_edge);
      read_reg(REG_STAT_CUR + 12'(8 * partition + 4), high);
      preload_statistics(bank, partition, original);
      expected = rose_edge > 0 ? ~original[47:32] : original[47:32];
      $display("NOTE %s: STAT_CUR_LO[%0d] read held behind a response, axi_rst_n, rready first high at edge %0d: rvalid %s",
               test_name, partition, ready_edges[t], rose_edge > 0 ? $sformatf("rose at edge %0d", rose_edge) : "never rose");
      if (high !== {16'b0, expected}) begin
        fail($sformatf("STAT_CUR_HI[%0d] reads %h after a LO read abandoned by axi_rst_n (rready at edge %0d, rvalid %s), expected %h",
                       partition, high, ready_edges[t], rose_edge > 0 ? "rose" : "never rose", expected));
      end
    end
  endtask
