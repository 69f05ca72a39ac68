// Splitters of search levels 0 to 4 in flip-flops, one clock gate per node

module rp_splitters
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write,
  input  logic [8:0] index,
  input  logic [63:0] data,
  output logic [FLOP_SPLITTERS-1:0][63:0] splitter
);

  for (genvar level = 0; level < FLOP_LEVELS; level++) begin : level_nodes
    for (genvar node = 0; node < 2 ** level; node++) begin : node_flops
      localparam int HEAP = 2 ** level - 1 + node;
      localparam logic [63:0] UNIFORM = uniform_splitter(level, node);

      logic node_clk;
      logic [63:0] value;

      rp_icg gate (
        .clk(clk),
        .enable(reset | (write & (index == 9'(HEAP)))),
        .scan_en(scan_en),
        .gated_clk(node_clk)
      );

      // Reset loads the uniform tree
      always_ff @(posedge node_clk) begin
        if (reset) begin
          value <= UNIFORM;
        end else begin
          value <= data;
        end
      end

      assign splitter[HEAP] = value;
    end
  end

endmodule
