// Runs of the subiaco_rp testbench, included into its module

  // Sustained workload: every tin_valid and tout_ready high, markers under traffic
  // DR-3: markers under full traffic, totals compared exactly
  // DR-15: rebalance cycles and epoch-to-swap against the bound
  // DR-18: latency figure
  task automatic test_workload();
    longint start;
    int steady;
    steady = 4000;
    watchdog_cycles = 20000;
    reset_all();

    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < steady + 200; i++) key_queue[j].push_back(skewed_key());
    end
    start_traffic(100);
    steady_markers = 1;
    start = cycle;
    window_from = start + TUPLE_LATENCY + 4;
    window_to = window_from + steady;

    // One epoch by command, then two by the timer, every swap under traffic
    run_for(100);
    epoch_command();
    wait_swaps(1);
    epoch_timer(1000);
    wait_swaps(3, 3000);
    epoch_timer(0);
    while (cycle < window_to) sync_markers();
    stop_traffic();
    steady_markers = 0;

    checkpoint("workload", 1);
    foreach (ref_model.swap_cut_cycle[s]) begin
      if (ref_model.swap_cut_cycle[s] < window_from || ref_model.swap_cut_cycle[s] >= window_to - TUPLE_LATENCY) begin
        fail($sformatf("swap %0d at tin edge %0d, outside the steady window %0d to %0d", s + 1,
                       ref_model.swap_cut_cycle[s], window_from, window_to));
      end
    end
    if (ref_model.swaps < 3) fail($sformatf("only %0d swaps in the steady window", ref_model.swaps));

    $display("FIGURE tuples_per_kcycle %0d", (window_tuples * 1000) / steady);
    $display("FIGURE latency_cycles %0d", window_latency);
    $display("FIGURE rebalance_cycles %0d", rebalance_cycles_max);
    if ((window_tuples * 1000) / steady < THROUGHPUT_GOAL) fail($sformatf("%0d tuples in %0d cycles", window_tuples, steady));
    if (window_latency > LATENCY_GOAL) fail($sformatf("latency %0d above %0d", window_latency, LATENCY_GOAL));
  endtask

  // Every key type, programmed splitters, refused splitter writes
  // DR-11: pause 0 then a splitter write at once gets SLVERR, the search unchanged
  task automatic test_keys();
    logic [63:0] vectors [$];
    logic [63:0] tree [$];
    logic [63:0] keys [$];
    logic [31:0] data;
    logic [1:0] resp;
    string names [4];
    longint ctrl_edge;
    int first_allowed;
    int records;
    watchdog_cycles = 60000;
    names[0] = "norm_unsigned.hex";
    names[1] = "norm_signed.hex";
    names[2] = "norm_float.hex";
    names[3] = "norm_string.hex";
    reset_all();

    // Normalizer vectors of every key type, on every lane in turn
    for (int kt = 0; kt < 4; kt++) begin
      if (kt > 0) set_key_type(kt);
      load_cases(names[kt], 128, vectors);
      for (int r = 0; r < 64; r++) begin
        if (normalize(vectors[2 * r], kt) !== vectors[2 * r + 1]) begin
          fail($sformatf("%s record %0d: bench normalizes %h to %h, the model to %h", names[kt], r,
                         vectors[2 * r], normalize(vectors[2 * r], kt), vectors[2 * r + 1]));
        end
        if (r > 0 && !(vectors[2 * r + 1] > vectors[2 * r - 1]) &&
            !(kt == 2 && vectors[2 * r + 1] == vectors[2 * r - 1] && float_equal(vectors[2 * r], vectors[2 * r - 2]))) begin
          fail($sformatf("%s record %0d out of order", names[kt], r));
        end
      end
      for (int j = 0; j < N; j++) begin
        for (int r = 0; r < 64; r++) key_queue[j].push_back(vectors[2 * ((r + 8 * j) % 64)]);
      end
      start_traffic(kt == 2 ? 60 : 100);
      run_until_sent();
      checkpoint($sformatf("key type %0d", kt), kt == 3);
    end
    float_equality();
    set_key_type(0);

    // Pause round trip: a splitter write within PAUSE_ROUND_TRIP of a CTRL write is refused
    write_ctrl(1, 0);
    wait_split_allowed();
    write_reg(REG_SPLIT_INDEX, 32'd511);
    write_reg(REG_SPLIT_DATA_LO, 32'h0);
    first_allowed = -1;
    for (int gap = 0; gap < 16; gap++) begin
      write_ctrl(1, 0);
      ctrl_edge = bvalid_cycle;
      wait_clk(gap);
      axi_write(REG_SPLIT_DATA_HI, 32'h0, resp);
      if (resp === RESP_SLVERR) begin
        split_refused++;
        if (first_allowed >= 0) fail($sformatf("splitter write %0d cycles after CTRL refused, one at %0d allowed", bvalid_cycle - ctrl_edge, first_allowed));
        if (bvalid_cycle - ctrl_edge > PAUSE_ROUND_TRIP + 6) fail($sformatf("splitter write %0d cycles after CTRL still refused", bvalid_cycle - ctrl_edge));
      end else if (resp === RESP_OKAY) begin
        if (first_allowed < 0) first_allowed = int'(bvalid_cycle - ctrl_edge);
        if (bvalid_cycle - ctrl_edge < PAUSE_ROUND_TRIP) fail($sformatf("splitter write %0d cycles after CTRL allowed", bvalid_cycle - ctrl_edge));
      end else begin
        fail($sformatf("splitter write answered %b", resp));
      end
    end
    $display("NOTE %s: first splitter write allowed %0d cycles after the CTRL write's bvalid", test_name, first_allowed);
    if (first_allowed < 0) fail("no splitter write allowed after a CTRL write");

    // DR-11 before programming: pause cleared, then the splitter write at once
    write_reg(REG_SPLIT_INDEX, 32'd0);
    write_reg(REG_SPLIT_DATA_LO, 32'h89AB_CDEF);
    write_ctrl(0, 0);
    write_splitter(0, 64'h0123_4567_89AB_CDEF, 0, 1);

    // Pause set from running, index 511 at once: refused within the round trip
    write_reg(REG_SPLIT_INDEX, 32'd511);
    write_ctrl(1, 0);
    ctrl_edge = bvalid_cycle;
    axi_write(REG_SPLIT_DATA_HI, 32'h0123_4567, resp);
    if (resp === RESP_SLVERR) split_refused++;
    if (bvalid_cycle - ctrl_edge < PAUSE_ROUND_TRIP && resp !== RESP_SLVERR) begin
      fail($sformatf("splitter write %0d cycles after setting pause answered %b", bvalid_cycle - ctrl_edge, resp));
    end
    write_reg(REG_SPLIT_INDEX, 32'd0);
    write_ctrl(0, 0);
    wait_clk(100);
    write_splitter(0, 64'h0123_4567_89AB_CDEF, 0);
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 64; i++) key_queue[j].push_back({8'h01 + 8'(4 * i), 56'(rng.next64())});
    end
    start_traffic(100);
    run_until_sent();
    checkpoint("refused writes");

    // Programmed splitters
    load_cases("split_tree.hex", 511, tree);
    load_cases("split_keys.hex", 2048, keys);
    write_ctrl(1, 0);
    wait_split_allowed();
    for (int h = 0; h < SPLITTERS; h++) write_splitter(h, tree[h], 1);
    read_reg(REG_SPLIT_INDEX, data);
    if (data !== 32'd510) fail($sformatf("SPLIT_INDEX reads %h", data));
    expect_reg(REG_SPLIT_DATA_LO, tree[510][31:0], "SPLIT_DATA_LO");
    expect_reg(REG_SPLIT_DATA_HI, tree[510][63:32], "SPLIT_DATA_HI");
    write_ctrl(0, 0);
    records = 1024;
    for (int r = 0; r < records; r++) begin
      if (ref_model.leaf_of(keys[2 * r]) != int'(keys[2 * r + 1])) begin
        fail($sformatf("split_keys record %0d: bench leaf %0d, model leaf %0d", r, ref_model.leaf_of(keys[2 * r]), keys[2 * r + 1]));
      end
      key_queue[r % N].push_back(keys[2 * r]);
    end
    start_traffic(100);
    run_until_sent();
    checkpoint("programmed splitters", 1);

    // DR-11 after programming: the refused write leaves the tree as it was
    write_ctrl(1, 0);
    wait_split_allowed();
    write_reg(REG_SPLIT_INDEX, 32'd0);
    write_reg(REG_SPLIT_DATA_LO, 32'h0000_0001);
    write_ctrl(0, 0);
    write_splitter(0, 64'h0000_0000_0000_0001, 0, 1);
    write_splitter(300, 64'hFFFF_FFFF_FFFF_FFF0, 0);
    for (int r = 0; r < records; r++) key_queue[(r + 3) % N].push_back(keys[2 * r]);
    start_traffic(100);
    run_until_sent();
    checkpoint("refused after programming");

    // A rebalance on the programmed tree, then every leaf in every key type
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 200; i++) key_queue[j].push_back(keys[2 * ((i * 7 + j) % 64)]);
    end
    start_traffic(100);
    run_until_sent();
    epoch_command();
    wait_swaps(1);
    probe_map();
    checkpoint("programmed map", 1);
    set_key_type(2);
    probe_map();
    checkpoint("programmed float");
    set_key_type(3);
    probe_map();
    checkpoint("programmed string");

    // Index 511 changes nothing
    write_ctrl(1, 3);
    wait_split_allowed();
    write_splitter(511, 64'h0, 1);
    write_ctrl(0, 3);
    probe_map();
    checkpoint("index 511");
    paused_tuples();
    expect_reg(REG_SPLIT_REFUSED, 32'(split_refused), "SPLIT_REFUSED");

    splitter_boundaries();
  endtask

  // DR-4: tout_ready low for 1, 2, 3 and many cycles at every pipeline phase, distinct neighbours
  task automatic test_stalls();
    int lengths [N];
    logic [31:0] masks [N];
    int periods [N];
    longint base;
    watchdog_cycles = 20000;
    lengths = '{1, 2, 3, 4, 5, 8, 40, 2};
    masks = '{32'h1F, 32'h17, 32'h0B, 32'h1D, 32'h1F, 32'h0F, 32'h1F, 32'h05};
    periods = '{5, 5, 4, 5, 5, 4, 5, 3};
    reset_all();

    // A map with spans first, so that the spray is held too
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 300; i++) key_queue[j].push_back(skewed_key());
    end
    start_traffic(100);
    run_until_sent();
    epoch_command();
    wait_swaps(1);
    checkpoint("map");

    // Holds at every phase of a periodic valid pattern
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 1600; i++) key_queue[j].push_back((rng.below(3) == 0) ? skewed_key() : neighbour_key(j));
      valid_mask[j] = masks[j];
      valid_period[j] = periods[j];
    end
    start_traffic(100);
    for (int j = 0; j < N; j++) valid_period[j] = periods[j];
    base = cycle + 30;
    for (int phase = 0; phase < 24; phase++) begin
      @(negedge clk);
      for (int j = 0; j < N; j++) begin
        hold_from[j] = base + phase + 3 * j;
        hold_to[j] = hold_from[j] + lengths[(j + phase) % N];
      end
      base += 60;
      while (cycle < base - 20) @(negedge clk);
    end

    // Random ready on every lane
    @(negedge clk);
    for (int j = 0; j < N; j++) begin
      valid_period[j] = 0;
      valid_percent[j] = 60 + 5 * j;
      ready_percent[j] = 30 + 8 * j;
    end
    run_until_sent();
    for (int j = 0; j < N; j++) ready_percent[j] = 100;
    lone_tuple_holds();
    checkpoint("stalls", 1);
  endtask

  // One tuple in each empty lane, with tout_ready low from before it reaches the top's output
  // register. The register takes it while its skid entry is empty, so tout_valid rises and the
  // tuple leaves at the first edge from tin + TUPLE_LATENCY on at which tout_ready is high.
  task automatic lone_tuple_holds();
    int position [N];
    bit held [N];
    int waiting;
    longint in_edge;
    longint expected;
    tuple_t t;
    for (int round = 0; round < 3; round++) begin
      wait_empty();
      for (int j = 0; j < N; j++) begin
        position[j] = ref_model.tuples[j].size();
        held[j] = 0;
        key_queue[j].push_back(neighbour_key(j));
      end
      start_traffic(100);
      waiting = N;
      while (waiting > 0) begin
        @(negedge clk);
        for (int j = 0; j < N; j++) begin
          if (!held[j] && pending[j].size() > 0) begin
            in_edge = pending[j][0].in_cycle;
            hold_from[j] = in_edge + 9 + (j + 3 * round) % 11;
            hold_to[j] = in_edge + TUPLE_LATENCY + 7 * ((j + round) % 4);
            held[j] = 1;
            waiting--;
          end
        end
      end
      wait_empty();
      for (int j = 0; j < N; j++) begin
        t = ref_model.tuples[j][position[j]];
        expected = t.in_cycle + TUPLE_LATENCY;
        if (expected >= hold_from[j] && expected < hold_to[j]) expected = hold_to[j];
        if (t.out_cycle != expected) begin
          fail($sformatf("lane %0d: lone tuple from tin edge %0d left at %0d, expected %0d with tout_ready low from %0d to %0d",
                         j, t.in_cycle, t.out_cycle, expected, hold_from[j], hold_to[j]));
        end
        hold_from[j] = 0;
        hold_to[j] = 0;
      end
    end
  endtask

  // DR-1: repeating leaf patterns of period 1 to 4, to one and several leaves, exact totals
  // DR-2: an epoch marker between back-to-back tuples to one leaf, at every offset 0 to 3
  task automatic test_counters();
    int patterns [N][$];
    int count;
    watchdog_cycles = 30000;
    reset_all();

    patterns[0] = '{7};
    patterns[1] = '{7, 100};
    patterns[2] = '{7, 100, 300};
    patterns[3] = '{7, 100, 300, 511};
    patterns[4] = '{42};
    patterns[5] = '{42};
    patterns[6] = '{42};
    patterns[7] = '{7, 7, 100};
    for (int j = 0; j < N; j++) begin
      count = 600 + 7 * j;
      for (int i = 0; i < count; i++) key_queue[j].push_back(key_for_leaf(patterns[j][i % patterns[j].size()]));
    end
    valid_mask[4] = 32'h1;
    valid_period[4] = 2;
    valid_mask[5] = 32'h1;
    valid_period[5] = 3;
    valid_mask[6] = 32'h1;
    valid_period[6] = 4;
    ready_percent[7] = 50;
    start_traffic(100);
    run_until_sent();
    wait_empty();
    stop_traffic();
    ready_percent[7] = 100;
    epoch_command();
    wait_swaps(1);
    checkpoint("patterns", 1);
    probe_map();
    epoch_command();
    wait_swaps(2);
    checkpoint("patterns map", 1);

    // Same-leaf tuples at every offset around a marker under traffic
    patterns[0] = '{55};
    patterns[1] = '{55, 200};
    patterns[2] = '{55, 200, 201};
    patterns[3] = '{55, 200, 201, 202};
    patterns[4] = '{200, 55, 201, 202};
    patterns[5] = '{200, 201, 55, 202};
    patterns[6] = '{200, 201, 202, 55};
    patterns[7] = '{55, 55, 200, 201};
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < N; j++) begin
        for (int i = 0; i < 900; i++) key_queue[j].push_back(key_for_leaf(patterns[j][i % 4 % patterns[j].size()]));
      end
      steady_markers = 1;
      start_traffic(100);
      run_for(150 + 37 * round);
      epoch_command();
      run_until_sent();
      steady_markers = 0;
      checkpoint($sformatf("marker offsets %0d", round), 1);
    end
    probe_map();
    checkpoint("final map");
  endtask

  // DR-3 under backpressure (split located by the statistics), deferred and merged epoch
  // requests, DR-10 (one command, one marker), DR-14 (statistics reads), DR-15, the timer
  task automatic test_markers();
    bit [31:0] lane_parts [N];
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] earlier;
    logic [31:0] status;
    logic [1:0] resp;
    longint unsigned last_low [PARTITIONS];
    watchdog_cycles = 40000;
    reset_all();

    // Uniform map: lane j's keys go to partitions 4j to 4j+3 only
    for (int j = 0; j < N; j++) begin
      lane_parts[j] = 32'hF << (4 * j);
      for (int i = 0; i < 700; i++) key_queue[j].push_back({3'(j), 61'(rng.next64())});
      ready_percent[j] = 40 + 7 * j;
    end
    start_traffic(85);
    run_for(180);
    epoch_command();
    run_for(200);
    stop_traffic();
    for (int j = 0; j < N; j++) ready_percent[j] = 100;
    wait_empty();
    wait_rebalancer_idle();
    sync_markers();
    stats_into_epoch(0, lane_parts);
    checkpoint("backpressure marker", 1);

    // Full traffic: a command while busy is deferred, a second one merges into it
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 2600; i++) key_queue[j].push_back(skewed_key());
    end
    steady_markers = 1;
    start_traffic(100);
    run_for(60);
    epoch_command();
    run_for(100);
    read_reg(REG_STATUS, status);
    if (!status[STATUS_BUSY]) fail($sformatf("STATUS %h: rebalancer not busy after an epoch", status));
    source_queue.push_back(FROM_DEFERRED);
    source_edge.push_back(-1);
    epoch_command(1);
    read_reg(REG_STATUS, status);
    if (!status[STATUS_EPOCH_PENDING]) fail($sformatf("STATUS %h: no epoch pending after a deferred request", status));
    epoch_command(1);
    expect_reg(REG_EPOCH_DEFERRED, 32'd2, "EPOCH_DEFERRED");
    wait_swaps(2, 3000);
    expect_reg(REG_EPOCH_COUNT, 32'd3, "EPOCH_COUNT");

    // DR-14: statistics read under traffic, each LO with its own latch
    for (int p = 0; p < PARTITIONS; p++) last_low[p] = 0;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PARTITIONS; p += 5) begin
        read_reg(REG_STAT_CUR + 12'(8 * p), low);
        read_reg(REG_STAT_CUR + 12'(8 * ((p + 1) % PARTITIONS)), data);
        read_reg(REG_STAT_CUR + 12'(8 * p + 4), high);
        if (high !== 32'h0) fail($sformatf("STAT_CUR_HI[%0d] %h under traffic", p, high));
        if (longint'(low) < longint'(last_low[p])) fail($sformatf("STAT_CUR_LO[%0d] fell from %0d to %0d", p, last_low[p], low));
        last_low[p] = longint'(low);
      end
    end
    run_until_sent();
    steady_markers = 0;
    checkpoint("deferred", 1);
    expect_reg(REG_EPOCH_DEFERRED, 32'd2, "EPOCH_DEFERRED");

    // DR-10: one command, one marker; no marker from a command without bit 0 or without strobes
    read_reg(REG_EPOCH_COUNT, earlier);
    write_reg(REG_EPOCH_CMD, 32'h2);
    axi_write(REG_EPOCH_CMD, 32'h1, resp, 4'h0);
    if (resp !== RESP_OKAY) fail($sformatf("EPOCH_CMD with no strobes answered %b", resp));
    wait_clk(100);
    expect_reg(REG_EPOCH_COUNT, earlier, "EPOCH_COUNT after writes that request nothing");
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 100; i++) key_queue[j].push_back(skewed_key());
    end
    start_traffic(100);
    run_until_sent();
    wait_empty();
    epoch_command();
    wait_clk(1500);
    expect_reg(REG_EPOCH_COUNT, earlier + 1, "EPOCH_COUNT after one command");
    expect_reg(REG_SWAP_COUNT, earlier + 1, "SWAP_COUNT after one command");
    checkpoint("one command", 1);

    // Timer at its floor under full traffic, two markers 1,024 cycles apart
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 2700; i++) key_queue[j].push_back(skewed_key());
    end
    steady_markers = 1;
    start_traffic(100);
    run_for(50);
    epoch_timer(1);
    expect_reg(REG_EPOCH_LEN, 32'd1, "EPOCH_LEN");
    wait_epochs(int'(earlier) + 3, 3000);
    epoch_timer(0);
    run_until_sent();
    steady_markers = 0;
    wait_clk(1200);
    checkpoint("timer", 1);
    expect_reg(REG_EPOCH_COUNT, earlier + 3, "EPOCH_COUNT after the timer stopped");

    lone_tuple_markers();
  endtask

  // DR-5: one lane held through a whole rebalance; DR-12: a held lane across both markers
  task automatic test_held_lane();
    longint hold_end;
    watchdog_cycles = 30000;
    reset_all();
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 2600; i++) key_queue[j].push_back(skewed_key());
    end
    start_traffic(100);
    run_for(100);

    // Lane 3 held from after the drain hold_end after the swap
    epoch_command();
    run_for(60);
    @(negedge clk);
    hold_from[3] = cycle + 1;
    hold_to[3] = 64'sd1000000000;
    wait_swaps(1);
    run_for(80);
    @(negedge clk);
    hold_to[3] = cycle + 1;

    // Lane 5 held across an epoch marker, so the rebalancer waits for it
    run_for(150);
    @(negedge clk);
    hold_from[5] = cycle + 1;
    hold_to[5] = 64'sd1000000000;
    run_for(40);
    epoch_command();
    run_for(300);
    @(negedge clk);
    hold_to[5] = cycle + 1;
    wait_swaps(2);
    run_until_sent();
    checkpoint("held lanes", 1);

    // Tables in every lane, then the counters behind them
    probe_map();
    epoch_command();
    wait_swaps(3);
    checkpoint("tables", 1);
    probe_map();
    checkpoint("counters");

    held_tuple_markers();
    held_lane_statistics();
    spray_stage_markers();
  endtask

  // DR-6: a lane idle across two and three swaps, then a heavy leaf; a tuple entering an idle
  // lane just earlier a swap
  task automatic test_idle_lane();
    int heavy_percent [5];
    longint command_edge;
    longint swap_delay;
    int target;
    watchdog_cycles = 40000;
    heavy_percent = '{90, 50, 6, 6, 90};
    reset_all();
    swap_delay = -1;

    for (int round = 0; round < 5; round++) begin
      // Epoch traffic with leaf 80 at the round's share, lanes 5, 6 and 7 apart
      for (int j = 0; j < N; j++) begin
        if (j >= 5) continue;
        for (int i = 0; i < 240; i++) key_queue[j].push_back(rng.below(100) < heavy_percent[round] ? key_for_leaf(80) : key_for_leaf(81 + rng.below(431)));
      end
      // Lanes 5 and 6 step the offset of the heavy leaf, then go idle
      if (round == 1) begin
        for (int i = 0; i < 9; i++) key_queue[5].push_back(key_for_leaf(80));
        for (int i = 0; i < 11; i++) key_queue[6].push_back(key_for_leaf(80));
      end
      // Lane 5 back after two swaps, lane 6 after three
      if (round == 3) for (int i = 0; i < 12; i++) key_queue[5].push_back(key_for_leaf(80));
      if (round == 4) for (int i = 0; i < 12; i++) key_queue[6].push_back(key_for_leaf(80));
      start_traffic(100);
      run_until_sent();
      wait_empty();
      command_edge = cycle;
      epoch_command();
      if (round == 4 && swap_delay > 0) begin
        // Lane 7 gets single tuples of the heavy leaf around the expected swap
        target = int'(command_edge + swap_delay);
        while (cycle < target - 40) @(negedge clk);
        for (int i = 0; i < 30; i++) key_queue[7].push_back(key_for_leaf(80));
        valid_mask[7] = 32'h1;
        valid_period[7] = 3;
        start_traffic(100);
        for (int j = 0; j < 7; j++) valid_percent[j] = 0;
      end
      wait_swaps(round + 1);
      if (swap_delay < 0) swap_delay = cycle - command_edge;
      run_until_sent();
      checkpoint($sformatf("round %0d", round));
    end

    // Every lane after the last swap
    probe_map();
    checkpoint("idle lanes", 1);
  endtask

  // DR-9: the heavy leaf of the review, statistics against the model's vectors; the spray
  // spray_vectors of the one-leaf map
  task automatic test_heavy();
    logic [63:0] counts [$];
    logic [63:0] map [$];
    logic [63:0] loads [$];
    logic [63:0] spray_vectors [$];
    logic [31:0] low;
    logic [31:0] high;
    int lane;
    watchdog_cycles = 40000;
    reset_all();

    load_cases("rebal_heavy90_counts.hex", 512, counts);
    load_cases("rebal_heavy90_map.hex", 128, map);
    load_cases("rebal_heavy90_stats.hex", 32, loads);
    for (int round = 0; round < 2; round++) begin
      // Tuple t of leaf i goes to lane t mod 8, heavy tuples interleaved with light ones
      for (int i = 0; i < LEAVES; i++) begin
        for (longint t = 0; t < longint'(counts[i]); t++) key_queue[int'(t % N)].push_back(key_for_leaf(i));
      end
      for (int j = 0; j < N; j++) key_queue[j].shuffle();
      start_traffic(100);
      run_until_sent();
      wait_empty();
      epoch_command();
      wait_swaps(round + 1, 6000);
      checkpoint($sformatf("heavy round %0d", round), 1);
      if (ref_model.last_total != 32000) fail($sformatf("heavy90 total %0d", ref_model.last_total));
      for (int w = 0; w < MAP_WORDS; w++) begin
        for (int e = 0; e < 4; e++) begin
          if (ref_model.tables[ref_model.table_sel][4 * w + e] !== map[w][16 * e +: 16]) begin
            fail($sformatf("heavy90 map word %0d entry %0d: bench %h, model %h", w, e,
                           ref_model.tables[ref_model.table_sel][4 * w + e], map[w][16 * e +: 16]));
          end
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(REG_STAT_LAST + 12'(8 * p), low);
      read_reg(REG_STAT_LAST + 12'(8 * p + 4), high);
      if ({high[15:0], low} !== loads[p][47:0]) fail($sformatf("DR-9 STAT_LAST[%0d] %0d, model vector %0d", p, {high[15:0], low}, loads[p]));
    end

    // One-leaf map, then the model's spray spray_vectors on lane 0
    load_cases("rebal_one_leaf_counts.hex", 512, counts);
    load_cases("rebal_one_leaf_map.hex", 128, map);
    load_cases("spray_one_leaf_seq.hex", 2048, spray_vectors);
    for (int i = 0; i < LEAVES; i++) begin
      for (longint t = 0; t < longint'(counts[i]); t++) key_queue[int'(t % N)].push_back(key_for_leaf(i));
    end
    start_traffic(100);
    run_until_sent();
    wait_empty();
    epoch_command();
    wait_swaps(3);
    checkpoint("one leaf", 1);
    for (int w = 0; w < MAP_WORDS; w++) begin
      if ({ref_model.tables[ref_model.table_sel][4 * w + 3], ref_model.tables[ref_model.table_sel][4 * w + 2],
           ref_model.tables[ref_model.table_sel][4 * w + 1], ref_model.tables[ref_model.table_sel][4 * w]} !== map[w]) begin
        fail($sformatf("one_leaf map word %0d differs from the model's", w));
      end
    end
    lane = ref_model.tuples[0].size();
    for (int r = 0; r < 1024; r++) key_queue[0].push_back(key_for_leaf(int'(spray_vectors[2 * r])));
    start_traffic(100);
    run_until_sent();
    checkpoint("spray spray_vectors");
    for (int r = 0; r < 1024; r++) begin
      if (ref_model.tuples[0][lane + r].part !== spray_vectors[2 * r + 1][4:0]) begin
        fail($sformatf("spray_one_leaf_seq record %0d: leaf %0d partition %0d, model %0d", r, spray_vectors[2 * r],
                       ref_model.tuples[0][lane + r].part, spray_vectors[2 * r + 1]));
        break;
      end
    end
  endtask

  // Register values after rst_n
  task automatic expect_reset_values(bit with_stats = 1);
    expect_reset_values_with_stats = with_stats;
    call(CALL_EXPECT_RESET_VALUES);
  endtask

  task automatic expect_reset_values_body();
    bit with_stats;
    logic [31:0] data;
    with_stats = expect_reset_values_with_stats;
    expect_reg(REG_CTRL, 32'h0, "CTRL");
    expect_reg(REG_EPOCH_LEN, 32'h0, "EPOCH_LEN");
    expect_reg(REG_EPOCH_COUNT, 32'h0, "EPOCH_COUNT");
    expect_reg(REG_SWAP_COUNT, 32'h0, "SWAP_COUNT");
    expect_reg(REG_EPOCH_DEFERRED, 32'h0, "EPOCH_DEFERRED");
    expect_reg(REG_SPLIT_INDEX, 32'h0, "SPLIT_INDEX");
    expect_reg(REG_SPLIT_DATA_LO, 32'h0, "SPLIT_DATA_LO");
    expect_reg(REG_SPLIT_DATA_HI, 32'h0, "SPLIT_DATA_HI");
    expect_reg(REG_SPLIT_REFUSED, 32'h0, "SPLIT_REFUSED");
    expect_reg(REG_REBAL_CYCLES, 32'h0, "REBAL_CYCLES");
    expect_reg(REG_LAST_TOTAL_LO, 32'h0, "LAST_TOTAL_LO");
    expect_reg(REG_LAST_TOTAL_HI, 32'h0, "LAST_TOTAL_HI");
    read_reg(REG_STATUS, data);
    if (data[6:2] !== 5'b0 || data[0] !== 1'b1) fail($sformatf("STATUS %h after reset", data));
    for (int p = 0; p < (with_stats ? PARTITIONS : 0); p++) begin
      expect_reg(REG_STAT_CUR + 12'(8 * p + 4), 32'h0, "STAT_CUR_HI latch");
      expect_reg(REG_STAT_CUR + 12'(8 * p), 32'h0, "STAT_CUR_LO");
      expect_reg(REG_STAT_LAST + 12'(8 * p), 32'h0, "STAT_LAST_LO");
    end
  endtask

  longint tin_ready_rise;
  bit watch_tin_ready;
  initial begin
    tin_ready_rise = -1;
    watch_tin_ready = 0;
  end

  always @(posedge clk) begin
    if (watch_tin_ready && tin_ready !== '0 && tin_ready_rise < 0) tin_ready_rise = cycle;
  end

  // AXI4-Lite outputs back within A_RELEASE edges of the release
  task automatic expect_axi_ready_back();
    call(CALL_EXPECT_AXI_READY_BACK);
  endtask

  task automatic expect_axi_ready_back_body();
    int edges;
    edges = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1)) begin
      @(posedge axi_clk);
      edges++;
      if (edges > A_RELEASE + 1) begin
        fail($sformatf("cycle %0d: AXI4-Lite ready outputs low %0d edges after axi_rst_n", cycle, edges));
        break;
      end
    end
  endtask

  // After rst_n: ID at once, SLVERR hold_end initialization, then reset values and tuples
  task automatic after_core_reset(string tag, bit with_stats = 1);
    after_core_reset_tag = tag;
    after_core_reset_with_stats = with_stats;
    call(CALL_AFTER_CORE_RESET);
  endtask

  task automatic after_core_reset_body();
    string tag;
    bit with_stats;
    logic [31:0] data;
    logic [1:0] resp;
    longint released;
    longint took;
    tag = after_core_reset_tag;
    with_stats = after_core_reset_with_stats;
    released = cycle;
    tin_ready_rise = -1;
    watch_tin_ready = 1;
    axi_read(REG_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE) fail($sformatf("%s: ID right after rst_n answered %b %h", tag, resp, data));
    axi_write(REG_CTRL, 32'h1, resp);
    if (resp !== RESP_SLVERR) fail($sformatf("%s: CTRL write during initialization answered %b", tag, resp));
    wait_init(took);
    $display("NOTE %s: %s, STATUS answered OKAY %0d cycles after rst_n was released", test_name, tag, cycle - released);
    expect_reset_values(with_stats);
    if (tin_ready_rise < 0 || tin_ready_rise - released > INIT_CYCLES_MAX + 40) begin
      fail($sformatf("%s: tin_ready rose at %0d, rst_n released at %0d", tag, tin_ready_rise, released));
    end
    watch_tin_ready = 0;
  endtask

  // Both resets at one edge; returns one cycle before their minimum length is reached
  task automatic both_resets_assert();
    @(negedge clk);
    rst_n = 0;
    axi_rst_n = 0;
    axi_abort = 1;
    wait_clk(R_ASSERT);
    monitor_on = 0;
    core_reset_acting = 1;
    wait_clk(2 * A_ASSERT - R_ASSERT);
    axi_reset_acting = 1;
    wait_clk(RST_MIN_CYCLES - 2 * A_ASSERT - 1);
  endtask

  // DR-7 and DR-13: each reset alone in mid-traffic, both together, at their minimum lengths,
  // with an access in the first cycle after each reset ends
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    watchdog_cycles = 40000;
    reset_all();

    for (int variant = 0; variant < 4; variant++) begin
      // Traffic with backpressure, a rebalance under way
      for (int j = 0; j < N; j++) begin
        for (int i = 0; i < 3000; i++) key_queue[j].push_back(skewed_key());
        ready_percent[j] = (j < 4) ? 100 : 60;
      end
      start_traffic(90);
      write_reg(REG_EPOCH_LEN, 32'd30000);
      run_for(150);

      // Every lane free around the command, so that one edge locates the split
      @(negedge clk);
      for (int j = 0; j < N; j++) ready_percent[j] = 100;
      run_for(40);
      epoch_command();
      run_for(40);
      @(negedge clk);
      for (int j = 4; j < N; j++) ready_percent[j] = 60;
      run_for(160);

      case (variant)
        0: begin
          // rst_n alone, 16 cycles, tin_valid held from the first cycle after
          core_reset_assert();
          wait_clk(RST_MIN_CYCLES - R_ASSERT - 1);
          core_reset_release();
          after_core_reset("rst_n alone", 0);
        end
        1: begin
          // axi_rst_n alone, 8 axi_clk cycles, with a read waiting for rready
          fork
            axi_read(REG_STAT_CUR, data, resp, 12);
            begin
              wait_clk(8);
              axi_reset_assert();
              wait_clk(2 * AXI_RST_MIN_CYCLES - 2 * A_ASSERT);
              axi_reset_release();
            end
          join
          expect_axi_ready_back();
          expect_reg(REG_EPOCH_LEN, 32'd30000, "EPOCH_LEN after axi_rst_n");
          expect_reg(REG_ID, ID_VALUE, "ID after axi_rst_n");
        end
        2: begin
          // Both together, rst_n released first
          both_resets_assert();
          core_reset_release();
          wait_clk(6);
          axi_reset_release();
          after_core_reset("both, rst_n first", 0);
        end
        default: begin
          // Both together, axi_rst_n released first
          both_resets_assert();
          axi_reset_release();
          wait_clk(4);
          core_reset_release();
          after_core_reset("both, axi_rst_n first", 0);
        end
      endcase

      // Tuples go on after the reset, then the reference catches up
      if (variant != 1) begin
        for (int j = 0; j < N; j++) begin
          key_queue[j].delete();
          for (int i = 0; i < 300; i++) key_queue[j].push_back(skewed_key());
        end
        start_traffic(90);
      end
      run_until_sent();
      write_reg(REG_EPOCH_LEN, 32'd0);
      for (int j = 0; j < N; j++) ready_percent[j] = 100;
      wait_empty();
      if (variant == 1) begin
        // The rebalance and the traffic went on through axi_rst_n
        checkpoint("axi_rst_n alone", 1);
      end else begin
        epoch_command();
        wait_swaps(1);
        probe_map();
        checkpoint($sformatf("after reset %0d", variant), 1);
      end
    end
  endtask

  // DR-7: resets at their minimum length in each cycle of an AXI-to-core transfer
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [1:0] resp;
    longint presented;
    bit saw_bvalid;
    watchdog_cycles = 60000;
    reset_all();

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        read_reg(REG_EPOCH_COUNT, earlier);
        @(negedge clk);
        while (axi_clk !== 1'b1) @(negedge clk);
        presented = cycle;
        fork
          axi_write(offset % 2 == 0 ? REG_EPOCH_CMD : REG_CTRL, 32'h1, resp);
          begin
            wait_clk(offset);
            if (kind != 1) begin
              core_reset_assert();
            end else begin
              @(negedge clk);
            end
            if (kind != 0) begin
              axi_rst_n = 0;
              axi_abort = 1;
            end
            wait_clk(RST_MIN_CYCLES - ((kind != 1) ? R_ASSERT : 0) - 1);
            if (kind != 1) core_reset_release();
            if (kind != 0) axi_reset_release();
          end
        join
        saw_bvalid = bvalid_cycle >= presented;
        if (kind == 0 && resp !== RESP_OKAY && resp !== RESP_SLVERR) fail($sformatf("offset %0d: write answered %b across rst_n", offset, resp));
        if (kind == 1) begin
          // axi_rst_n alone: the write took effect only if its bvalid rose earlier the reset acted
          expect_axi_ready_back();
          if (offset % 2 == 0) begin
            read_reg(REG_EPOCH_COUNT, data);
            if (data != earlier && data != earlier + 1) fail($sformatf("offset %0d: EPOCH_COUNT %0d after %0d", offset, data, earlier));
            if (saw_bvalid && data != earlier + 1) fail($sformatf("offset %0d: bvalid rose but no epoch marker", offset));
            wait_rebalancer_idle();
          end else begin
            read_reg(REG_CTRL, data);
            if (data !== 32'h0 && data !== 32'h1) fail($sformatf("offset %0d: CTRL %h", offset, data));
            if (saw_bvalid && data !== 32'h1) fail($sformatf("offset %0d: bvalid rose but CTRL %h", offset, data));
            write_ctrl(0, 0);
          end
          $display("NOTE %s: axi_rst_n at offset %0d, bvalid %s", test_name, offset, saw_bvalid ? "seen" : "not seen");
        end else begin
          after_core_reset($sformatf("kind %0d offset %0d", kind, offset), 0);
          wait_clk(60);
          expect_reg(REG_EPOCH_COUNT, 32'h0, "EPOCH_COUNT after the reset");
        end
        for (int j = 0; j < N; j++) begin
          for (int i = 0; i < 16; i++) key_queue[j].push_back(rng.next64());
        end
        start_traffic(100);
        run_until_sent();
        checkpoint($sformatf("kind %0d offset %0d", kind, offset));
      end
    end
  endtask

  // AXI4-Lite protocol: responses, unmapped addresses, core-side accesses in reset, strobes,
  // channel order, ready delays
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unmapped [8];
    watchdog_cycles = 20000;
    unmapped = '{12'h03C, 12'h040, 12'h0FC, 12'h300, 12'h4A0, 12'h800, 12'hFFC, 12'h0E0};

    // AXI side reset from power-up for its minimum length, core held in reset
    @(negedge clk);
    rst_n = 0;
    axi_reset_assert();
    wait_clk(16);
    axi_reset_release();

    // Core in reset, AXI side running
    wait_clk(40);
    axi_read(REG_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE) fail($sformatf("ID in core reset: %b %h", resp, data));
    for (int a = 1; a < 15; a++) begin
      axi_read(12'(4 * a), data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("read %h in core reset: %b %h", 4 * a, resp, data));
    end
    axi_write(REG_CTRL, 32'h1, resp);
    if (resp !== RESP_SLVERR) fail($sformatf("CTRL write in core reset: %b", resp));
    axi_write(REG_CTRL, 32'h1, resp, 4'h0);
    if (resp !== RESP_OKAY) fail($sformatf("write with no strobes in core reset: %b", resp));
    axi_read(REG_STAT_LAST + 12'h10, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("STAT_LAST in core reset: %b %h", resp, data));
    core_reset_release();
    after_core_reset("core reset");

    // Unmapped addresses
    foreach (unmapped[u]) begin
      axi_read(unmapped[u], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %h: %b %h", unmapped[u], resp, data));
      axi_write(unmapped[u], 32'hFFFF_FFFF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write to unmapped %h: %b", unmapped[u], resp));
      axi_write(unmapped[u], 32'hFFFF_FFFF, resp, 4'h0);
      if (resp !== RESP_OKAY) fail($sformatf("write with no strobes to unmapped %h: %b", unmapped[u], resp));
    end

    // Read-write registers, unused bits, address bits 1:0, strobes
    write_reg(REG_CTRL, 32'hFFFF_FFF8);
    expect_reg(REG_CTRL, 32'h0, "CTRL unused bits");
    write_reg(REG_EPOCH_LEN, 32'hDEAD_BEEF);
    expect_reg(REG_EPOCH_LEN, 32'hDEAD_BEEF, "EPOCH_LEN");
    axi_write(REG_EPOCH_LEN, 32'h0000_0001, resp, 4'h0);
    expect_reg(REG_EPOCH_LEN, 32'hDEAD_BEEF, "EPOCH_LEN after a write with no strobes");
    axi_write(REG_EPOCH_LEN | 12'h3, 32'h0, resp, 4'h1);
    if (resp !== RESP_OKAY) fail($sformatf("write with one strobe answered %b", resp));
    expect_reg(REG_EPOCH_LEN | 12'h2, 32'h0, "EPOCH_LEN through address bits 1:0");
    write_reg(REG_SPLIT_INDEX, 32'hFFFF_FFFF);
    expect_reg(REG_SPLIT_INDEX, 32'h1FF, "SPLIT_INDEX");
    write_reg(REG_SPLIT_DATA_LO, 32'hA5A5_5A5A);
    expect_reg(REG_SPLIT_DATA_LO, 32'hA5A5_5A5A, "SPLIT_DATA_LO");
    expect_reg(REG_EPOCH_CMD, 32'h0, "EPOCH_CMD");
    expect_reg(REG_ID, ID_VALUE, "ID");

    // Read-only registers take writes with no effect
    write_reg(REG_EPOCH_COUNT, 32'h55);
    write_reg(REG_ID, 32'h55);
    write_reg(REG_STAT_CUR, 32'h55);
    write_reg(REG_LAST_TOTAL_LO, 32'h55);
    expect_reg(REG_EPOCH_COUNT, 32'h0, "EPOCH_COUNT after a write");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STAT_CUR, 32'h0, "STAT_CUR_LO after a write");
    expect_reg(REG_LAST_TOTAL_LO, 32'h0, "LAST_TOTAL_LO after a write");

    // Channel order and ready delays
    for (int d = -3; d <= 3; d++) begin
      axi_write(REG_SPLIT_DATA_LO, 32'(d + 100), resp, 4'hF, d, (d + 3) % 4);
      if (resp !== RESP_OKAY) fail($sformatf("write with W delay %0d answered %b", d, resp));
      axi_read(REG_SPLIT_DATA_LO, data, resp, (d + 5) % 5);
      if (resp !== RESP_OKAY || data !== 32'(d + 100)) fail($sformatf("read back after W delay %0d: %b %h", d, resp, data));
    end

    // axi_rst_n while the core runs: registers kept, readies low, access in the first cycle
    write_reg(REG_EPOCH_LEN, 32'd0);
    write_reg(REG_CTRL, 32'h4);
    axi_reset_assert();
    wait_clk(2 * AXI_RST_MIN_CYCLES - 2 * A_ASSERT);
    @(negedge clk);
    axi_reset_acting = 0;
    axi_abort = 0;
    writes_open = 0;
    reads_open = 0;
    axi_rst_n = 1;
    request_write = 0;
    request_addr = REG_CTRL;
    request_ready_delay = 0;
    request_done = 0;
    request_start = 1;
    wait (request_done);
    @(negedge clk);
    if (request_resp !== RESP_OKAY || request_rdata !== 32'h4) fail($sformatf("CTRL in the first cycle after axi_rst_n: %b %h", request_resp, request_rdata));
    write_reg(REG_CTRL, 32'h0);

    axi_meeting_points();

    // Statistics latch reads 0 after reset, then the upper bits of its own LO
    expect_reg(REG_STAT_LAST + 12'h4, 32'h0, "STAT_LAST_HI latch");
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 50; i++) key_queue[j].push_back(rng.next64());
    end
    start_traffic(100);
    run_until_sent();
    checkpoint("axi", 1);

    axi_reset_behind_response();
  endtask

  // Everything at random: valid and ready patterns, keys, epochs by command and timer, key type
  // changes in traffic
  task automatic test_mixed();
    logic [31:0] status;
    int choice;
    int key_types [4];
    watchdog_cycles = 40000;
    key_types = '{2, 1, 2, 0};
    reset_all();
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < 3000; i++) begin
        if (rng.chance(30)) key_queue[j].push_back(float_key());
        else key_queue[j].push_back(rng.chance(50) ? skewed_key() : neighbour_key(j));
      end
    end
    start_traffic(100);
    for (int step = 0; step < 12; step++) begin
      @(negedge clk);
      for (int j = 0; j < N; j++) begin
        choice = rng.below(4);
        valid_percent[j] = (choice == 0) ? 100 : 30 + rng.below(70);
        ready_percent[j] = (choice == 1) ? 100 : 30 + rng.below(70);
      end
      run_for(150);
      if (step % 3 == 1) begin
        // Markers only where every lane runs free, so that one edge locates the split
        @(negedge clk);
        for (int j = 0; j < N; j++) begin
          ready_percent[j] = 100;
          valid_percent[j] = 100;
        end
        run_for(40);
        read_reg(REG_STATUS, status);
        if (!status[STATUS_BUSY] && !status[STATUS_EPOCH_PENDING]) epoch_command(0);
        run_for(40);
      end
      if (step % 3 == 2) key_type_in_traffic(key_types[step / 3]);
    end
    run_until_sent();
    for (int j = 0; j < N; j++) ready_percent[j] = 100;
    checkpoint("mixed", 1);
  endtask

  // CTRL.key_type written in traffic with every lane free running. The type that a tuple in flight
  // takes is free, so from 16 cycles before the write to 32 after its response every lane sends
  // keys that take one leaf under both types. Every tuple is then checked exactly.
  task automatic key_type_in_traffic(int key_type);
    int valid_before [N];
    int ready_before [N];
    longint from;
    @(negedge clk);
    for (int j = 0; j < N; j++) begin
      valid_before[j] = valid_percent[j];
      ready_before[j] = ready_percent[j];
      ready_percent[j] = 100;
      valid_percent[j] = 100;
    end
    run_for(40);
    @(negedge clk);
    shared_types = '{ref_model.key_type, key_type};
    shared_only = 1;
    from = cycle;
    run_for(16);
    write_ctrl(0, key_type);
    $display("NOTE %s: key type %0d to %0d in traffic, CTRL bvalid at %0d, shared keys from tin edge %0d", test_name,
             ref_model.key_type, key_type, bvalid_cycle, from + 1);
    run_for(32);
    @(negedge clk);
    shared_only = 0;
    ref_model.change_type(key_type, from, cycle);
    for (int j = 0; j < N; j++) begin
      valid_percent[j] = valid_before[j];
      ready_percent[j] = ready_before[j];
    end
  endtask

  // Binary64 keys at the images that normalization joins and next to them: zeros, infinities, largest
  // finite, denormals, NaNs with one fraction bit, keys with one bit set, and exponents one bit
  // short of a NaN, of both signs
  function automatic void float_special_keys(output logic [63:0] keys [$]);
    logic sign;
    keys.delete();
    for (int s = 0; s < 2; s++) begin
      sign = s[0];
      keys.push_back({sign, 63'b0});
      keys.push_back({sign, 11'h7FF, 52'b0});
      keys.push_back({sign, 11'h7FE, {52{1'b1}}});
      keys.push_back({sign, 11'h001, 52'b0});
      keys.push_back({sign, 11'h000, {52{1'b1}}});
      keys.push_back({sign, 11'h7FF, {52{1'b1}}});
      keys.push_back({sign, 11'h7FF, 52'h8_0000_0000_ABCD});
      for (int b = 0; b < 52; b++) keys.push_back({sign, 11'h7FF, 52'd1 << b});
      for (int b = 0; b < 63; b++) keys.push_back({sign, 63'd1 << b});
      for (int b = 0; b < 11; b++) begin
        keys.push_back({sign, 11'h7FF & ~(11'd1 << b), 52'd1});
        keys.push_back({sign, 11'h7FF & ~(11'd1 << b), {52{1'b1}}});
      end
    end
  endfunction

  task automatic float_traffic(logic [63:0] keys [$], int random_keys);
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < keys.size(); i++) key_queue[j].push_back(keys[(i + 41 * j) % keys.size()]);
      for (int i = 0; i < random_keys; i++) key_queue[j].push_back(float_key());
    end
    start_traffic(100);
    run_until_sent();
  endtask

  // Binary64 keys that compare equal, first on the uniform tree, whose level-0 splitter is the image
  // of both zeros. The second tree has its flip-flop levels at and just above the images of the
  // zeros and of the NaN, around the infinities and the largest finite values, and in ranges that
  // no key reaches, so that under the uniform map a wrong image changes the partition. Its deeper
  // splitters repeat the bound below them, so each range of the flip-flop levels is one leaf.
  task automatic float_equality();
    logic [63:0] keys [$];
    logic [63:0] bounds [31];
    logic [63:0] sorted [SPLITTERS];
    set_key_type(2);
    float_special_keys(keys);
    if (ref_model.leaf_of(64'h8000_0000_0000_0000) != 256 || ref_model.leaf_of(64'h0) != 256 ||
        ref_model.leaf_of(64'hFFF8_0000_0000_0000) != 511 || ref_model.leaf_of(QUIET_NAN) != 511) begin
      fail("bench puts the zeros or the NaNs of the uniform tree in other leaves");
    end
    float_traffic(keys, 200);
    checkpoint("binary64 equal keys, uniform tree");

    bounds = '{64'h0004_0000_0000_0000, 64'h0008_0000_0000_0000, IMAGE_MINUS_INFINITY, 64'h0010_0000_0000_0000,
               64'h0010_0000_0000_0001, 64'h1000_0000_0000_0000, 64'h3000_0000_0000_0000, 64'h4000_0000_0000_0000,
               64'h5000_0000_0000_0000, 64'h7000_0000_0000_0000, 64'h7FEF_FFFF_FFFF_FFFF, 64'h7FF0_0000_0000_0000,
               64'h7FFF_FFFF_FFFF_FFFD, IMAGE_MINUS_DENORMAL, 64'h7FFF_FFFF_FFFF_FFFF, IMAGE_ZERO,
               64'h8000_0000_0000_0001, 64'h8000_0000_0000_0002, 64'h8010_0000_0000_0000, 64'hBFF0_0000_0000_0000,
               64'hC000_0000_0000_0000, 64'hE000_0000_0000_0000, 64'hFFEF_FFFF_FFFF_FFFF, IMAGE_PLUS_INFINITY,
               64'hFFF0_0000_0000_0001, 64'hFFF4_0000_0000_0000, IMAGE_NAN, 64'hFFF8_0000_0000_0001,
               64'hFFFC_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFF};
    for (int m = 0; m < 32; m++) begin
      for (int r = 0; r < 15; r++) sorted[16 * m + r] = (m == 0) ? 64'h0 : bounds[m - 1];
      if (m < 31) sorted[16 * m + 15] = bounds[m];
    end
    write_ctrl(1, 2);
    wait_split_allowed();
    for (int level = 0; level < 9; level++) begin
      for (int node = 0; node < (1 << level); node++) begin
        write_splitter(heap_index(level, node), sorted[((2 * node + 1) << (8 - level)) - 1], 1);
      end
    end
    write_ctrl(0, 2);
    float_traffic(keys, 600);
    checkpoint("binary64 equal keys, splitters at their images", 1);
    probe_map();
    checkpoint("binary64 probe, splitters at their images");
  endtask

  // LAST_TOTAL against the statistics of the same closed epoch, at a quiet point after its swap
  task automatic check_last_total(string tag);
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(REG_STAT_LAST + 12'(8 * p), low);
      read_reg(REG_STAT_LAST + 12'(8 * p + 4), high);
      sum += longint'({high[15:0], low});
    end
    read_reg(REG_LAST_TOTAL_LO, low);
    read_reg(REG_LAST_TOTAL_HI, high);
    if (sum != longint'({high[11:0], low})) begin
      fail($sformatf("%s: LAST_TOTAL %0d, the statistics of the same epoch sum to %0d", tag, {high[11:0], low}, sum));
    end
  endtask

  // Splitter boundaries

  // Keys at and around every splitter of the given levels on every lane, in every key type or in
  // the current one alone
  task automatic boundary_keys(string tag, int first_level, int last_level, bit every_type);
    logic [63:0] value;
    logic [63:0] key;
    int kt;
    for (int round = 0; round < (every_type ? 4 : 1); round++) begin
      kt = every_type ? round : ref_model.key_type;
      if (kt != ref_model.key_type) set_key_type(kt);
      for (int h = heap_index(first_level, 0); h < heap_index(last_level + 1, 0); h++) begin
        for (int v = 0; v < BOUNDARY_KEYS; v++) begin
          value = boundary_value(ref_model.splitters[h], v);
          if (key_near(value, kt, v == 0 || v > 8, key)) begin
            for (int j = 0; j < N; j++) key_queue[j].push_back(key);
          end
        end
      end
      start_traffic(100);
      run_until_sent();
      checkpoint($sformatf("%s, key type %0d", tag, kt));
    end
  endtask

  // The epoch so far is closed, then one with no tuple gives T = 0 and the uniform map
  task automatic install_uniform_map();
    wait_empty();
    epoch_command();
    wait_swaps(swaps_seen + 1);
    epoch_command();
    wait_swaps(swaps_seen + 1);
    checkpoint("uniform map");
    for (int i = 0; i < LEAVES; i++) begin
      if (ref_model.tables[ref_model.table_sel][i] !== uniform_entry(i)) begin
        fail($sformatf("entry %0d not uniform after an empty epoch", i));
        break;
      end
    end
  endtask

  // One tuple of each of 32 marker leaves on every lane, alone in an epoch. The cut then ends a
  // partition after each marker, so leaf i goes to the number of markers below i, at most 31.
  task automatic install_marker_map(string tag, int markers [32]);
    int base;
    wait_empty();
    epoch_command();
    wait_swaps(swaps_seen + 1);
    for (int j = 0; j < N; j++) begin
      for (int k = 0; k < 32; k++) key_queue[j].push_back(key_for_leaf(markers[k]));
    end
    start_traffic(100);
    run_until_sent();
    wait_empty();
    epoch_command();
    wait_swaps(swaps_seen + 1);
    checkpoint(tag);
    check_last_total(tag);
    for (int i = 0; i < LEAVES; i++) begin
      base = 0;
      for (int k = 0; k < 32; k++) if (markers[k] < i) base++;
      if (base > 31) base = 31;
      if (ref_model.tables[ref_model.table_sel][i] !== pack_entry(base, 1)) begin
        fail($sformatf("%s entry %0d: base %0d span %0d", tag, i, ref_model.tables[ref_model.table_sel][i][4:0],
                       int'(ref_model.tables[ref_model.table_sel][i][9:5]) + 1));
        break;
      end
    end
  endtask

  // Markers at 16n + 7, so that leaf i goes to partition (i + 8) / 16 and the two halves of level-5
  // nodes 0 to 30 go to different partitions
  task automatic install_level5_map();
    int markers [32];
    for (int n = 0; n < 32; n++) markers[n] = 16 * n + 7;
    install_marker_map("level-5 map", markers);
  endtask

  // Leaf i and the leaf below it part at the node of level 8 - (trailing zeros of i). We put 31
  // partition boundaries on nodes of one SRAM level, spread over its words, with a marker on the leaf
  // below each.
  function automatic int boundary_leaf(int level, int k);
    case (level)
      6: return 16 * k + 8 * (k % 2) + 4;
      7: return 16 * k + 4 * (k % 4) + 2;
      default: return 16 * k + 2 * (k % 8) + 1;
    endcase
  endfunction

  // Keys at and around the splitter between leaf i - 1 and leaf i, for every boundary of the map, on
  // every lane
  task automatic boundary_keys_at_leaves(string tag, int level);
    int leaf;
    int depth;
    int h;
    int kt;
    bit right_key;
    bit left_key;
    logic [63:0] splitter;
    logic [63:0] value;
    logic [63:0] key;
    for (int k = 0; k < 31; k++) begin
      leaf = boundary_leaf(level, k);
      depth = 0;
      while (((leaf >> depth) & 1) == 0) depth++;
      h = heap_index(8 - depth, leaf >> (depth + 1));
      splitter = ref_model.splitters[h];

      // A binary64 leaf may hold no key, and then has none to show
      kt = ref_model.key_type;
      right_key = (kt != 2) || ref_model.key_in_leaf(leaf, 0, key);
      left_key = (kt != 2) || ref_model.key_in_leaf(leaf - 1, 0, key);
      if ((right_key && (!key_near(splitter, kt, 1, key) || ref_model.leaf_of(key) != leaf)) ||
          (left_key && (!key_near(splitter - 1, kt, 0, key) || ref_model.leaf_of(key) != leaf - 1))) begin
        fail($sformatf("%s: splitter %0d does not part leaves %0d and %0d", tag, h, leaf - 1, leaf));
      end
      if (ref_model.tables[ref_model.table_sel][leaf][4:0] == ref_model.tables[ref_model.table_sel][leaf - 1][4:0]) begin
        fail($sformatf("%s: leaves %0d and %0d share a partition", tag, leaf - 1, leaf));
      end
      for (int v = 0; v < BOUNDARY_KEYS; v++) begin
        value = boundary_value(splitter, v);
        if (key_near(value, kt, v == 0 || v > 8, key)) begin
          for (int j = 0; j < N; j++) key_queue[j].push_back(key);
        end
      end
    end
    start_traffic(100);
    run_until_sent();
    checkpoint(tag);
  endtask

  // Levels 6 to 8 in turn, each under a map with 31 of its splitters on partition boundaries
  task automatic sram_level_boundaries(string name);
    int markers [32];
    for (int level = 6; level <= 8; level++) begin
      for (int k = 0; k < 31; k++) markers[k] = boundary_leaf(level, k) - 1;
      markers[31] = LEAVES - 1;
      install_marker_map($sformatf("level-%0d map", level), markers);
      boundary_keys_at_leaves($sformatf("%s, level %0d", name, level), level);
    end
  endtask

  // Keys at every splitter of levels 0 to 5, in every key type for levels 0 to 4. Levels 0 to 4
  // show in the partition under the uniform map and level 5 under the level-5 map. The trees are
  // the programmed one, the uniform one after a reset, and levels 0 to 5 of the complement tree over
  // uniform levels 6 to 8, which is still a search tree. Between them every splitter bit below
  // bit 55 takes both values. Under the first two trees, 31 splitters of each of levels 6 to 8
  // follow, each level under a map of its own.
  task automatic splitter_boundaries();
    logic [63:0] complement [$];
    string name;
    watchdog_cycles = cycle + 80000;
    load_cases("split_tree_complement.hex", SPLITTERS, complement);
    for (int tree = 0; tree < 3; tree++) begin
      case (tree)
        0: name = "programmed tree";
        1: name = "uniform tree";
        default: name = "complement tree";
      endcase
      if (tree == 1) reset_all();
      if (tree == 2) begin
        write_ctrl(1, ref_model.key_type);
        wait_split_allowed();
        for (int h = 0; h < heap_index(6, 0); h++) write_splitter(h, complement[h], 1);
        write_ctrl(0, ref_model.key_type);
      end
      if (tree != 1) install_uniform_map();
      boundary_keys({name, ", levels 0 to 4"}, 0, 4, 1);
      install_level5_map();
      boundary_keys({name, ", level 5"}, 5, 5, 0);
      if (tree != 2) sram_level_boundaries(name);
    end
  endtask

  // Markers around a lane's last tuple

  // The register write path and the tuple drivers, in clk cycles: from an aligned write request to
  // its bvalid edge, and from queueing a key on an idle lane to its tin handshake
  longint write_latency;
  longint queue_latency;

  // A negedge at one fixed phase of axi_clk and of the four-cycle key spacing
  task automatic align_phase();
    @(negedge clk);
    while (axi_clk !== 1'b1 || cycle % 4 >= 2) @(negedge clk);
  endtask

  task automatic measure_latencies(int lane);
    longint start;
    start_traffic(100);
    align_phase();
    start = cycle;
    write_reg(REG_EPOCH_LEN, 32'd0);
    write_latency = bvalid_cycle - start;
    align_phase();
    start = cycle;
    key_queue[lane].push_back(key_for_leaf(0));
    checkpoint("latency probe");
    queue_latency = ref_model.tuples[lane][$].in_cycle - start;
    $display("NOTE %s: write %0d cycles to bvalid, key %0d cycles to tin", test_name, write_latency, queue_latency);
  endtask

  // EPOCH_CMD timed so that the marker edge falls exactly target cycles after the tin handshake
  // of the lane's last key, the keys 4 cycles apart. A held lane is released 450 cycles after that
  // handshake.
  task automatic marker_behind_keys(int lane, logic [63:0] keys [$], int target, bit held, string tag);
    longint start;
    longint last_push;
    longint command_at;
    longint marker_edge;
    longint last_in;
    int count;
    count = keys.size();
    align_phase();
    start = cycle;
    if (held) begin
      hold_from[lane] = start;
      hold_to[lane] = 64'sd1000000000;
    end

    // Marker edge at start + command_at + write_latency + K_CMD, last handshake at
    // start + last_push + queue_latency
    last_push = write_latency + K_CMD - target - queue_latency;
    command_at = 0;
    while (last_push - 4 * (count - 1) < 0) begin
      last_push += 4;
      command_at += 4;
    end
    fork
      begin
        while (cycle < start + command_at) @(negedge clk);
        epoch_command();
        marker_edge = bvalid_cycle + K_CMD;
      end
      begin
        for (int k = 0; k < count; k++) begin
          while (cycle < start + last_push - 4 * (count - 1 - k)) @(negedge clk);
          key_queue[lane].push_back(keys[k]);
        end
      end
    join

    if (held) begin
      while (cycle < start + last_push + queue_latency + 450) sync_markers();
      @(negedge clk);
      hold_to[lane] = cycle + 1;
    end
    wait_swaps(swaps_seen + 1, 3000);
    checkpoint(tag);
    check_last_total(tag);
    last_in = ref_model.tuples[lane][$].in_cycle;
    $display("NOTE %s: %s, marker edge %0d cycles after the last tuple's tin edge", test_name, tag,
             marker_edge - last_in);
    if (marker_edge - last_in != target) begin
      fail($sformatf("%s: marker edge %0d cycles after the last tuple, aimed at %0d", tag, marker_edge - last_in, target));
    end
  endtask

  // DR-3: the last tuple of the closed epoch alone in lane 0, 2 to 8 cycles past its tin handshake
  // when the marker lands, so the lane must report drained only after that tuple's counter write.
  // The leaf is 0 or 1, whose counter word pass 1 reads first.
  task automatic lone_tuple_markers();
    logic [63:0] keys [$];
    int targets [4];
    watchdog_cycles = cycle + 20000;
    targets = '{2, 4, 6, 8};
    measure_latencies(0);
    for (int attempt = 0; attempt < 4; attempt++) begin
      keys.delete();
      keys.push_back(key_for_leaf(attempt % 2));
      marker_behind_keys(0, keys, targets[attempt], 0, $sformatf("lone tuple %0d", attempt));
    end
  endtask

  // DR-3 and DR-5: a lane's last tuple of the closed epoch reaches the spray stage while the lane's
  // output is held, with three tuples ahead of it waiting at the ports. The lane must not report
  // drained before that tuple's counter write, which waits for the release. Both count selects
  // are closed in turn, in lane 7 and then in lane 0.
  task automatic held_tuple_markers();
    logic [63:0] keys [$];
    watchdog_cycles = cycle + 20000;
    measure_latencies(7);
    for (int attempt = 0; attempt < 4; attempt++) begin
      keys.delete();
      for (int k = 0; k < 4; k++) keys.push_back(key_for_leaf(rng.below(LEAVES)));
      marker_behind_keys((attempt < 2) ? 7 : 0, keys, (attempt < 2) ? 4 : 9, 1, $sformatf("held tuple %0d", attempt));
    end
  endtask

  // An epoch closed while lane 0 holds three tuples at its output, two in the top's output register
  // and skid entry and one in the lane's output stage. The swap may come while the lane is held or
  // wait for its release, since nothing bounds a rebalance under a held lane. Either way STAT_LAST
  // is final once SWAP_COUNT has grown, so it must count all three, and the next epoch none.
  localparam int HELD_SWAP_WAIT = 1500;

  task automatic held_lane_statistics();
    logic [31:0] data;
    logic [31:0] epochs;
    logic [31:0] swaps;
    longint deadline;
    bit swapped_held;
    string tag;
    watchdog_cycles = cycle + 20000;
    tag = "lane 0 held across a rebalance";
    reset_all();

    // tout_ready[0] low from here on, then partitions 5, 6 and 7 on consecutive edges
    @(negedge clk);
    hold_from[0] = cycle + 1;
    hold_to[0] = 64'sd1000000000;
    key_queue[0].push_back(64'h2800_0000_0000_0000);
    key_queue[0].push_back(64'h3000_0000_0000_0000);
    key_queue[0].push_back(64'h3800_0000_0000_0000);
    start_traffic(100);
    run_until_sent();
    wait_clk(60);
    if (pending[0].size() != 3 || ref_model.tuples[0].size() != 0) begin
      fail($sformatf("%s: %0d tuples of lane 0 in flight and %0d delivered, expected 3 and 0", tag,
                     pending[0].size(), ref_model.tuples[0].size()));
    end
    if (pending[0].size() == 3 && (pending[0][1].in_cycle != pending[0][0].in_cycle + 1 ||
                                   pending[0][2].in_cycle != pending[0][1].in_cycle + 1)) begin
      fail($sformatf("%s: tin edges %0d, %0d and %0d are not consecutive", tag, pending[0][0].in_cycle,
                     pending[0][1].in_cycle, pending[0][2].in_cycle));
    end

    // Epoch 1 by command, SWAP_COUNT polled while lane 0 stays held
    epoch_command();
    deadline = cycle + HELD_SWAP_WAIT;
    swaps = 0;
    while (swaps == 0 && cycle < deadline) read_reg(REG_SWAP_COUNT, swaps);
    swapped_held = swaps != 0;
    $display("NOTE %s: %s, SWAP_COUNT %0d after %0d cycles with lane 0 held", test_name, tag, swaps,
             cycle - (deadline - HELD_SWAP_WAIT));

    // No swap while held: after the release the swap must follow within the bound of a rebalance
    // with no lane held
    if (!swapped_held) begin
      @(negedge clk);
      hold_to[0] = cycle + 1;
      deadline = cycle + MARKER_TO_SWAP_MAX + 200;
      while (swaps == 0 && cycle < deadline) read_reg(REG_SWAP_COUNT, swaps);
      if (swaps == 0) fail($sformatf("%s: no swap within %0d cycles of lane 0's release", tag, MARKER_TO_SWAP_MAX + 200));
    end
    for (int p = 5; p < 8; p++) begin
      read_reg(REG_STAT_LAST + 12'(8 * p), data);
      if (data !== 32'd1) begin
        fail($sformatf("%s: STAT_LAST_LO[%0d] reads %0d once SWAP_COUNT is %0d, lane 0 %s, expected 1", tag, p, data,
                       swaps, swapped_held ? "still held" : "released"));
      end
    end
    expect_reg(REG_LAST_TOTAL_LO, 32'd3, "LAST_TOTAL_LO of the epoch closed behind lane 0");

    // Epoch 2 sends nothing, so none of lane 0's tuples may count in its bank
    epoch_command();
    deadline = cycle + HELD_SWAP_WAIT;
    epochs = 0;
    while (epochs < 2 && cycle < deadline) read_reg(REG_EPOCH_COUNT, epochs);
    if (epochs != 2) fail($sformatf("%s: EPOCH_COUNT %0d after the second command, expected 2", tag, epochs));
    @(negedge clk);
    if (swapped_held) hold_to[0] = cycle + 1;
    wait_clk(60);
    for (int p = 5; p < 8; p++) begin
      read_reg(REG_STAT_CUR + 12'(8 * p), data);
      if (data !== 32'd0) begin
        fail($sformatf("%s: STAT_CUR_LO[%0d] reads %0d in epoch 2, which sent no tuple, expected 0", tag, p, data));
      end
    end
    wait_swaps(2);
    checkpoint(tag, 1);
  endtask

  // EPOCH_CMD timed so that the marker edge falls exactly at the tin handshake of the lane's last
  // key, one cycle after the key before it, with the other keys 4 cycles apart. The lane is held
  // from the start and released release_after cycles after its last handshake.
  task automatic marker_at_last_key(int lane, logic [63:0] keys [$], int release_after, string tag);
    longint start;
    longint last_push;
    longint command_at;
    longint marker_edge;
    longint last_in;
    int count;
    count = keys.size();
    align_phase();
    start = cycle;
    hold_from[lane] = start;
    hold_to[lane] = 64'sd1000000000;

    // Marker edge at start + command_at + write_latency + K_CMD, last handshake at
    // start + last_push + queue_latency
    last_push = write_latency + K_CMD - queue_latency;
    command_at = 0;
    while (last_push - 1 - 4 * (count - 2) < 0) begin
      last_push += 4;
      command_at += 4;
    end
    fork
      begin
        while (cycle < start + command_at) @(negedge clk);
        epoch_command();
        marker_edge = bvalid_cycle + K_CMD;
      end
      begin
        for (int k = 0; k < count; k++) begin
          while (cycle < start + last_push - ((k == count - 1) ? 0 : 1 + 4 * (count - 2 - k))) @(negedge clk);
          key_queue[lane].push_back(keys[k]);
        end
      end
    join

    while (cycle < start + last_push + queue_latency + release_after) sync_markers();
    @(negedge clk);
    hold_to[lane] = cycle + 1;
    wait_swaps(swaps_seen + 1, 3000);
    checkpoint(tag);
    last_in = ref_model.tuples[lane][$].in_cycle;
    if (marker_edge != last_in || ref_model.tuples[lane][$ - 1].in_cycle != last_in - 1) begin
      fail($sformatf("%s: tin edges %0d and %0d for the last two keys, marker edge %0d, aimed at the last", tag,
                     ref_model.tuples[lane][$ - 1].in_cycle, last_in, marker_edge));
    end
  endtask

  // DR-3 at the spray stage. The last tuple of the closed epoch passes the spray stage with nothing
  // else of its epoch in the lane, the two tuples ahead of it waiting in the top's output register
  // and skid entry. The first tuple of the new epoch follows at once and fills the lane's skid
  // entry, so the lane holds with the counter write of the last one pending and must not report
  // drained before its release. Every lane closes both count selects in turn, the others idle.
  // LAST_TOTAL is held to STAT_LAST of the partitions that the tuples since the last attempt took,
  // which are all that the closed epoch can have counted.
  task automatic spray_stage_markers();
    logic [63:0] keys [$];
    logic [31:0] data;
    logic [31:0] total;
    logic [PARTITIONS-1:0] taken;
    longint window_start;
    longint sum;
    string tag;
    watchdog_cycles = cycle + 40000;
    window_start = cycle;
    measure_latencies(0);
    for (int j = 0; j < N; j++) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        tag = $sformatf("spray stage, lane %0d, attempt %0d", j, attempt);
        keys.delete();
        keys.push_back(key_for_leaf(rng.below(LEAVES)));
        keys.push_back(key_for_leaf(rng.below(LEAVES)));
        keys.push_back(key_for_leaf(attempt));
        keys.push_back(key_for_leaf(rng.below(LEAVES)));
        marker_at_last_key(j, keys, 100, tag);

        taken = '0;
        for (int lane = 0; lane < N; lane++) begin
          foreach (ref_model.tuples[lane][k]) begin
            if (ref_model.tuples[lane][k].in_cycle >= window_start) taken[ref_model.tuples[lane][k].part] = 1'b1;
          end
        end
        sum = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!taken[p]) continue;
          read_reg(REG_STAT_LAST + 12'(8 * p), data);
          sum += longint'(data);
        end
        read_reg(REG_LAST_TOTAL_LO, total);
        if (longint'(total) != sum) begin
          fail($sformatf("%s: LAST_TOTAL %0d, the statistics of the same epoch sum to %0d", tag, total, sum));
        end
        window_start = ref_model.tuples[j][$ - 1].in_cycle + 1;
      end
    end
  endtask
