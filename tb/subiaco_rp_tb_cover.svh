// Timer and rebalancer cases that the main runs leave out, included into the testbench module

  // Drivers back to free running
  task automatic free_traffic();
    @(negedge clk);
    for (int j = 0; j < N; j++) begin
      ready_percent[j] = 100;
      valid_period[j] = 0;
      hold_from[j] = 0;
      hold_to[j] = 0;
    end
    steady_markers = 0;
  endtask

  // A timer expiry while lane 5 is held across an epoch marker, so the rebalancer is still busy.
  // The request waits as one pending marker, is issued after the swap, and the next timer epoch
  // counts from it.
  task automatic test_deferred_timer();
    logic [31:0] status;
    longint expiry;
    watchdog_cycles = cycle + 20000;
    reset_all();
    free_traffic();
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < ((j == 5) ? 300 : 5000); i++) key_queue[j].push_back(skewed_key());
    end
    start_traffic(100);
    run_for(100);

    // Lane 5 held before the command
    @(negedge clk);
    hold_from[5] = cycle + 1;
    hold_to[5] = 64'sd1000000000;
    run_for(40);
    epoch_command();

    // Timer started while busy, at its floor
    write_reg(REG_EPOCH_LEN, 32'd1);
    expiry = bvalid_cycle + K_LEN + EPOCH_LEN_FLOOR;
    timer_gap = EPOCH_LEN_FLOOR;
    source_queue.push_back(FROM_DEFERRED);
    source_edge.push_back(-1);

    // Expiry becomes the pending marker
    while (cycle < expiry - 60) sync_markers();
    read_reg(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_EPOCH_PENDING]) fail($sformatf("STATUS %h before the timer expired", status));
    expect_reg(REG_EPOCH_DEFERRED, 32'd0, "EPOCH_DEFERRED before the timer expired");
    while (cycle < expiry + 40) sync_markers();
    read_reg(REG_STATUS, status);
    if (!status[STATUS_BUSY] || !status[STATUS_EPOCH_PENDING]) fail($sformatf("STATUS %h after the timer expired while busy", status));
    expect_reg(REG_EPOCH_DEFERRED, 32'd1, "EPOCH_DEFERRED after the timer expired while busy");

    // One request only, however long the marker waits
    while (cycle < expiry + EPOCH_LEN_FLOOR + 100) sync_markers();
    expect_reg(REG_EPOCH_DEFERRED, 32'd1, "EPOCH_DEFERRED a timer period after the expiry");
    expect_reg(REG_EPOCH_COUNT, 32'd1, "EPOCH_COUNT while lane 5 is held");
    expect_reg(REG_SWAP_COUNT, 32'd0, "SWAP_COUNT while lane 5 is held");

    // Release, then the swap, the deferred marker and the next timer marker
    @(negedge clk);
    hold_to[5] = cycle + 1;
    wait_swaps(1, 3000);
    wait_epochs(2, 200);
    wait_epochs(3, 2000);
    epoch_timer(0);
    wait_swaps(3, 2000);
    run_until_sent();
    checkpoint("deferred timer", 1);
    expect_reg(REG_EPOCH_DEFERRED, 32'd1, "EPOCH_DEFERRED at the end");
    expect_reg(REG_EPOCH_COUNT, 32'd3, "EPOCH_COUNT at the end");
  endtask

  // An epoch with no tuple gives T = 0 and the uniform map. Two cut maps come first, so that
  // the shadow table written by the empty epoch held a cut map before.
  task automatic test_empty_epoch();
    int differ;
    watchdog_cycles = cycle + 20000;
    reset_all();
    free_traffic();

    // Two cut maps
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < N; j++) begin
        for (int i = 0; i < 400; i++) key_queue[j].push_back(skewed_key());
      end
      start_traffic(100);
      run_until_sent();
      wait_empty();
      epoch_command();
      wait_swaps(round + 1);
    end
    checkpoint("cut maps", 1);
    differ = 0;
    for (int i = 0; i < LEAVES; i++) if (ref_model.tables[!ref_model.table_sel][i] !== uniform_entry(i)) differ++;
    if (differ == 0) fail("the shadow table is uniform before the empty epoch");

    // Empty epoch
    epoch_command();
    wait_swaps(3);
    checkpoint("empty epoch", 1);
    expect_reg(REG_LAST_TOTAL_LO, 32'h0, "LAST_TOTAL_LO after the empty epoch");
    for (int i = 0; i < LEAVES; i++) begin
      if (ref_model.tables[ref_model.table_sel][i] !== uniform_entry(i)) begin
        fail($sformatf("bench table entry %0d not uniform after the empty epoch", i));
        break;
      end
    end

    // Every leaf on every lane under the uniform map
    probe_map();
    checkpoint("uniform map", 1);
  endtask
