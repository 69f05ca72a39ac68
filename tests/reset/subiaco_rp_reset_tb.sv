// Four-state reset check of subiaco_rp: no control output is unknown after reset
module subiaco_rp_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  import rp_pkg::*;

  localparam int N = N_LANES;
  localparam realtime CLK_HALF = 450.45ps;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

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

  // Idle inputs
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    tin_valid = '0;
    tin_key = '0;
    tin_rid = '0;
    tout_ready = '1;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
  end

  // Clocks from one generator, axi_clk rising with every other clk rising edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axi_clk = ~axi_clk;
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
      $display("X-CHECK subiaco_rp cycle %0d: %s is unknown (%s)", cycle, name, value);
    end
  endfunction

  `define CONTROL(signal) \
    if ($isunknown(signal)) unknown(`"signal`", cycle, $sformatf("%b", signal));

  `define DATA(signal, qualifier) \
    if (qualifier === 1'b1 && $isunknown(signal)) unknown(`"signal`", cycle, $sformatf("%b", signal));

  task automatic check_cycle(int cycle);
    `CONTROL(tin_ready)
    `CONTROL(tout_valid)
    `CONTROL(scan_out)
    `CONTROL(s_axil_awready)
    `CONTROL(s_axil_wready)
    `CONTROL(s_axil_bvalid)
    `CONTROL(s_axil_arready)
    `CONTROL(s_axil_rvalid)
    `DATA(s_axil_bresp, s_axil_bvalid)
    `DATA(s_axil_rresp, s_axil_rvalid)
    `DATA(s_axil_rdata, s_axil_rvalid)
    for (int j = 0; j < N; j++) begin
      if (tout_valid[j] === 1'b1 && $isunknown({tout_part[5*j +: 5], tout_key[64*j +: 64], tout_rid[64*j +: 64]})) begin
        unknown($sformatf("tout_part/key/rid of lane %0d", j), cycle,
                $sformatf("%b %h %h", tout_part[5*j +: 5], tout_key[64*j +: 64], tout_rid[64*j +: 64]));
      end
    end

    // No tuple is taken before every lane has finished initialization
    if ((|tin_ready) === 1'b1 && (&dut.sts_init_done) !== 1'b1) begin
      failures++;
      $display("X-CHECK subiaco_rp cycle %0d: tin_ready %b before every lane's init done (%b)",
               cycle, tin_ready, dut.sts_init_done);
    end
    if (&dut.sts_init_done === 1'b1 && first_init_done < 0) begin
      first_init_done = cycle;
    end
    if (tin_ready === '1 && first_ready < 0) begin
      first_ready = cycle;
    end
  endtask

  // Both resets at their minimum length from time zero (16 clk cycles are 8 axi_clk cycles), released
  // together, then one check per clk cycle, half a cycle after each rising edge
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // A flop that is still unknown before the first edge shows that the run is four-state
    #1ps;
    if (!$isunknown(dut.u_reset.core_sync_n)) begin
      failures++;
      $display("X-CHECK subiaco_rp: dut.u_reset.core_sync_n is known before the first clock edge (not a four-state run)");
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
    end

    if (first_ready < 0) begin
      failures++;
      $display("X-CHECK subiaco_rp: tin_ready not high on every lane within %0d cycles", CHECK_CYCLES);
    end
    $display("X-CHECK subiaco_rp: every lane's init done at cycle %0d, tin_ready at cycle %0d, %0d unknown values in %0d cycles",
             first_init_done, first_ready, unknown_cycles, CHECK_CYCLES);
    if (failures == 0) begin
      $display("X-CHECK subiaco_rp PASS");
    end else begin
      $display("X-CHECK subiaco_rp FAIL (%0d findings)", failures);
      $error("subiaco_rp reset check failed");
    end
    $finish;
  end

endmodule
