// Scan shift through every chain of a gate-level netlist

`timescale 1ns / 10ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam realtime HALF_PERIOD = 2.5ns;
  localparam int FLUSH = 8;
  localparam int GAP = 8;
  localparam int WINDOW = 256;

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = LENGTH[c] > length ? LENGTH[c] : length;
    end
    return length;
  endfunction

  // The marker is a single one after FLUSH zeros, so it arrives exactly LENGTH cycles after it enters
  localparam int MARKER = FLUSH;
  localparam int CYCLES = longest() + FLUSH + 1 + GAP + WINDOW;

  logic clk;
  logic axi_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  bit stream [CHAINS][CYCLES];
  int arrival [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_miss [CHAINS];
  logic previous [CHAINS];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Patterns
  task automatic make_streams(int seed);
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'd7919) ^ (c * 32'd104729);
      state = state == 0 ? 32'd1 : state;
      for (int t = 0; t < CYCLES; t++) begin
        state = xorshift(state);
        if (t < MARKER + 1 + GAP) begin
          stream[c][t] = t == MARKER;
        end else begin
          stream[c][t] = state[16];
        end
      end
    end
  endtask

  // State after the previous rising edge: scan_out holds the bit that entered LENGTH cycles ago.
  // The marker is the first change of a known scan_out, so it is found whatever the polarity.
  task automatic observe(int t);
    logic value;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      value = scan_out[c];
      if (arrival[c] < 0 && !$isunknown(value) && !$isunknown(previous[c]) && value !== previous[c]) begin
        arrival[c] = t;
      end
      previous[c] = value;
      if (t < LENGTH[c]) begin
        continue;
      end
      expected = stream[c][t - LENGTH[c]] ^ INVERTED[c];
      if ($isunknown(value)) begin
        unknowns[c]++;
      end else if (value !== expected) begin
        mismatches[c]++;
      end else begin
        continue;
      end
      if (first_miss[c] < 0) begin
        first_miss[c] = t;
      end
    end
  endtask

  initial begin
    int seed;
    int failed;
    int measured;
    string verdict;

    if (!$value$plusargs("scan_seed=%d", seed)) begin
      seed = 1;
    end
    make_streams(seed);
    for (int c = 0; c < CHAINS; c++) begin
      arrival[c] = -1;
      first_miss[c] = -1;
      previous[c] = 1'bx;
    end
    if ($bits(scan_out) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
      $error("SCAN-SHIFT %s FAIL: %0d chains traced for %0d scan outputs", LEVEL, CHAINS, $bits(dut.scan_out));
      $finish;
    end

    // Shift mode from the start, both clocks in phase
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      observe(t);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    // Results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured = arrival[c] < 0 ? -1 : arrival[c] - MARKER;
      verdict = "";
      if (measured != LENGTH[c]) begin
        verdict = {verdict, " length"};
      end
      if (mismatches[c] != 0) begin
        verdict = {verdict, " pattern"};
      end
      if (unknowns[c] != 0) begin
        verdict = {verdict, " unknown"};
      end
      $display("SCAN-SHIFT %s chain %0d: length %0d, %s, %s, %0d compared, %0d wrong, %0d unknown%s: %s",
               LEVEL, c, LENGTH[c], measured < 0 ? "no marker" : $sformatf("marker after %0d", measured),
               INVERTED[c] ? "inverted" : "direct", CYCLES - LENGTH[c], mismatches[c], unknowns[c],
               first_miss[c] < 0 ? "" : $sformatf(", first miss in cycle %0d", first_miss[c]),
               verdict == "" ? "ok" : {"FAIL", verdict});
      if (verdict != "") begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT %s PASS: %0d chains, %0d cycles", LEVEL, CHAINS, CYCLES);
    end else begin
      $error("SCAN-SHIFT %s FAIL: %0d of %0d chains", LEVEL, failed, CHAINS);
    end
    $finish;
  end

endmodule
