// Self-checking top-level testbench of subiaco_rp
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module subiaco_rp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rp_tb_pkg::*;

  localparam int N = LANES;

  // Ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [8*N+7:0] scan_in;
  logic [8*N+7:0] scan_out;

  logic [N-1:0] tin_valid;
  logic [N-1:0] tin_ready;
  logic [64*N-1:0] tin_key;
  logic [64*N-1:0] tin_rid;
  logic [N-1:0] tout_valid;
  logic [N-1:0] tout_ready;
  logic [64*N-1:0] tout_key;
  logic [64*N-1:0] tout_rid;
  logic [5*N-1:0] tout_part;

  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  subiaco_rp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tin_valid(tin_valid),
    .tin_ready(tin_ready),
    .tin_key(tin_key),
    .tin_rid(tin_rid),
    .tout_valid(tout_valid),
    .tout_ready(tout_ready),
    .tout_key(tout_key),
    .tout_rid(tout_rid),
    .tout_part(tout_part),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Run options
  string test_name;
  int seed;
  real period_ns;
  rp_random rng;
  rp_reference ref_model;

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 0.9009;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(u64_t'(seed));
    ref_model = new();
    ref_model.context_name = test_name;
  end

  // Clocks from one generator, every axi_clk rise on a clk rise
  initial begin
    clk = 0;
    axi_clk = 0;
    #1;
    forever begin
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  longint cycle;
  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  longint watchdog_cycles;
  initial watchdog_cycles = 60000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(string text);
    ref_model.fail(text);
  endfunction

  // Tuple drivers
  logic [63:0] key_queue [N][$];
  int valid_percent [N];
  int valid_period [N];
  logic [31:0] valid_mask [N];
  int ready_percent [N];
  longint hold_from [N];
  longint hold_to [N];
  bit monitor_on;
  bit driving;
  bit shared_only;
  int shared_types [2];

  initial begin
    tin_valid = '0;
    tin_key = '0;
    tin_rid = '0;
    tout_ready = '0;
    monitor_on = 0;
    driving = 0;
    shared_only = 0;
    shared_types = '{0, 0};
    for (int j = 0; j < N; j++) begin
      valid_percent[j] = 0;
      valid_period[j] = 0;
      valid_mask[j] = '0;
      ready_percent[j] = 100;
      hold_from[j] = 0;
      hold_to[j] = 0;
    end
  end

  function automatic bit valid_at(int j, longint at);
    if (valid_percent[j] <= 0) return 0;
    if (valid_period[j] > 0) return valid_mask[j][at % valid_period[j]];
    if (valid_percent[j] >= 100) return 1;
    return rng.chance(valid_percent[j]);
  endfunction

  function automatic bit ready_at(int j, longint at);
    if (at >= hold_from[j] && at < hold_to[j]) return 0;
    if (ready_percent[j] >= 100) return 1;
    return rng.chance(ready_percent[j]);
  endfunction

  always @(posedge clk) begin
    for (int j = 0; j < N; j++) begin
      if (!driving) begin
        tin_valid[j] <= 0;
      end else if (!tin_valid[j] || tin_ready[j]) begin
        if (key_queue[j].size() > 0 && valid_at(j, cycle + 1)) begin
          tin_valid[j] <= 1;
          tin_key[64*j +: 64] <= shared_only ? shared_key(shared_types[0], shared_types[1]) : key_queue[j].pop_front();
          tin_rid[64*j +: 64] <= rng.next64();
        end else begin
          tin_valid[j] <= 0;
        end
      end
      tout_ready[j] <= ready_at(j, cycle + 1);
    end
  end

  // Tuple monitors
  tuple_t pending [N][$];
  longint window_from;
  longint window_to;
  longint window_tuples;
  longint window_latency;
  logic [N-1:0] held_valid;
  logic [64*N-1:0] held_key;
  logic [64*N-1:0] held_rid;
  logic [5*N-1:0] held_part;

  initial begin
    window_from = -1;
    window_to = -1;
    window_tuples = 0;
    window_latency = 0;
    held_valid = '0;
  end

  always @(posedge clk) begin
    tuple_t t;
    longint latency;
    if (monitor_on) begin
      for (int j = 0; j < N; j++) begin
        if (tin_valid[j] && tin_ready[j]) begin
          t.in_cycle = cycle;
          t.out_cycle = -1;
          t.key = tin_key[64*j +: 64];
          t.rid = tin_rid[64*j +: 64];
          t.part = 'x;
          pending[j].push_back(t);
        end

        // A tuple on offer must stay until taken
        if (held_valid[j] && rst_n) begin
          if (!tout_valid[j] || tout_key[64*j +: 64] !== held_key[64*j +: 64] ||
              tout_rid[64*j +: 64] !== held_rid[64*j +: 64] || tout_part[5*j +: 5] !== held_part[5*j +: 5]) begin
            fail($sformatf("cycle %0d lane %0d: tout changed while tout_ready was low", cycle, j));
          end
        end
        held_valid[j] <= tout_valid[j] && !tout_ready[j];
        held_key[64*j +: 64] <= tout_key[64*j +: 64];
        held_rid[64*j +: 64] <= tout_rid[64*j +: 64];
        held_part[5*j +: 5] <= tout_part[5*j +: 5];

        if (tout_valid[j] && tout_ready[j]) begin
          if (pending[j].size() == 0) begin
            fail($sformatf("cycle %0d lane %0d: tout handshake with no tuple in flight (key %h)", cycle, j, tout_key[64*j +: 64]));
          end else begin
            t = pending[j].pop_front();
            t.out_cycle = cycle;
            t.part = tout_part[5*j +: 5];
            latency = cycle - t.in_cycle;
            if (tout_key[64*j +: 64] !== t.key || tout_rid[64*j +: 64] !== t.rid) begin
              fail($sformatf("cycle %0d lane %0d: tout key %h rid %h, expected key %h rid %h (tin at %0d)",
                             cycle, j, tout_key[64*j +: 64], tout_rid[64*j +: 64], t.key, t.rid, t.in_cycle));
            end
            if (latency < TUPLE_LATENCY) begin
              fail($sformatf("cycle %0d lane %0d: latency %0d below %0d", cycle, j, latency, TUPLE_LATENCY));
            end
            if (cycle >= window_from && cycle < window_to) begin
              window_tuples++;
              if (latency > window_latency) window_latency = latency;
            end
            ref_model.tuples[j].push_back(t);
          end
        end
      end
    end else begin
      held_valid <= '0;
    end
  end

  // Checks while a reset acts
  bit core_reset_acting;
  bit axi_reset_acting;

  initial begin
    core_reset_acting = 0;
    axi_reset_acting = 0;
  end

  always @(posedge clk) begin
    if (core_reset_acting) begin
      if (tin_ready !== '0) fail($sformatf("cycle %0d: tin_ready %b while rst_n acts", cycle, tin_ready));
      if (tout_valid !== '0) fail($sformatf("cycle %0d: tout_valid %b while rst_n acts", cycle, tout_valid));
    end
  end

  always @(posedge axi_clk) begin
    if (axi_reset_acting) begin
      if (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0 || s_axil_bvalid !== 0 || s_axil_rvalid !== 0) begin
        fail($sformatf("cycle %0d: AXI4-Lite outputs aw %b w %b ar %b b %b r %b while axi_rst_n acts", cycle,
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // AXI4-Lite master
  bit axi_abort;
  longint write_cycle;
  longint bvalid_cycle;
  int axi_timeouts;
  int writes_open;
  int reads_open;

  initial begin
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    axi_abort = 0;
    write_cycle = -1;
    bvalid_cycle = -1;
    axi_timeouts = 0;
    writes_open = 0;
    reads_open = 0;
  end

  // Responses must answer a request
  always @(posedge axi_clk) begin
    if (axi_rst_n && !axi_reset_acting) begin
      if (s_axil_bvalid && writes_open == 0) fail($sformatf("cycle %0d: bvalid with no write open", cycle));
      if (s_axil_rvalid && reads_open == 0) fail($sformatf("cycle %0d: rvalid with no read open", cycle));
    end
  end

  // Requests from the test thread, carried out on axi_clk edges
  typedef enum int {M_IDLE, M_WRITE, M_BRESP, M_READ, M_RRESP} master_state_t;
  master_state_t master_state;
  bit request_start;
  bit request_write;
  bit request_done;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [3:0] request_strb;
  int request_w_delay;
  int request_ready_delay;
  logic [1:0] request_resp;
  logic [31:0] request_rdata;
  int master_step;
  int master_wait;
  bit aw_done;
  bit w_done;

  initial begin
    master_state = M_IDLE;
    request_start = 0;
    request_write = 0;
    request_done = 0;
    request_addr = '0;
    request_data = '0;
    request_strb = '0;
    request_w_delay = 0;
    request_ready_delay = 0;
    request_resp = '0;
    request_rdata = '0;
    master_step = 0;
    master_wait = 0;
    aw_done = 0;
    w_done = 0;
  end

  function automatic void master_timeout(string what);
    fail($sformatf("cycle %0d: %s at %h", cycle, what, request_addr));
    axi_timeouts++;
    request_resp = 2'bxx;
    request_done = 1;
    master_state = M_IDLE;
  endfunction

  always @(posedge axi_clk) begin
    if (axi_abort) begin
      s_axil_awvalid <= 0;
      s_axil_wvalid <= 0;
      s_axil_bready <= 0;
      s_axil_arvalid <= 0;
      s_axil_rready <= 0;
      if (master_state != M_IDLE || request_start) begin
        request_resp = 2'bxx;
        request_done = 1;
      end
      request_start = 0;
      master_state = M_IDLE;
      writes_open = 0;
      reads_open = 0;
    end else begin
      case (master_state)
        M_IDLE: begin
          if (request_start) begin
            request_start = 0;
            master_step = 0;
            master_wait = 0;
            aw_done = 0;
            w_done = 0;
            if (request_write) begin
              bvalid_cycle = -1;
              s_axil_awaddr <= request_addr;
              s_axil_awprot <= 3'b000;
              s_axil_wdata <= request_data;
              s_axil_wstrb <= request_strb;
              s_axil_awvalid <= request_w_delay >= 0;
              s_axil_wvalid <= request_w_delay <= 0;
              writes_open++;
              master_state = M_WRITE;
            end else begin
              s_axil_araddr <= request_addr;
              s_axil_arprot <= 3'b000;
              s_axil_arvalid <= 1;
              reads_open++;
              master_state = M_READ;
            end
          end
        end
        M_WRITE: begin
          master_step++;
          if (s_axil_bvalid) fail($sformatf("cycle %0d: bvalid before the write handshakes", cycle));
          if (s_axil_awvalid && s_axil_awready) begin
            aw_done = 1;
            s_axil_awvalid <= 0;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            w_done = 1;
            s_axil_wvalid <= 0;
          end
          if (aw_done && w_done) begin
            write_cycle = cycle;
            master_state = M_BRESP;
            if (request_ready_delay == 0) s_axil_bready <= 1;
          end else begin
            if (request_w_delay > 0 && master_step == request_w_delay && !w_done) s_axil_wvalid <= 1;
            if (request_w_delay < 0 && master_step == -request_w_delay && !aw_done) s_axil_awvalid <= 1;
            if (master_step > 200) begin
              s_axil_awvalid <= 0;
              s_axil_wvalid <= 0;
              writes_open = 0;
              master_timeout("write not accepted");
            end
          end
        end
        M_BRESP: begin
          master_wait++;
          if (s_axil_bvalid && bvalid_cycle < 0) bvalid_cycle = cycle - 2;
          if (s_axil_bvalid && s_axil_bready) begin
            request_resp = s_axil_bresp;
            s_axil_bready <= 0;
            writes_open--;
            request_done = 1;
            master_state = M_IDLE;
          end else begin
            if (master_wait >= request_ready_delay) s_axil_bready <= 1;
            if (master_wait > 200) begin
              s_axil_bready <= 0;
              writes_open = 0;
              master_timeout("no write response");
            end
          end
        end
        M_READ: begin
          master_step++;
          if (s_axil_rvalid) fail($sformatf("cycle %0d: rvalid before the read address handshake", cycle));
          if (s_axil_arvalid && s_axil_arready) begin
            s_axil_arvalid <= 0;
            master_state = M_RRESP;
            if (request_ready_delay == 0) s_axil_rready <= 1;
          end else if (master_step > 200) begin
            s_axil_arvalid <= 0;
            reads_open = 0;
            master_timeout("read not accepted");
          end
        end
        M_RRESP: begin
          master_wait++;
          if (s_axil_rvalid && s_axil_rready) begin
            request_rdata = s_axil_rdata;
            request_resp = s_axil_rresp;
            s_axil_rready <= 0;
            reads_open--;
            request_done = 1;
            master_state = M_IDLE;
          end else begin
            if (master_wait >= request_ready_delay) s_axil_rready <= 1;
            if (master_wait > 200) begin
              s_axil_rready <= 0;
              reads_open = 0;
              master_timeout("no read data");
            end
          end
        end
        default: master_state = M_IDLE;
      endcase
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF, input int w_delay = 0, input int b_delay = 0);
    @(negedge clk);
    request_write = 1;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_w_delay = w_delay;
    request_ready_delay = b_delay;
    request_done = 0;
    request_start = 1;
    wait (request_done);
    @(negedge clk);
    resp = request_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_delay = 0);
    @(negedge clk);
    request_write = 0;
    request_addr = addr;
    request_ready_delay = r_delay;
    request_done = 0;
    request_start = 1;
    wait (request_done);
    @(negedge clk);
    resp = request_resp;
    data = request_rdata;
  endtask

  // Helper calls. The body of each helper runs once, in a process of its own, and a caller
  // waits for it through a request flag. Verilator copies a task into every caller that runs
  // in a process, and the copies made one test process too large to compile in reasonable time.
  localparam int CALL_WRITE_REG = 0;
  localparam int CALL_READ_REG = 1;
  localparam int CALL_EXPECT_REG = 2;
  localparam int CALL_SYNC_MARKERS = 3;
  localparam int CALL_RESET_ALL = 4;
  localparam int CALL_WAIT_EMPTY = 5;
  localparam int CALL_WAIT_REBALANCER_IDLE = 6;
  localparam int CALL_CHECK_STATS = 7;
  localparam int CALL_CHECKPOINT = 8;
  localparam int CALL_RUN_FOR = 9;
  localparam int CALL_RUN_UNTIL_SENT = 10;
  localparam int CALL_EPOCH_COMMAND = 11;
  localparam int CALL_EPOCH_TIMER = 12;
  localparam int CALL_WAIT_SWAPS = 13;
  localparam int CALL_WAIT_EPOCHS = 14;
  localparam int CALL_WRITE_CTRL = 15;
  localparam int CALL_WAIT_SPLIT_ALLOWED = 16;
  localparam int CALL_SET_KEY_TYPE = 17;
  localparam int CALL_WRITE_SPLITTER = 18;
  localparam int CALL_PROBE_MAP = 19;
  localparam int CALL_EXPECT_RESET_VALUES = 20;
  localparam int CALL_AFTER_CORE_RESET = 21;
  localparam int CALL_EXPECT_AXI_READY_BACK = 22;
  logic [63:0] call_request = '0;
  logic [63:0] call_done = '0;

  logic [11:0] write_reg_addr;
  logic [31:0] write_reg_data;
  logic [1:0] write_reg_expect_resp;
  logic [11:0] read_reg_addr;
  logic [31:0] read_reg_data;
  logic [1:0] read_reg_expect_resp;
  logic [11:0] expect_reg_addr;
  logic [31:0] expect_reg_value;
  string expect_reg_name;
  int reset_all_length;
  int wait_empty_limit;
  int wait_rebalancer_idle_limit;
  string checkpoint_tag;
  bit checkpoint_with_stats;
  longint run_for_cycles;
  int run_until_sent_limit;
  bit epoch_command_deferred;
  int epoch_timer_length;
  int wait_swaps_count;
  int wait_swaps_limit;
  int wait_epochs_count;
  int wait_epochs_limit;
  bit write_ctrl_pause;
  int write_ctrl_key_type;
  logic [1:0] write_ctrl_expect_resp;
  int wait_split_allowed_limit;
  int set_key_type_key_type;
  int write_splitter_index;
  logic [63:0] write_splitter_value;
  bit write_splitter_allowed;
  bit write_splitter_high_only;
  bit expect_reset_values_with_stats;
  string after_core_reset_tag;
  bit after_core_reset_with_stats;

  task automatic call(int id);
    call_done[id] = 0;
    call_request[id] = 1;
    wait (call_done[id] == 1'b1);
  endtask

  // Register access with an expected response
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    write_reg_addr = addr;
    write_reg_data = data;
    write_reg_expect_resp = expect_resp;
    call(CALL_WRITE_REG);
  endtask

  task automatic write_reg_body();
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] expect_resp;
    logic [1:0] resp;
    addr = write_reg_addr;
    data = write_reg_data;
    expect_resp = write_reg_expect_resp;
    axi_write(addr, data, resp);
    if (resp !== expect_resp) fail($sformatf("cycle %0d: write %h to %h answered %b, expected %b", cycle, data, addr, resp, expect_resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    read_reg_addr = addr;
    read_reg_expect_resp = expect_resp;
    call(CALL_READ_REG);
    data = read_reg_data;
  endtask

  task automatic read_reg_body();
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] expect_resp;
    logic [1:0] resp;
    addr = read_reg_addr;
    expect_resp = read_reg_expect_resp;
    axi_read(addr, data, resp);
    if (resp !== expect_resp) fail($sformatf("cycle %0d: read of %h answered %b, expected %b", cycle, addr, resp, expect_resp));
    read_reg_data = data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    expect_reg_addr = addr;
    expect_reg_value = value;
    expect_reg_name = name;
    call(CALL_EXPECT_REG);
  endtask

  task automatic expect_reg_body();
    logic [11:0] addr;
    logic [31:0] value;
    string name;
    logic [31:0] data;
    addr = expect_reg_addr;
    value = expect_reg_value;
    name = expect_reg_name;
    read_reg(addr, data);
    if (data !== value) fail($sformatf("cycle %0d: %s reads %h, expected %h", cycle, name, data, value));
  endtask

  // Markers as the registers show them
  int epochs_seen;
  int swaps_seen;
  longint last_sync_cycle;
  int source_queue [$];
  longint source_edge [$];
  longint timer_gap;
  bit steady_markers;
  longint rebalance_cycles_max;
  longint rebalance_cycles_offset;
  bit split_by_edge;

  initial begin
    epochs_seen = 0;
    swaps_seen = 0;
    last_sync_cycle = 0;
    timer_gap = 0;
    steady_markers = 0;
    rebalance_cycles_max = 0;
    rebalance_cycles_offset = 0;
    split_by_edge = 0;
  end

  task automatic sync_markers();
    call(CALL_SYNC_MARKERS);
  endtask

  task automatic sync_markers_body();
    logic [31:0] epoch_count;
    logic [31:0] swap_count;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rebal;
    longint started;
    epoch_t e;
    int index;
    started = cycle;
    read_reg(REG_EPOCH_COUNT, epoch_count);
    read_reg(REG_SWAP_COUNT, swap_count);
    while (epochs_seen < int'(epoch_count)) begin
      e.source = FROM_UNKNOWN;
      e.reference_edge = -1;
      e.gap = timer_gap;
      if (source_queue.size() > 0) begin
        e.source = source_queue.pop_front();
        e.reference_edge = source_edge.pop_front();
      end else if (timer_gap > 0) begin
        e.source = FROM_NEXT_TIMER;
      end
      e.low = (e.reference_edge >= 0 && e.source == FROM_COMMAND) ? e.reference_edge - 4 : last_sync_cycle - 64;
      e.high = cycle + 16;
      e.total = -1;
      e.rebalance = -1;
      e.steady = steady_markers;
      e.by_stats = 0;
      for (int j = 0; j < N; j++) e.lane_parts[j] = '0;
      for (int p = 0; p < PARTITIONS; p++) e.stat_last[p] = -1;
      ref_model.epoch_queue.push_back(e);
      epochs_seen++;
    end
    if (swaps_seen < int'(swap_count)) begin
      read_reg(REG_LAST_TOTAL_LO, low);
      read_reg(REG_LAST_TOTAL_HI, high);
      read_reg(REG_REBAL_CYCLES, rebal);
      index = int'(swap_count) - 1 - ref_model.epochs;
      if (int'(swap_count) == swaps_seen + 1 && index >= 0 && index < ref_model.epoch_queue.size()) begin
        ref_model.epoch_queue[index].total = split_by_edge ? -1 : longint'({high[11:0], low});
        ref_model.epoch_queue[index].rebalance = longint'(rebal) - rebalance_cycles_offset;
      end else begin
        $display("NOTE %s: swap count went from %0d to %0d between reads", test_name, swaps_seen, swap_count);
      end
      if (high[31:12] !== '0) fail($sformatf("LAST_TOTAL_HI %h has bits above 43", high));
      if (longint'(rebal) - rebalance_cycles_offset > rebalance_cycles_max) rebalance_cycles_max = longint'(rebal) - rebalance_cycles_offset;
      if (longint'(rebal) - rebalance_cycles_offset > REBAL_CYCLES_MAX) fail($sformatf("REBAL_CYCLES %0d above %0d", rebal, REBAL_CYCLES_MAX));
      swaps_seen = int'(swap_count);
    end
    last_sync_cycle = started;
  endtask

  // Reset
  task automatic bench_reset_state();
    ref_model.reset();
    for (int j = 0; j < N; j++) pending[j].delete();
    epochs_seen = 0;
    swaps_seen = 0;
    source_queue.delete();
    source_edge.delete();
    timer_gap = 0;
    last_sync_cycle = cycle;
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  // Poll STATUS until it answers OKAY; returns the clk cycles taken
  task automatic wait_init(output longint took);
    logic [31:0] status;
    logic [1:0] resp;
    longint start;
    start = cycle;
    forever begin
      axi_read(REG_STATUS, status, resp);
      if (resp === RESP_OKAY) begin
        if (status[STATUS_INIT_DONE] !== 1'b1) fail($sformatf("STATUS %h answers OKAY without init_done", status));
        break;
      end
      if (resp !== RESP_SLVERR || status !== '0) fail($sformatf("cycle %0d: STATUS during initialization answered %b data %h", cycle, resp, status));
      if (cycle - start > 2000) begin
        fail("initialization did not finish");
        break;
      end
    end
    took = cycle - start;
  endtask

  // rst_n: tuples may still move for R_ASSERT edges, then the ports must be quiet
  // Asserts rst_n and returns R_ASSERT cycles later
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    wait_clk(R_ASSERT);
    monitor_on = 0;
    core_reset_acting = 1;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    core_reset_acting = 0;
    bench_reset_state();
    rst_n = 1;
    monitor_on = 1;
  endtask

  task automatic axi_reset_assert();
    @(negedge clk);
    axi_rst_n = 0;
    axi_abort = 1;
    wait_clk(2 * A_ASSERT);
    axi_reset_acting = 1;
  endtask

  task automatic axi_reset_release();
    @(negedge clk);
    axi_reset_acting = 0;
    axi_abort = 0;
    writes_open = 0;
    reads_open = 0;
    axi_rst_n = 1;
  endtask

  task automatic reset_all(int length = 40);
    reset_all_length = length;
    call(CALL_RESET_ALL);
  endtask

  task automatic reset_all_body();
    int length;
    longint took;
    length = reset_all_length;
    @(negedge clk);
    rst_n = 0;
    axi_rst_n = 0;
    axi_abort = 1;
    monitor_on = 0;
    driving = 0;
    wait_clk(2 * A_ASSERT);
    core_reset_acting = 1;
    axi_reset_acting = 1;
    wait_clk(length);
    core_reset_release();
    axi_reset_release();
    wait_clk(4);
    wait_init(took);
  endtask

  // Traffic control
  task automatic stop_traffic();
    @(negedge clk);
    driving = 0;
    for (int j = 0; j < N; j++) begin
      key_queue[j].delete();
      valid_percent[j] = 0;
      valid_period[j] = 0;
    end
  endtask

  task automatic start_traffic(int percent = 100);
    @(negedge clk);
    for (int j = 0; j < N; j++) valid_percent[j] = percent;
    driving = 1;
  endtask

  task automatic wait_empty(int limit = 20000);
    wait_empty_limit = limit;
    call(CALL_WAIT_EMPTY);
  endtask

  task automatic wait_empty_body();
    int limit;
    longint start;
    int open;
    limit = wait_empty_limit;
    start = cycle;
    forever begin
      open = 0;
      for (int j = 0; j < N; j++) open += pending[j].size() + key_queue[j].size();
      if (open == 0 && tin_valid === '0) break;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d tuples still queued or in flight", cycle, open));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_rebalancer_idle(int limit = 8000);
    wait_rebalancer_idle_limit = limit;
    call(CALL_WAIT_REBALANCER_IDLE);
  endtask

  task automatic wait_rebalancer_idle_body();
    int limit;
    logic [31:0] status;
    longint start;
    limit = wait_rebalancer_idle_limit;
    start = cycle;
    forever begin
      read_reg(REG_STATUS, status);
      if (!status[STATUS_BUSY] && !status[STATUS_EPOCH_PENDING]) break;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: rebalancer still busy", cycle));
        break;
      end
    end
  endtask

  task automatic check_stats();
    call(CALL_CHECK_STATS);
  endtask

  task automatic check_stats_body();
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned expected;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(REG_STAT_CUR + 12'(8 * p), low);
      read_reg(REG_STAT_CUR + 12'(8 * p + 4), high);
      expected = ref_model.stat_current(p);
      if ({high[15:0], low} !== expected[47:0] || high[31:16] !== '0) begin
        fail($sformatf("STAT_CUR[%0d] %0d, expected %0d", p, {high, low}, expected));
      end
      read_reg(REG_STAT_LAST + 12'(8 * p), low);
      read_reg(REG_STAT_LAST + 12'(8 * p + 4), high);
      expected = ref_model.stat_last(p);
      if ({high[15:0], low} !== expected[47:0] || high[31:16] !== '0) begin
        fail($sformatf("STAT_LAST[%0d] %0d, expected %0d", p, {high, low}, expected));
      end
    end
  endtask

  // Quiet point: every tuple out, rebalancer idle, reference caught up, registers compared
  task automatic checkpoint(string tag, bit with_stats = 0);
    checkpoint_tag = tag;
    checkpoint_with_stats = with_stats;
    call(CALL_CHECKPOINT);
  endtask

  task automatic checkpoint_body();
    string tag;
    bit with_stats;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] high;
    tag = checkpoint_tag;
    with_stats = checkpoint_with_stats;
    wait_empty();
    wait_rebalancer_idle();
    wait_clk(40);
    sync_markers();
    ref_model.context_name = {test_name, " ", tag};
    ref_model.catch_up(epochs_seen, swaps_seen);
    read_reg(REG_STATUS, status);
    if (status[STATUS_COUNT_SEL] !== ref_model.count_sel || status[STATUS_TABLE_SEL] !== ref_model.table_sel) begin
      fail($sformatf("STATUS %h: count_sel %b table_sel %b, expected %b %b", status, status[STATUS_COUNT_SEL],
                     status[STATUS_TABLE_SEL], ref_model.count_sel, ref_model.table_sel));
    end
    expect_reg(REG_EPOCH_COUNT, ref_model.epochs, "EPOCH_COUNT");
    expect_reg(REG_SWAP_COUNT, ref_model.swaps, "SWAP_COUNT");
    read_reg(REG_LAST_TOTAL_LO, data);
    read_reg(REG_LAST_TOTAL_HI, high);
    if ({high, data} !== {20'b0, ref_model.last_total[43:0]}) begin
      fail($sformatf("LAST_TOTAL %0d, expected %0d", {high, data}, ref_model.last_total));
    end
    if (with_stats) check_stats();
    ref_model.context_name = test_name;
  endtask

  // Run while following the markers
  task automatic run_for(longint cycles);
    run_for_cycles = cycles;
    call(CALL_RUN_FOR);
  endtask

  task automatic run_for_body();
    longint cycles;
    longint stop;
    cycles = run_for_cycles;
    stop = cycle + cycles;
    while (cycle < stop) sync_markers();
  endtask

  task automatic run_until_sent(int limit = 40000);
    run_until_sent_limit = limit;
    call(CALL_RUN_UNTIL_SENT);
  endtask

  task automatic run_until_sent_body();
    int limit;
    longint start;
    int open;
    limit = run_until_sent_limit;
    start = cycle;
    forever begin
      open = 0;
      for (int j = 0; j < N; j++) open += key_queue[j].size();
      if (open == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d tuples not taken", cycle, open));
        break;
      end
      sync_markers();
    end
  endtask

  task automatic epoch_command(bit deferred = 0);
    epoch_command_deferred = deferred;
    call(CALL_EPOCH_COMMAND);
  endtask

  task automatic epoch_command_body();
    bit deferred;
    logic [31:0] status;
    deferred = epoch_command_deferred;
    write_reg(REG_EPOCH_CMD, 32'h1);
    if (!deferred) begin
      source_queue.push_back(FROM_COMMAND);
      source_edge.push_back(bvalid_cycle);
    end
  endtask

  task automatic epoch_timer(int length);
    epoch_timer_length = length;
    call(CALL_EPOCH_TIMER);
  endtask

  task automatic epoch_timer_body();
    int length;
    longint effective;
    length = epoch_timer_length;
    effective = (length < EPOCH_LEN_FLOOR) ? EPOCH_LEN_FLOOR : length;
    write_reg(REG_EPOCH_LEN, 32'(length));
    if (length == 0) begin
      timer_gap = 0;
    end else begin
      timer_gap = effective;
      source_queue.push_back(FROM_FIRST_TIMER);
      source_edge.push_back(bvalid_cycle);
    end
  endtask

  task automatic wait_swaps(int count, int limit = 4000);
    wait_swaps_count = count;
    wait_swaps_limit = limit;
    call(CALL_WAIT_SWAPS);
  endtask

  task automatic wait_swaps_body();
    int count;
    int limit;
    longint start;
    count = wait_swaps_count;
    limit = wait_swaps_limit;
    start = cycle;
    while (swaps_seen < count) begin
      sync_markers();
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: swap %0d not seen", cycle, count));
        break;
      end
    end
  endtask

  task automatic wait_epochs(int count, int limit = 4000);
    wait_epochs_count = count;
    wait_epochs_limit = limit;
    call(CALL_WAIT_EPOCHS);
  endtask

  task automatic wait_epochs_body();
    int count;
    int limit;
    longint start;
    count = wait_epochs_count;
    limit = wait_epochs_limit;
    start = cycle;
    while (epochs_seen < count) begin
      sync_markers();
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: epoch %0d not seen", cycle, count));
        break;
      end
    end
  endtask

  // Configuration
  logic [31:0] ctrl_value;
  initial ctrl_value = 0;

  task automatic write_ctrl(bit pause, int key_type, logic [1:0] expect_resp = RESP_OKAY);
    write_ctrl_pause = pause;
    write_ctrl_key_type = key_type;
    write_ctrl_expect_resp = expect_resp;
    call(CALL_WRITE_CTRL);
  endtask

  task automatic write_ctrl_body();
    bit pause;
    int key_type;
    logic [1:0] expect_resp;
    pause = write_ctrl_pause;
    key_type = write_ctrl_key_type;
    expect_resp = write_ctrl_expect_resp;
    ctrl_value = {29'b0, 2'(key_type), pause};
    write_reg(REG_CTRL, ctrl_value, expect_resp);
  endtask

  task automatic wait_split_allowed(int limit = 2000);
    wait_split_allowed_limit = limit;
    call(CALL_WAIT_SPLIT_ALLOWED);
  endtask

  task automatic wait_split_allowed_body();
    int limit;
    logic [31:0] status;
    longint start;
    limit = wait_split_allowed_limit;
    start = cycle;
    forever begin
      read_reg(REG_STATUS, status);
      if (status[STATUS_SPLIT_ALLOWED] && status[STATUS_PAUSED_EMPTY]) break;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: splitter writes not allowed while paused (STATUS %h)", cycle, status));
        break;
      end
    end
  endtask

  // Key type change at a quiet point, paused and empty
  task automatic set_key_type(int key_type);
    set_key_type_key_type = key_type;
    call(CALL_SET_KEY_TYPE);
  endtask

  task automatic set_key_type_body();
    int key_type;
    key_type = set_key_type_key_type;
    checkpoint($sformatf("before key type %0d", key_type));
    write_ctrl(1, ref_model.key_type);
    wait_split_allowed();
    write_ctrl(1, key_type);
    wait_clk(20);
    write_ctrl(0, key_type);
    ref_model.change_type(key_type, cycle, cycle);
  endtask

  int split_refused;
  initial split_refused = 0;

  task automatic write_splitter(int index, logic [63:0] value, bit allowed, bit high_only = 0);
    write_splitter_index = index;
    write_splitter_value = value;
    write_splitter_allowed = allowed;
    write_splitter_high_only = high_only;
    call(CALL_WRITE_SPLITTER);
  endtask

  task automatic write_splitter_body();
    int index;
    logic [63:0] value;
    bit allowed;
    bit high_only;
    index = write_splitter_index;
    value = write_splitter_value;
    allowed = write_splitter_allowed;
    high_only = write_splitter_high_only;
    if (!high_only) begin
      write_reg(REG_SPLIT_INDEX, 32'(index));
      write_reg(REG_SPLIT_DATA_LO, value[31:0]);
    end
    write_reg(REG_SPLIT_DATA_HI, value[63:32], allowed ? RESP_OKAY : RESP_SLVERR);
    if (allowed && index < SPLITTERS) ref_model.splitters[index] = value;
    if (!allowed) split_refused++;
  endtask

  // Key makers
  function automatic logic [63:0] key_for_leaf(int leaf);
    logic [63:0] key;
    if (!ref_model.key_in_leaf(leaf, rng.next64(), key)) fail($sformatf("leaf %0d is empty under the splitters", leaf));
    return key;
  endfunction

  // Binary64 keys, weighted to the classes that share an image and to their neighbours
  function automatic logic [63:0] float_key();
    logic sign;
    logic [10:0] exponent;
    logic [51:0] fraction;
    int pick;
    sign = rng.chance(50);
    fraction = 52'(rng.next64());
    pick = rng.below(100);

    // Zeros and infinities
    if (pick < 8) return {sign, 63'b0};
    if (pick < 12) return {sign, 11'h7FF, 52'b0};

    // NaNs, quiet and signalling
    if (pick < 32) begin
      case (rng.below(6))
        0: fraction = 52'd1 << rng.below(8);
        1: fraction = 52'd1 << (44 + rng.below(8));
        2: fraction = 52'd1 << rng.below(52);
        3: fraction = {1'b0, fraction[50:0]};
        4: fraction = {1'b1, fraction[50:0]};
        default: fraction = rng.chance(50) ? {52{1'b1}} : {1'b1, 51'b0};
      endcase
      if (fraction == '0) fraction = 52'd1;
      return {sign, 11'h7FF, fraction};
    end

    // Denormals, largest finite values, one bit set, exponent one below all ones
    if (pick < 42) return {sign, 11'h000, (fraction == '0 || rng.chance(20)) ? (rng.chance(50) ? 52'd1 : {52{1'b1}}) : fraction};
    if (pick < 48) return {sign, 11'h7FE, rng.chance(50) ? {52{1'b1}} : fraction};
    if (pick < 54) return {sign, 63'd1 << rng.below(63)};
    if (pick < 58) return {sign, 11'h7FF & ~(11'd1 << rng.below(11)), fraction};

    // Ordinary values
    exponent = 11'(1 + rng.below(2046));
    return {sign, exponent, fraction};
  endfunction

  // A key that takes one leaf under both key types, for tuples around a key type change in
  // traffic, since the type that they take is free
  function automatic logic [63:0] shared_key(int type_a, int type_b);
    logic [63:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = rng.chance(50) ? float_key() : rng.next64();
      if (ref_model.leaf_of_type(key, type_a) == ref_model.leaf_of_type(key, type_b)) return key;
    end
    fail($sformatf("no key takes one leaf under key types %0d and %0d", type_a, type_b));
    return key;
  endfunction

  function automatic logic [63:0] skewed_key();
    int pick;
    pick = rng.below(100);
    if (pick < 25) return key_for_leaf(137);
    if (pick < 40) return key_for_leaf(300 + rng.below(4));
    return rng.next64();
  endfunction

  // Keys whose leaves differ at every level from the key before
  int last_leaf [N];
  initial for (int j = 0; j < N; j++) last_leaf[j] = 0;

  function automatic logic [63:0] neighbour_key(int j);
    int leaf;
    leaf = (rng.below(3) == 0) ? rng.below(LEAVES) : ((last_leaf[j] ^ 9'h1FF) & 9'h1FF);
    last_leaf[j] = leaf;
    return key_for_leaf(leaf);
  endfunction

  // One tuple of every leaf on every lane, so that the active map shows in the outputs
  task automatic probe_map();
    call(CALL_PROBE_MAP);
  endtask

  // A binary64 leaf that holds only images that no key has gets no tuple
  task automatic probe_map_body();
    logic [63:0] key;
    int empty;
    empty = 0;
    for (int j = 0; j < N; j++) begin
      for (int i = 0; i < LEAVES; i++) begin
        if (ref_model.key_type != 2) begin
          key_queue[j].push_back(key_for_leaf((i + 64 * j) % LEAVES));
        end else if (ref_model.key_in_leaf((i + 64 * j) % LEAVES, rng.next64(), key)) begin
          key_queue[j].push_back(key);
        end else begin
          empty++;
        end
      end
    end
    if (empty > 0) $display("NOTE %s: %0d leaves hold no binary64 key", test_name, empty / N);
    start_traffic(100);
    run_until_sent();
  endtask

  // Statistics of the last closed epoch into the record of its marker
  task automatic stats_into_epoch(int k, bit [31:0] lane_parts [N]);
    logic [31:0] low;
    logic [31:0] high;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(REG_STAT_LAST + 12'(8 * p), low);
      read_reg(REG_STAT_LAST + 12'(8 * p + 4), high);
      ref_model.epoch_queue[k].stat_last[p] = longint'({high[15:0], low});
    end
    ref_model.epoch_queue[k].by_stats = 1;
    ref_model.epoch_queue[k].lane_parts = lane_parts;
  endtask

  task automatic load_cases(string name, int lines, ref logic [63:0] memory [$]);
    logic [63:0] words [0:4095];
    for (int i = 0; i < lines; i++) words[i] = 'x;
    $readmemh({`CASE_DIR, name}, words, 0, lines - 1);
    memory.delete();
    for (int i = 0; i < lines; i++) begin
      if ($isunknown(words[i])) begin
        fail($sformatf("%s: line %0d missing", name, i));
        break;
      end
      memory.push_back(words[i]);
    end
  endtask

  `include "tb/subiaco_rp_tb_tests.svh"
  `include "tb/subiaco_rp_tb_cover.svh"
  `include "tb/subiaco_rp_tb_axi.svh"
  `include "tb/subiaco_rp_tb_preload.svh"

  // Helper processes
  initial forever begin
    wait (call_request[CALL_WRITE_REG]);
    call_request[CALL_WRITE_REG] = 0;
    write_reg_body();
    call_done[CALL_WRITE_REG] = 1;
  end

  initial forever begin
    wait (call_request[CALL_READ_REG]);
    call_request[CALL_READ_REG] = 0;
    read_reg_body();
    call_done[CALL_READ_REG] = 1;
  end

  initial forever begin
    wait (call_request[CALL_EXPECT_REG]);
    call_request[CALL_EXPECT_REG] = 0;
    expect_reg_body();
    call_done[CALL_EXPECT_REG] = 1;
  end

  initial forever begin
    wait (call_request[CALL_SYNC_MARKERS]);
    call_request[CALL_SYNC_MARKERS] = 0;
    sync_markers_body();
    call_done[CALL_SYNC_MARKERS] = 1;
  end

  initial forever begin
    wait (call_request[CALL_RESET_ALL]);
    call_request[CALL_RESET_ALL] = 0;
    reset_all_body();
    call_done[CALL_RESET_ALL] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WAIT_EMPTY]);
    call_request[CALL_WAIT_EMPTY] = 0;
    wait_empty_body();
    call_done[CALL_WAIT_EMPTY] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WAIT_REBALANCER_IDLE]);
    call_request[CALL_WAIT_REBALANCER_IDLE] = 0;
    wait_rebalancer_idle_body();
    call_done[CALL_WAIT_REBALANCER_IDLE] = 1;
  end

  initial forever begin
    wait (call_request[CALL_CHECK_STATS]);
    call_request[CALL_CHECK_STATS] = 0;
    check_stats_body();
    call_done[CALL_CHECK_STATS] = 1;
  end

  initial forever begin
    wait (call_request[CALL_CHECKPOINT]);
    call_request[CALL_CHECKPOINT] = 0;
    checkpoint_body();
    call_done[CALL_CHECKPOINT] = 1;
  end

  initial forever begin
    wait (call_request[CALL_RUN_FOR]);
    call_request[CALL_RUN_FOR] = 0;
    run_for_body();
    call_done[CALL_RUN_FOR] = 1;
  end

  initial forever begin
    wait (call_request[CALL_RUN_UNTIL_SENT]);
    call_request[CALL_RUN_UNTIL_SENT] = 0;
    run_until_sent_body();
    call_done[CALL_RUN_UNTIL_SENT] = 1;
  end

  initial forever begin
    wait (call_request[CALL_EPOCH_COMMAND]);
    call_request[CALL_EPOCH_COMMAND] = 0;
    epoch_command_body();
    call_done[CALL_EPOCH_COMMAND] = 1;
  end

  initial forever begin
    wait (call_request[CALL_EPOCH_TIMER]);
    call_request[CALL_EPOCH_TIMER] = 0;
    epoch_timer_body();
    call_done[CALL_EPOCH_TIMER] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WAIT_SWAPS]);
    call_request[CALL_WAIT_SWAPS] = 0;
    wait_swaps_body();
    call_done[CALL_WAIT_SWAPS] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WAIT_EPOCHS]);
    call_request[CALL_WAIT_EPOCHS] = 0;
    wait_epochs_body();
    call_done[CALL_WAIT_EPOCHS] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WRITE_CTRL]);
    call_request[CALL_WRITE_CTRL] = 0;
    write_ctrl_body();
    call_done[CALL_WRITE_CTRL] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WAIT_SPLIT_ALLOWED]);
    call_request[CALL_WAIT_SPLIT_ALLOWED] = 0;
    wait_split_allowed_body();
    call_done[CALL_WAIT_SPLIT_ALLOWED] = 1;
  end

  initial forever begin
    wait (call_request[CALL_SET_KEY_TYPE]);
    call_request[CALL_SET_KEY_TYPE] = 0;
    set_key_type_body();
    call_done[CALL_SET_KEY_TYPE] = 1;
  end

  initial forever begin
    wait (call_request[CALL_WRITE_SPLITTER]);
    call_request[CALL_WRITE_SPLITTER] = 0;
    write_splitter_body();
    call_done[CALL_WRITE_SPLITTER] = 1;
  end

  initial forever begin
    wait (call_request[CALL_PROBE_MAP]);
    call_request[CALL_PROBE_MAP] = 0;
    probe_map_body();
    call_done[CALL_PROBE_MAP] = 1;
  end

  initial forever begin
    wait (call_request[CALL_EXPECT_RESET_VALUES]);
    call_request[CALL_EXPECT_RESET_VALUES] = 0;
    expect_reset_values_body();
    call_done[CALL_EXPECT_RESET_VALUES] = 1;
  end

  initial forever begin
    wait (call_request[CALL_AFTER_CORE_RESET]);
    call_request[CALL_AFTER_CORE_RESET] = 0;
    after_core_reset_body();
    call_done[CALL_AFTER_CORE_RESET] = 1;
  end

  initial forever begin
    wait (call_request[CALL_EXPECT_AXI_READY_BACK]);
    call_request[CALL_EXPECT_AXI_READY_BACK] = 0;
    expect_axi_ready_back_body();
    call_done[CALL_EXPECT_AXI_READY_BACK] = 1;
  end

  // Test selection
  initial begin
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    #2;
    case (test_name)
      "workload": test_workload();
      "keys": test_keys();
      "stalls": test_stalls();
      "counters": test_counters();
      "markers": begin
        test_markers();
        test_deferred_timer();
        test_empty_epoch();
      end
      "held_lane": test_held_lane();
      "idle_lane": test_idle_lane();
      "heavy": test_heavy();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "axi": test_axi();
      "mixed": test_mixed();
      "deferred_timer": test_deferred_timer();
      "empty_epoch": test_empty_epoch();
      // Only under the RTL preload top, never in the sign-off list
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(10);
    $display("FIGURE cycles %0d", cycle);
    if (ref_model.errors == 0 && axi_timeouts == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, ref_model.errors);
    end
    $finish;
  end

endmodule
