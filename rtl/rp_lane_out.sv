// Lane cycle 17: output register, one skid entry and the advance signal of the lane.
// The output register takes a new tuple whenever it is empty or the top takes its tuple. A tuple that
// arrives while the top holds the output goes to the skid entry, and the registered advance signal
// stops the pipeline for as long as the skid entry is full, so it never overflows.

module rp_lane_out (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic advance,
  output logic advance_next,

  input  logic valid_in,
  input  logic [63:0] key,
  input  logic [63:0] rid,
  input  logic count_sel,
  input  logic [4:0] partition,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_key,
  output logic [63:0] out_rid,
  output logic [4:0] out_part,

  output logic sts_out_fire,
  output logic [4:0] sts_out_part,
  output logic sts_out_sel,

  output logic occupied,
  output logic [1:0] count_busy
);

  logic arrive;
  logic free;
  logic skid_valid;
  logic skid_valid_next;

  assign arrive = advance & valid_in;
  assign free = ~out_valid | out_ready;
  assign skid_valid_next = ~free & (skid_valid | arrive);
  assign advance_next = ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      out_valid <= ~free | skid_valid | arrive;
      skid_valid <= skid_valid_next;
      advance <= advance_next;
    end
  end

  // Skid entry
  logic skid_clk;
  logic [63:0] skid_key;
  logic [63:0] skid_rid;
  logic [4:0] skid_part;
  logic skid_sel;

  rp_icg skid_gate (
    .clk(clk),
    .enable(~free & arrive),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_key <= key;
    skid_rid <= rid;
    skid_part <= partition;
    skid_sel <= count_sel;
  end

  // Output register
  logic output_clk;
  logic out_sel;

  rp_icg output_gate (
    .clk(clk),
    .enable(free & (skid_valid | arrive)),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      out_key <= skid_key;
      out_rid <= skid_rid;
      out_part <= skid_part;
      out_sel <= skid_sel;
    end else begin
      out_key <= key;
      out_rid <= rid;
      out_part <= partition;
      out_sel <= count_sel;
    end
  end

  // Output tap, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_out_fire <= 1'b0;
    end else begin
      sts_out_fire <= out_valid & out_ready;
    end
    sts_out_part <= out_part;
    sts_out_sel <= out_sel;
  end

  assign occupied = out_valid | skid_valid;
  assign count_busy[0] = (out_valid & ~out_sel) | (skid_valid & ~skid_sel);
  assign count_busy[1] = (out_valid & out_sel) | (skid_valid & skid_sel);

endmodule
