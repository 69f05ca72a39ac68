// Lane cycle 16: remap entry to partition, round robin over the span of a heavy leaf.
// A light leaf (span 1) goes to its base. For each base we keep the partition that the next tuple of a
// heavy leaf takes (base + round-robin offset), which steps from base to base + span - 1 and back, so no
// adder sits between the table read and the output register. A tuple with the clear bit resets every
// base to its first partition before it takes one.

module rp_spray
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic valid,
  input  logic clear,
  input  logic [9:0] entry,
  output logic [4:0] partition
);

  logic [4:0] base;
  logic [4:0] last;
  logic heavy;

  assign base = entry[ENTRY_BASE_LSB +: 5];
  assign last = base + entry[ENTRY_SPAN_LSB +: 5];
  assign heavy = |entry[ENTRY_SPAN_LSB +: 5];

  // Next partition of this base
  logic [4:0] next_part [PARTITIONS];
  logic [4:0] current;
  logic [4:0] step;

  assign current = clear ? base : next_part[base];
  assign step = (current == last) ? base : current + 5'd1;
  assign partition = heavy ? current : base;

  // Update, never while held
  logic step_clk;

  rp_icg step_gate (
    .clk(clk),
    .enable(reset | (advance & valid & (heavy | clear))),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int e = 0; e < PARTITIONS; e++) begin
      if (reset) begin
        next_part[e] <= 5'(e);
      end else if (heavy & (base == 5'(e))) begin
        next_part[e] <= step;
      end else if (clear) begin
        next_part[e] <= 5'(e);
      end
    end
  end

endmodule
