// Tuple pin registers of one lane at the south edge.
// Each direction has a main register and one skid entry. The main register takes the skid entry
// first and the incoming tuple directly when the skid entry is empty, so a tuple passes exactly one
// register stage each way. The ready output of each direction is the registered emptiness of its
// skid entry, which covers the cycle in which a registered ready is still in flight.
module rp_tuple_io (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,

  // Tuple in pins
  input  logic        tin_valid,
  output logic        tin_ready,
  input  logic [63:0] tin_key,
  input  logic [63:0] tin_rid,

  // Lane input
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_key,
  output logic [63:0] in_rid,

  // Lane output
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_key,
  input  logic [63:0] out_rid,
  input  logic [4:0]  out_part,

  // Tuple out pins
  output logic        tout_valid,
  input  logic        tout_ready,
  output logic [63:0] tout_key,
  output logic [63:0] tout_rid,
  output logic [4:0]  tout_part
);

  // Input side
  logic         in_skid_valid;
  logic [127:0] in_skid_data;
  logic         in_main_free;
  logic         tin_fire;
  logic         in_skid_valid_next;

  assign tin_fire     = tin_valid & tin_ready;
  assign in_main_free = ~in_valid | in_ready;

  always_comb begin
    in_skid_valid_next = in_skid_valid;
    if (in_main_free) begin
      in_skid_valid_next = 1'b0;
    end else if (tin_fire) begin
      in_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_skid_valid <= 1'b0;
      tin_ready     <= 1'b0;
    end else begin
      if (in_main_free) begin
        in_valid <= in_skid_valid | tin_fire;
      end
      in_skid_valid <= in_skid_valid_next;
      tin_ready     <= accept & ~in_skid_valid_next;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (in_main_free) begin
      if (in_skid_valid) begin
        {in_key, in_rid} <= in_skid_data;
      end else begin
        {in_key, in_rid} <= {tin_key, tin_rid};
      end
    end
    if (!in_skid_valid) begin
      in_skid_data <= {tin_key, tin_rid};
    end
  end

  // Output side
  logic         out_skid_valid;
  logic [132:0] out_skid_data;
  logic         out_main_free;
  logic         out_fire;
  logic         out_skid_valid_next;

  assign out_fire      = out_valid & out_ready;
  assign out_main_free = ~tout_valid | tout_ready;

  always_comb begin
    out_skid_valid_next = out_skid_valid;
    if (out_main_free) begin
      out_skid_valid_next = 1'b0;
    end else if (out_fire) begin
      out_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_valid     <= 1'b0;
      out_skid_valid <= 1'b0;
      out_ready      <= 1'b0;
    end else begin
      if (out_main_free) begin
        tout_valid <= out_skid_valid | out_fire;
      end
      out_skid_valid <= out_skid_valid_next;
      out_ready      <= ~out_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_main_free) begin
      if (out_skid_valid) begin
        {tout_part, tout_key, tout_rid} <= out_skid_data;
      end else begin
        {tout_part, tout_key, tout_rid} <= {out_part, out_key, out_rid};
      end
    end
    if (!out_skid_valid) begin
      out_skid_data <= {out_part, out_key, out_rid};
    end
  end

endmodule
