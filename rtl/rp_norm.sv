// Lane cycle 1: order-preserving key map

module rp_norm
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic [1:0] key_type,

  input  logic valid_in,
  input  tuple_t tuple_in,

  output logic valid,
  output tuple_t tuple,
  output logic [63:0] norm_key,

  output logic [1:0] count_busy,
  output logic [1:0] table_busy
);

  localparam logic [63:0] QuietNan = 64'h7FF8_0000_0000_0000;

  logic [63:0] key;
  logic float_zero;
  logic float_nan;
  logic [63:0] float_key;
  logic [63:0] mapped;

  assign key = tuple_in.key;

  // Equal binary64 keys: both zeros, every NaN
  assign float_zero = ~|key[62:0];
  assign float_nan = &key[62:52] & |key[51:0];

  always_comb begin
    if (float_nan) begin
      float_key = QuietNan;
    end else if (float_zero) begin
      float_key = '0;
    end else begin
      float_key = key;
    end
  end

  // Key map
  always_comb begin
    case (key_type)
      KEY_SIGNED: mapped = {~key[63], key[62:0]};
      KEY_FLOAT: mapped = float_key[63] ? ~float_key : {1'b1, float_key[62:0]};
      KEY_STRING: mapped = {key[7:0], key[15:8], key[23:16], key[31:24],
                            key[39:32], key[47:40], key[55:48], key[63:56]};
      KEY_UNSIGNED: mapped = key;
      default: mapped = key;
    endcase
  end

  // Cycle 2 register
  rp_stage #(
    .WIDTH($bits(tuple_t) + 64)
  ) stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .valid_in(valid_in),
    .data_in({tuple_in, mapped}),
    .valid(valid),
    .data({tuple, norm_key})
  );

  // Status
  assign count_busy[0] = valid & ~tuple.count_sel;
  assign count_busy[1] = valid & tuple.count_sel;
  assign table_busy[0] = valid & ~tuple.table_sel;
  assign table_busy[1] = valid & tuple.table_sel;

endmodule
