// Lane cycle 0: input register, one skid entry and the select tags.
// Every accepted tuple is captured in the input register and leaves it at the next edge, into the
// cycle 1 register when the pipeline advances or into the skid entry when it is held. in_ready is
// registered and only promises room for one tuple, so one skid entry is enough. A tuple takes the
// count and table selects when it enters cycle 1.

module rp_lane_in
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic advance_next,
  input  logic accept,
  input  logic count_sel,
  input  logic table_sel,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_key,
  input  logic [63:0] in_rid,

  output logic valid,
  output tuple_t tuple,

  output logic occupied,
  output logic [1:0] count_busy,
  output logic [1:0] table_busy
);

  // Input register
  logic input_valid;
  logic [63:0] input_key;
  logic [63:0] input_rid;
  logic input_valid_next;

  assign input_valid_next = in_valid & in_ready;

  always_ff @(posedge clk) begin
    input_key <= in_key;
    input_rid <= in_rid;
  end

  // Skid entry
  logic skid_valid;
  logic skid_valid_next;
  logic skid_load;
  logic [63:0] skid_key;
  logic [63:0] skid_rid;
  logic skid_clk;

  always_comb begin
    if (advance) begin
      skid_valid_next = skid_valid & input_valid;
    end else begin
      skid_valid_next = skid_valid | input_valid;
    end
  end

  assign skid_load = input_valid & (skid_valid | ~advance);

  rp_icg skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_key <= input_key;
    skid_rid <= input_rid;
  end

  // Ready promises room for the tuple that may arrive at the next edge
  logic in_ready_next;

  always_comb begin
    if (advance_next) begin
      in_ready_next = accept & ~(skid_valid_next & input_valid_next);
    end else begin
      in_ready_next = accept & ~(skid_valid_next | input_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= in_ready_next;
    end
  end

  // Clear bit for the first tuple after a table select change
  logic table_sel_last;
  logic clear_pending;
  logic clear_tag;
  logic leave;

  assign leave = advance & (skid_valid | input_valid);
  assign clear_tag = clear_pending | (table_sel ^ table_sel_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_sel_last <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      table_sel_last <= table_sel;
      clear_pending <= clear_tag & ~leave;
    end
  end

  // Cycle 1 register
  logic stage_clk;

  rp_icg stage_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= skid_valid | input_valid;
    end
    tuple.count_sel <= count_sel;
    tuple.table_sel <= table_sel;
    tuple.clear <= clear_tag;
    if (skid_valid) begin
      tuple.key <= skid_key;
      tuple.rid <= skid_rid;
    end else begin
      tuple.key <= input_key;
      tuple.rid <= input_rid;
    end
  end

  // Status
  assign occupied = input_valid | skid_valid | valid;
  assign count_busy[0] = valid & ~tuple.count_sel;
  assign count_busy[1] = valid & tuple.count_sel;
  assign table_busy[0] = valid & ~tuple.table_sel;
  assign table_busy[1] = valid & tuple.table_sel;

endmodule
