// Pipeline stage register behind its own clock gate

module rp_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic valid,
  output logic [WIDTH-1:0] data
);

  logic stage_clk;

  rp_icg gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
    data <= data_in;
  end

endmodule
