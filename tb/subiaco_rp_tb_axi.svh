// AXI4-Lite meeting points driven at the pins, included into the testbench module

  // Pin-level script. Requests go out in channel order, each from its own axi_clk edge index on,
  // while the master above stays idle. Edges are counted in clk cycles like the rest of the bench.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_from;
    int w_from;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint b_taken;
    logic [1:0] resp;
  } script_write_t;

  typedef struct {
    logic [11:0] addr;
    int ar_from;
    longint ar_edge;
    longint r_edge;
    longint r_taken;
    logic [31:0] data;
    logic [1:0] resp;
  } script_read_t;

  script_write_t script_writes [$];
  script_read_t script_reads [$];
  int script_bready_low_from;
  int script_bready_low_to;
  int script_rready_low_from;
  int script_rready_low_to;
  int script_same_edge;
  longint script_start;
  longint script_cycles;

  // Registers that the scripts use: ID, SPLIT_INDEX, SPLIT_DATA_LO, EPOCH_CMD with bit 0 clear, and
  // unmapped addresses
  localparam int SCRIPT_ID = 0;
  localparam int SCRIPT_INDEX = 1;
  localparam int SCRIPT_LOW = 2;
  localparam int SCRIPT_COMMAND = 3;
  localparam int SCRIPT_UNMAPPED = 4;

  function automatic int script_register(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID: return SCRIPT_ID;
      REG_SPLIT_INDEX: return SCRIPT_INDEX;
      REG_SPLIT_DATA_LO: return SCRIPT_LOW;
      REG_EPOCH_CMD: return SCRIPT_COMMAND;
      default: return SCRIPT_UNMAPPED;
    endcase
  endfunction

  task automatic script_clear(int bready_low_from = 0, int bready_low_to = 0, int rready_low_from = 0,
                              int rready_low_to = 0);
    script_writes.delete();
    script_reads.delete();
    script_bready_low_from = bready_low_from;
    script_bready_low_to = bready_low_to;
    script_rready_low_from = rready_low_from;
    script_rready_low_to = rready_low_to;
  endtask

  task automatic script_write(logic [11:0] addr, logic [31:0] data, int aw_from, int w_from, logic [3:0] strb = 4'hF);
    script_write_t w;
    w.addr = addr;
    w.data = data;
    w.strb = strb;
    w.aw_from = aw_from;
    w.w_from = w_from;
    w.aw_edge = -1;
    w.w_edge = -1;
    w.b_edge = -1;
    w.b_taken = -1;
    w.resp = 2'bxx;
    script_writes.push_back(w);
  endtask

  task automatic script_read(logic [11:0] addr, int ar_from);
    script_read_t r;
    r.addr = addr;
    r.ar_from = ar_from;
    r.ar_edge = -1;
    r.r_edge = -1;
    r.r_taken = -1;
    r.data = 'x;
    r.resp = 2'bxx;
    script_reads.push_back(r);
  endtask

  // Drives the script from the negedge ahead of every axi_clk edge, where the outputs are stable
  // and the inputs decide what that edge takes
  task automatic script_run(string tag, int limit = 400);
    int writes;
    int reads;
    int aw_next;
    int w_next;
    int ar_next;
    int b_next;
    int r_next;
    bit b_pending;
    bit r_pending;
    longint c;
    longint start;
    writes = script_writes.size();
    reads = script_reads.size();
    aw_next = 0;
    w_next = 0;
    ar_next = 0;
    b_next = 0;
    r_next = 0;
    b_pending = 0;
    r_pending = 0;
    writes_open = writes;
    reads_open = reads;
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
    start = cycle;
    script_start = start;
    for (int k = 0; ; k++) begin
      c = cycle;

      // Responses that rose at the last edge, or that wait
      if (s_axil_bvalid === 1'b1) begin
        if (!b_pending) begin
          if (b_next >= writes || script_writes[b_next].aw_edge < 0 || script_writes[b_next].w_edge < 0) begin
            fail($sformatf("%s: cycle %0d: bvalid with no write whose AW and W were taken", tag, c));
          end else begin
            script_writes[b_next].b_edge = c - 2;
            script_writes[b_next].resp = s_axil_bresp;
            b_pending = 1;
          end
        end else if (s_axil_bresp !== script_writes[b_next].resp) begin
          fail($sformatf("%s: cycle %0d: bresp changed while bvalid waited", tag, c));
        end
      end else if (b_pending) begin
        fail($sformatf("%s: cycle %0d: bvalid fell before bready took the response", tag, c));
        b_pending = 0;
        b_next++;
      end
      if (s_axil_rvalid === 1'b1) begin
        if (!r_pending) begin
          if (r_next >= reads || script_reads[r_next].ar_edge < 0) begin
            fail($sformatf("%s: cycle %0d: rvalid with no read address taken", tag, c));
          end else begin
            script_reads[r_next].r_edge = c - 2;
            script_reads[r_next].data = s_axil_rdata;
            script_reads[r_next].resp = s_axil_rresp;
            r_pending = 1;
          end
        end else if (s_axil_rdata !== script_reads[r_next].data || s_axil_rresp !== script_reads[r_next].resp) begin
          fail($sformatf("%s: cycle %0d: rdata or rresp changed while rvalid waited", tag, c));
        end
      end else if (r_pending) begin
        fail($sformatf("%s: cycle %0d: rvalid fell before rready took the data", tag, c));
        r_pending = 0;
        r_next++;
      end

      if (b_next == writes && r_next == reads && !b_pending && !r_pending) break;
      if (k > limit) begin
        fail($sformatf("%s: script not done after %0d axi_clk cycles (AW %0d W %0d AR %0d B %0d R %0d of %0d writes and %0d reads)",
                       tag, k, aw_next, w_next, ar_next, b_next, r_next, writes, reads));
        break;
      end

      // Inputs for the coming edge
      s_axil_awvalid = aw_next < writes && k >= script_writes[aw_next].aw_from;
      if (s_axil_awvalid) begin
        s_axil_awaddr = script_writes[aw_next].addr;
        s_axil_awprot = 3'(k);
      end
      s_axil_wvalid = w_next < writes && k >= script_writes[w_next].w_from;
      if (s_axil_wvalid) begin
        s_axil_wdata = script_writes[w_next].data;
        s_axil_wstrb = script_writes[w_next].strb;
      end
      s_axil_arvalid = ar_next < reads && k >= script_reads[ar_next].ar_from;
      if (s_axil_arvalid) begin
        s_axil_araddr = script_reads[ar_next].addr;
        s_axil_arprot = 3'(k + 3);
      end
      s_axil_bready = !(k >= script_bready_low_from && k < script_bready_low_to);
      s_axil_rready = !(k >= script_rready_low_from && k < script_rready_low_to);

      // Handshakes at the coming edge
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        script_writes[aw_next].aw_edge = c;
        aw_next++;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        script_writes[w_next].w_edge = c;
        w_next++;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        script_reads[ar_next].ar_edge = c;
        ar_next++;
      end
      if (b_pending && s_axil_bready) begin
        script_writes[b_next].b_taken = c;
        b_pending = 0;
        b_next++;
      end
      if (r_pending && s_axil_rready) begin
        script_reads[r_next].r_taken = c;
        r_pending = 0;
        r_next++;
      end
      @(negedge clk);
      @(negedge clk);
    end
    script_cycles = (cycle - start) / 2;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    writes_open = 0;
    reads_open = 0;
  endtask

  // Responses, read data and ordering of a finished script against the register rules. The model
  // holds SPLIT_INDEX and SPLIT_DATA_LO as they were before the script; a write takes effect at its
  // bvalid edge, and a read returns the value at its rvalid edge, before a write of that same edge.
  task automatic script_check(string tag, logic [31:0] index_before, logic [31:0] low_before);
    logic [31:0] index_value;
    logic [31:0] low_value;
    logic [31:0] expected;
    logic [1:0] expected_resp;
    int applied;
    int kind;
    longint e;
    int taken;
    int gone;
    string channel [2];
    channel = '{"addresses", "data"};

    // Each write in order, one response each, its effect only once AW and W are in
    foreach (script_writes[i]) begin
      kind = script_register(script_writes[i].addr);
      expected_resp = (kind == SCRIPT_UNMAPPED && script_writes[i].strb != 4'h0) ? RESP_SLVERR : RESP_OKAY;
      if (script_writes[i].resp !== expected_resp) begin
        fail($sformatf("%s: write %0d to %h answered %b, expected %b", tag, i, script_writes[i].addr, script_writes[i].resp, expected_resp));
      end
      if (script_writes[i].b_edge <= script_writes[i].aw_edge || script_writes[i].b_edge <= script_writes[i].w_edge) begin
        fail($sformatf("%s: write %0d: bvalid at %0d, AW at %0d, W at %0d", tag, i, script_writes[i].b_edge,
                       script_writes[i].aw_edge, script_writes[i].w_edge));
      end
      if (i > 0 && script_writes[i].b_edge < script_writes[i - 1].b_taken) begin
        fail($sformatf("%s: write %0d: bvalid rose at %0d, before the response of write %0d was taken at %0d", tag, i,
                       script_writes[i].b_edge, i - 1, script_writes[i - 1].b_taken));
      end
    end

    // The slave holds one write address, one write data and one read address
    foreach (script_writes[i]) begin
      for (int side = 0; side < 2; side++) begin
        e = side ? script_writes[i].w_edge : script_writes[i].aw_edge;
        taken = 0;
        gone = 0;
        foreach (script_writes[m]) begin
          if ((side ? script_writes[m].w_edge : script_writes[m].aw_edge) <= e) taken++;
          if (script_writes[m].b_edge >= 0 && script_writes[m].b_edge <= e) gone++;
        end
        if (taken - gone > 1) fail($sformatf("%s: %0d write %s held at edge %0d", tag, taken - gone, channel[side], e));
      end
    end
    foreach (script_reads[i]) begin
      taken = 0;
      gone = 0;
      foreach (script_reads[m]) begin
        if (script_reads[m].ar_edge <= script_reads[i].ar_edge) taken++;
        if (script_reads[m].r_edge >= 0 && script_reads[m].r_edge <= script_reads[i].ar_edge) gone++;
      end
      if (taken - gone > 1) fail($sformatf("%s: %0d read addresses held at edge %0d", tag, taken - gone, script_reads[i].ar_edge));
      if (i > 0 && script_reads[i].r_edge < script_reads[i - 1].r_taken) begin
        fail($sformatf("%s: read %0d: rvalid rose at %0d, before the data of read %0d was taken", tag, i, script_reads[i].r_edge, i - 1));
      end
    end

    // Every read against the writes that took effect before its rvalid edge
    foreach (script_reads[i]) begin
      if (script_reads[i].r_edge <= script_reads[i].ar_edge) begin
        fail($sformatf("%s: read %0d: rvalid at %0d, AR at %0d", tag, i, script_reads[i].r_edge, script_reads[i].ar_edge));
      end
      index_value = index_before;
      low_value = low_before;
      applied = 0;
      foreach (script_writes[m]) begin
        if (script_writes[m].b_edge < 0 || script_writes[m].b_edge >= script_reads[i].r_edge) continue;
        if (script_writes[m].strb == 4'h0) continue;
        case (script_register(script_writes[m].addr))
          SCRIPT_INDEX: index_value = {23'b0, script_writes[m].data[8:0]};
          SCRIPT_LOW: low_value = script_writes[m].data;
          default: ;
        endcase
        applied++;
      end
      kind = script_register(script_reads[i].addr);
      case (kind)
        SCRIPT_ID: expected = ID_VALUE;
        SCRIPT_INDEX: expected = index_value;
        SCRIPT_LOW: expected = low_value;
        default: expected = 32'h0;
      endcase
      expected_resp = (kind == SCRIPT_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
      if (script_reads[i].resp !== expected_resp || script_reads[i].data !== expected) begin
        fail($sformatf("%s: read %0d of %h with rvalid at %0d answered %b %h, expected %b %h (%0d writes in effect)", tag, i,
                       script_reads[i].addr, script_reads[i].r_edge, script_reads[i].resp, script_reads[i].data,
                       expected_resp, expected, applied));
      end
      foreach (script_writes[m]) begin
        if (script_writes[m].b_edge == script_reads[i].r_edge && script_register(script_writes[m].addr) == kind &&
            (kind == SCRIPT_INDEX || kind == SCRIPT_LOW) && script_writes[m].strb != 4'h0) begin
          script_same_edge++;
        end
      end
    end
  endtask

  task automatic script_values(output logic [31:0] index_value, output logic [31:0] low_value);
    read_reg(REG_SPLIT_INDEX, index_value);
    read_reg(REG_SPLIT_DATA_LO, low_value);
  endtask

  // Meeting points of the interface: a second write while bvalid waits with bready low, a write and
  // a read on one register around one edge, and transactions back to back at full rate
  task automatic axi_meeting_points();
    logic [31:0] index_before;
    logic [31:0] low_before;
    int offsets [7][3];
    string tag;
    script_same_edge = 0;

    // bready low: bvalid stays, one more AW and W are taken and wait, reads go on
    script_values(index_before, low_before);
    script_clear(0, 40);
    script_write(REG_SPLIT_DATA_LO, 32'h1111_0001, 0, 0);
    script_write(REG_SPLIT_DATA_LO | 12'h1, 32'h2222_0002, 4, 7);
    script_write(REG_SPLIT_INDEX, 32'h0000_01A5, 8, 8);
    script_read(REG_SPLIT_DATA_LO, 10);
    script_read(REG_SPLIT_INDEX, 12);
    script_read(REG_SPLIT_DATA_LO, 50);
    script_read(REG_SPLIT_INDEX, 52);
    script_run("bready low");
    script_check("bready low", index_before, low_before);
    if (!(script_writes[1].aw_edge >= 0 && script_writes[1].aw_edge < script_writes[0].b_taken &&
          script_writes[1].w_edge >= 0 && script_writes[1].w_edge < script_writes[0].b_taken)) begin
      fail($sformatf("bready low: the second AW (%0d) and W (%0d) were not taken while bvalid waited until %0d",
                     script_writes[1].aw_edge, script_writes[1].w_edge, script_writes[0].b_taken));
    end
    if (script_writes[0].b_taken < script_start + 2 * 40) begin
      fail($sformatf("bready low: the first response rose at %0d and was taken at %0d", script_writes[0].b_edge, script_writes[0].b_taken));
    end
    for (int i = 0; i < 2; i++) begin
      if (script_reads[i].r_taken < 0 || script_reads[i].r_taken >= script_writes[0].b_taken) begin
        fail($sformatf("bready low: read %0d did not finish while bvalid waited (taken at %0d, response at %0d)", i,
                       script_reads[i].r_taken, script_writes[0].b_taken));
      end
    end
    $display("NOTE %s: bready low for 40 cycles, second write taken at %0d and %0d, in effect at %0d after the first response at %0d",
             test_name, script_writes[1].aw_edge, script_writes[1].w_edge, script_writes[1].b_edge, script_writes[0].b_taken);

    // A write and a read on one register, the read one edge earlier to two edges later
    offsets = '{'{0, 0, 0}, '{0, 0, 1}, '{1, 1, 0}, '{0, 1, 1}, '{1, 0, 1}, '{0, 0, 2}, '{2, 2, 0}};
    foreach (offsets[n]) begin
      for (int reg_kind = 0; reg_kind < 2; reg_kind++) begin
        tag = $sformatf("meeting AW %0d W %0d AR %0d on %s", offsets[n][0], offsets[n][1], offsets[n][2],
                        reg_kind ? "SPLIT_INDEX" : "SPLIT_DATA_LO");
        script_values(index_before, low_before);
        script_clear();
        script_write(reg_kind ? REG_SPLIT_INDEX : REG_SPLIT_DATA_LO, 32'h5A00_0100 + 32'(16 * n + 3 * reg_kind + 1),
                     offsets[n][0], offsets[n][1]);
        script_read(reg_kind ? REG_SPLIT_INDEX : REG_SPLIT_DATA_LO, offsets[n][2]);
        script_run(tag);
        script_check(tag, index_before, low_before);
      end
    end

    // Full rate: every request on offer from the start, every ready high
    for (int round = 0; round < 2; round++) begin
      tag = $sformatf("full rate %0d", round);
      script_values(index_before, low_before);
      script_clear();
      for (int i = 0; i < 16; i++) begin
        case (i % 8)
          0, 3: script_write(REG_SPLIT_DATA_LO, 32'hC0DE_0000 + 32'(i + 64 * round), 0, round);
          1, 6: script_write(REG_SPLIT_INDEX | 12'(i % 4), 32'(37 * i + round), round, 0);
          2: script_write(REG_ID, 32'hFFFF_FFFF, 0, 0);
          4: script_write(12'h03C, 32'h1234_5678, 0, 0);
          5: script_write(REG_SPLIT_DATA_LO, 32'hDEAD_0000, 0, 0, 4'h0);
          default: script_write(REG_EPOCH_CMD, 32'h0000_0002, 0, 0);
        endcase
        case (i % 5)
          0, 2: script_read(REG_SPLIT_DATA_LO, 0);
          1: script_read(REG_SPLIT_INDEX, 0);
          3: script_read(REG_ID | 12'h3, 0);
          default: script_read(12'h0E0, 0);
        endcase
      end
      script_run(tag);
      script_check(tag, index_before, low_before);
      $display("NOTE %s: %s, 16 writes and 16 reads in %0d axi_clk cycles", test_name, tag, script_cycles);
    end

    $display("NOTE %s: %0d reads had their rvalid at the edge of a write to the same register", test_name, script_same_edge);
    if (script_same_edge == 0) fail("no read met a write to its register at one edge, so that case went unchecked");
  endtask

  // Splitter writes while a lone tuple crosses a lane around a pause

  // The lanes' status reaches the register file along the return half of the pause round trip,
  // so it is never older than PAUSE_ROUND_TRIP cycles
  localparam int STATUS_LAG = PAUSE_ROUND_TRIP;

  // CTRL sets pause at full rate with twelve SPLIT_DATA_HI writes behind it, index 511, while one
  // tuple enters the given lane delay cycles after the script starts. Twelve STATUS reads sample
  // the allowed bit between the writes. From PAUSE_ROUND_TRIP on, the status counts every tuple
  // that the lanes took before the pause, and a paused lane takes no more. So a write or read with
  // the tuple still inside the lane must find writes refused, and once allowed they stay allowed.
  // A sample after the tuple has left and the status has caught up must find them allowed. Returns
  // the writes that fell while the tuple was inside.
  task automatic paused_tuple_trial(int lane, int delay, output int refused_inside);
    logic [31:0] ctrl;
    longint pause_edge;
    longint in_edge;
    longint out_edge;
    longint e;
    longint first_allowed;
    longint sample_edge [$];
    bit sample_allowed [$];
    bit sample_write [$];
    logic [31:0] status;
    bit through;
    int position;
    string way;
    refused_inside = 0;
    ctrl = {29'b0, 2'(ref_model.key_type), 1'b1};
    script_clear();
    script_write(REG_CTRL, ctrl, 0, 0);
    for (int i = 0; i < 12; i++) script_write(REG_SPLIT_DATA_HI, 32'h0, 1, 1);
    for (int i = 0; i < 12; i++) script_read(REG_STATUS, 3);
    position = ref_model.tuples[lane].size();
    fork
      script_run($sformatf("paused tuple, lane %0d delay %0d", lane, delay));
      begin
        wait_clk(delay);
        key_queue[lane].push_back(rng.next64());
      end
    join
    write_ctrl(0, ref_model.key_type);
    wait_empty();
    if (ref_model.tuples[lane].size() != position + 1) begin
      fail($sformatf("paused tuple, lane %0d delay %0d: %0d tuples came out", lane, delay, ref_model.tuples[lane].size() - position));
      return;
    end
    pause_edge = script_writes[0].b_edge;
    in_edge = ref_model.tuples[lane][position].in_cycle;
    out_edge = ref_model.tuples[lane][position].out_cycle;
    through = out_edge - in_edge == TUPLE_LATENCY;
    if (script_writes[0].resp !== RESP_OKAY) fail($sformatf("paused tuple: CTRL write answered %b", script_writes[0].resp));

    // Samples of the allowed state: the splitter writes, then the STATUS reads
    for (int i = 1; i < script_writes.size(); i++) begin
      sample_edge.push_back(script_writes[i].b_edge);
      sample_allowed.push_back(script_writes[i].resp === RESP_OKAY);
      sample_write.push_back(1);
      if (script_writes[i].resp === RESP_SLVERR) split_refused++;
      if (script_writes[i].resp !== RESP_OKAY && script_writes[i].resp !== RESP_SLVERR) begin
        fail($sformatf("paused tuple, lane %0d: splitter write answered %b", lane, script_writes[i].resp));
      end
    end
    foreach (script_reads[i]) begin
      e = script_reads[i].r_edge;
      status = script_reads[i].data;
      sample_edge.push_back(e);
      sample_allowed.push_back(status[STATUS_SPLIT_ALLOWED]);
      sample_write.push_back(0);
      if (script_reads[i].resp !== RESP_OKAY ||
          (e - pause_edge >= PAUSE_ROUND_TRIP && status[STATUS_PAUSED_EMPTY] !== status[STATUS_SPLIT_ALLOWED])) begin
        fail($sformatf("paused tuple, lane %0d: STATUS at %0d answered %b data %h", lane, e, script_reads[i].resp, status));
      end
    end

    // Inside the lane from the edge after its tin handshake up to the lane's output handshake
    first_allowed = -1;
    foreach (sample_edge[i]) begin
      e = sample_edge[i];
      if (e - pause_edge < PAUSE_ROUND_TRIP) begin
        if (sample_allowed[i]) begin
          fail($sformatf("paused tuple, lane %0d: splitter writes allowed %0d cycles after CTRL", lane, e - pause_edge));
        end
      end else if (through && e >= in_edge + 1 && e <= out_edge - 2) begin
        if (sample_write[i]) refused_inside++;
        if (sample_allowed[i]) begin
          fail($sformatf("paused tuple, lane %0d: splitter writes allowed at %0d with a tuple inside the lane from %0d to %0d",
                         lane, e, in_edge + 1, out_edge - 1));
        end
      end else if (!through || e - STATUS_LAG >= out_edge - 1) begin
        if (!sample_allowed[i]) begin
          fail($sformatf("paused tuple, lane %0d: splitter writes refused at %0d, the lane empty since %0d", lane, e,
                         through ? out_edge - 1 : pause_edge));
        end
      end
      if (sample_allowed[i] && e - pause_edge >= PAUSE_ROUND_TRIP && (first_allowed < 0 || e < first_allowed)) first_allowed = e;
    end

    // Paused lanes only empty, so the state never falls back to refused
    foreach (sample_edge[i]) begin
      if (first_allowed >= 0 && sample_edge[i] >= first_allowed && !sample_allowed[i]) begin
        fail($sformatf("paused tuple, lane %0d: splitter writes refused at %0d after they were allowed at %0d", lane,
                       sample_edge[i], first_allowed));
      end
    end
    way = through ? "through" : "held ahead of";
    $display("NOTE %s: lane %0d, tuple at tin edge %0d, %0d after the pause took effect, %s the lane; %0d splitter writes fell while it was inside",
             test_name, lane, in_edge, in_edge - pause_edge, way, refused_inside);
  endtask

  task automatic paused_tuples();
    int refused;
    int windows;
    int delays [4];
    windows = 0;
    delays = '{0, 2, 4, 10};
    write_ctrl(1, ref_model.key_type);
    wait_split_allowed();
    write_reg(REG_SPLIT_INDEX, 32'd511);
    write_ctrl(0, ref_model.key_type);
    start_traffic(100);
    for (int j = 0; j < N; j++) begin
      foreach (delays[d]) begin
        paused_tuple_trial(j, delays[d], refused);
        if (refused > 0) windows++;
      end
    end
    if (windows < N) fail($sformatf("only %0d paused-tuple trials put a splitter write inside the tuple's window", windows));
    checkpoint("paused tuples");
  endtask

  // axi_rst_n against an access held behind a waiting response

  // The first access's response waits with its ready low while the slave holds a second access.
  // axi_rst_n is then asserted phase clk periods after a negedge ahead of an axi_clk edge, and the
  // ready is first sampled high at edge ready_edge after the assertion. The fabric may drive bready
  // and rready during the reset, but no valid. Returns the edge at which the second access's bvalid
  // or rvalid rose, or 0.
  localparam int RESET_BEHIND_CYCLES = 9;

  task automatic access_behind_response(bit read_side, logic [11:0] second_addr, logic [31:0] first_data,
                                        int ready_edge, real phase, output int rose_edge);
    bit aw_left;
    bit w_left;
    bit ar_left;
    logic response_before;
    logic response_now;
    string what;
    what = $sformatf("%s behind a waiting response, ready at edge %0d", read_side ? "read" : "write", ready_edge);
    rose_edge = 0;
    if (read_side) reads_open = 2;
    else writes_open = 2;
    s_axil_bready = 0;
    s_axil_rready = 0;
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);

    // First access until its response waits, then the second until the slave holds it
    for (int access = 0; access < 2; access++) begin
      aw_left = !read_side;
      w_left = !read_side;
      ar_left = read_side;
      for (int k = 0; aw_left || w_left || ar_left; k++) begin
        if (k > 20) begin
          fail($sformatf("%s: access %0d not taken", what, access));
          break;
        end
        s_axil_awvalid = aw_left;
        s_axil_awaddr = access ? second_addr : REG_SPLIT_INDEX;
        s_axil_awprot = 3'b000;
        s_axil_wvalid = w_left;
        s_axil_wdata = access ? 32'h1 : first_data;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = ar_left;
        s_axil_araddr = access ? second_addr : REG_ID;
        s_axil_arprot = 3'b000;
        if (s_axil_awvalid && s_axil_awready === 1'b1) aw_left = 0;
        if (s_axil_wvalid && s_axil_wready === 1'b1) w_left = 0;
        if (s_axil_arvalid && s_axil_arready === 1'b1) ar_left = 0;
        @(negedge clk);
        @(negedge clk);
      end
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
    end
    repeat (3) begin
      @(negedge clk);
      @(negedge clk);
    end
    if (read_side ? (s_axil_rvalid !== 1'b1 || s_axil_arready !== 1'b0)
                  : (s_axil_bvalid !== 1'b1 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)) begin
      fail($sformatf("%s: the second access is not held behind a waiting response (aw %b w %b ar %b b %b r %b)", what,
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end

    // Reset at the given phase, the ready from ready_edge on
    #(period_ns * phase);
    axi_rst_n = 0;
    if (ready_edge <= 1) begin
      s_axil_bready = !read_side;
      s_axil_rready = read_side;
    end
    response_before = read_side ? s_axil_rvalid : s_axil_bvalid;
    for (int e = 1; e <= RESET_BEHIND_CYCLES; e++) begin
      @(posedge axi_clk);
      @(negedge clk);
      response_now = read_side ? s_axil_rvalid : s_axil_bvalid;
      if (response_now === 1'b1 && response_before !== 1'b1 && rose_edge == 0) rose_edge = e;
      response_before = response_now;
      if (e == A_ASSERT) axi_reset_acting = 1;
      if (e + 1 == ready_edge) begin
        s_axil_bready = !read_side;
        s_axil_rready = read_side;
      end
    end
    axi_reset_acting = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    writes_open = 0;
    reads_open = 0;
    axi_rst_n = 1;
    expect_axi_ready_back();
  endtask

  // A write of 1 to EPOCH_CMD held behind the response of a SPLIT_INDEX write acts only if its
  // bvalid rose before the reset reached the handshake state. A held write has no effect, so no
  // marker, rebalance or swap may follow.
  task automatic axi_reset_behind_response();
    int ready_edges [5];
    real phases [5];
    logic [31:0] epochs_before;
    logic [31:0] swaps_before;
    logic [31:0] epochs;
    logic [31:0] swaps;
    logic [31:0] index;
    int rose_edge;
    string tag;
    ready_edges = '{3, 1, 2, 4, 5};
    phases = '{0.2, 0.8, 1.3, 1.9, 0.45};
    foreach (ready_edges[t]) begin
      tag = $sformatf("EPOCH_CMD held behind a response, axi_rst_n, bready first high at edge %0d", ready_edges[t]);
      wait_rebalancer_idle();
      read_reg(REG_EPOCH_COUNT, epochs_before);
      read_reg(REG_SWAP_COUNT, swaps_before);
      access_behind_response(0, REG_EPOCH_CMD, 32'(100 + 37 * t), ready_edges[t], phases[t], rose_edge);
      wait_rebalancer_idle();
      read_reg(REG_EPOCH_COUNT, epochs);
      read_reg(REG_SWAP_COUNT, swaps);
      read_reg(REG_SPLIT_INDEX, index);
      $display("NOTE %s: %s: bvalid %s, EPOCH_COUNT %0d to %0d", test_name, tag,
               rose_edge > 0 ? $sformatf("rose at edge %0d", rose_edge) : "never rose", epochs_before, epochs);
      if (index !== 32'(100 + 37 * t)) fail($sformatf("%s: SPLIT_INDEX %0d, its write's bvalid had risen", tag, index));
      if (rose_edge > 0 && (epochs !== epochs_before + 1 || swaps !== swaps_before + 1)) begin
        fail($sformatf("%s: bvalid rose at edge %0d, but EPOCH_COUNT went from %0d to %0d and SWAP_COUNT from %0d to %0d",
                       tag, rose_edge, epochs_before, epochs, swaps_before, swaps));
      end
      if (rose_edge == 0 && (epochs !== epochs_before || swaps !== swaps_before)) begin
        fail($sformatf("%s: the write's bvalid never rose, yet EPOCH_COUNT went from %0d to %0d and SWAP_COUNT from %0d to %0d",
                       tag, epochs_before, epochs, swaps_before, swaps));
      end
    end
  endtask
