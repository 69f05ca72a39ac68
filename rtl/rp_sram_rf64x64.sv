// Register file, 64 words of 64 bits, one read and one bit-masked write port on one clock

module rp_sram_rf64x64 (
  input  logic clk,
  input  logic read,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 macro (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
