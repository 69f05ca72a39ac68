// Lane cycles 15 to 18: saturating 32-bit leaf counters in four banks, bank = {count select, leaf[8]}.
// A tuple reads its word at the end of cycle 15, registers its count at the end of 16, increments in 17
// and writes at the end of 18. Reads at the edge of a write return old data, so the counts of the three
// tuples ahead are forwarded: two and three ahead into the cycle 16 data register, one ahead into the
// increment. Every forward compare is made a cycle early and matches the count select and the leaf.
// The rebalancer reads and clears the closed bank pair, which no tuple in flight uses.

module rp_counters
  import rp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic count_sel,

  input  logic valid15,
  input  logic count_sel15,
  input  logic [8:0] leaf15,

  input  logic valid16,
  input  logic count_sel16,
  input  logic [8:0] leaf16,

  input  logic cnt_read,
  input  logic cnt_clear,
  input  logic [7:0] cnt_address,
  output logic [63:0] cnt_data,

  input  logic init_write,
  input  logic [7:0] init_address,

  output logic occupied,
  output logic [1:0] count_busy
);

  // Counter pipeline registers
  logic forward2;
  logic forward3;

  logic valid17;
  logic count_sel17;
  logic [8:0] leaf17;
  logic [COUNT_WIDTH-1:0] count17;
  logic forward1;

  logic valid18;
  logic count_sel18;
  logic [8:0] leaf18;
  logic [COUNT_WIDTH-1:0] count18;

  logic [COUNT_WIDTH-1:0] count19;

  // Bank reads and writes
  logic [1:0] bank15;
  logic [1:0] bank16;
  logic [1:0] bank18;
  logic [1:0] closed_bank;
  logic [63:0] bank_word [4];

  assign bank15 = {count_sel15, leaf15[8]};
  assign bank16 = {count_sel16, leaf16[8]};
  assign bank18 = {count_sel18, leaf18[8]};
  assign closed_bank = {~count_sel, cnt_address[7]};

  logic init_bank_write;

  assign init_bank_write = init_write & ~init_address[7];

  for (genvar b = 0; b < 4; b++) begin : banks
    logic tuple_read;
    logic tuple_write;
    logic rebalance;

    assign tuple_read = advance & valid15 & (bank15 == 2'(b));
    assign tuple_write = advance & valid18 & (bank18 == 2'(b));
    assign rebalance = cnt_read & (closed_bank == 2'(b));

    rp_sram_rf128x64 memory (
      .clk(clk),
      .read(tuple_read | rebalance),
      .read_address(tuple_read ? leaf15[7:1] : cnt_address[6:0]),
      .read_data(bank_word[b]),
      .write(tuple_write | (rebalance & cnt_clear) | init_bank_write),
      .write_address(tuple_write ? leaf18[7:1] : (init_write ? init_address[6:0] : cnt_address[6:0])),
      .write_data(tuple_write ? {count18, count18} : 64'd0),
      .write_mask(tuple_write ? {{32{leaf18[0]}}, {32{~leaf18[0]}}} : {64{1'b1}})
    );
  end

  // Forward compares, one cycle ahead of their use
  logic match15_17;
  logic match15_18;
  logic match16_17;

  assign match15_17 = valid15 & valid17 & (count_sel15 == count_sel17) & (leaf15 == leaf17);
  assign match15_18 = valid15 & valid18 & (count_sel15 == count_sel18) & (leaf15 == leaf18);
  assign match16_17 = valid16 & valid17 & (count_sel16 == count_sel17) & (leaf16 == leaf17);

  // Cycle 16 data: the count of two ahead, else three ahead, else the SRAM word
  logic [63:0] read_word;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [COUNT_WIDTH-1:0] merged_count;

  assign read_word = bank_word[bank16];
  assign read_count = leaf16[0] ? read_word[63:32] : read_word[31:0];

  always_comb begin
    if (forward2) begin
      merged_count = count18;
    end else if (forward3) begin
      merged_count = count19;
    end else begin
      merged_count = read_count;
    end
  end

  // Increment loop: one 2:1 select, the incrementer and the saturation detect
  logic [COUNT_WIDTH-1:0] increment_in;
  logic [COUNT_WIDTH-1:0] incremented;

  assign increment_in = forward1 ? count18 : count17;
  assign incremented = (&increment_in) ? increment_in : increment_in + 1'b1;

  // Stage registers
  logic count_clk;

  rp_icg count_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      valid17 <= 1'b0;
      valid18 <= 1'b0;
    end else begin
      valid17 <= valid16;
      valid18 <= valid17;
    end
    forward2 <= match15_17;
    forward3 <= match15_18;

    count_sel17 <= count_sel16;
    leaf17 <= leaf16;
    count17 <= merged_count;
    forward1 <= match16_17;

    count_sel18 <= count_sel17;
    leaf18 <= leaf17;
    count18 <= incremented;

    count19 <= count18;
  end

  // Rebalancer read data, CNT_READ_LATENCY cycles after the strobe at the lane port
  logic read_pending;
  logic [1:0] read_bank;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cnt_read;
    end
    read_bank <= closed_bank;
  end

  rp_icg data_gate (
    .clk(clk),
    .enable(read_pending | reset),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      cnt_data <= '0;
    end else begin
      cnt_data <= bank_word[read_bank];
    end
  end

  // Status
  assign occupied = valid17 | valid18;
  assign count_busy[0] = (valid17 & ~count_sel17) | (valid18 & ~count_sel18);
  assign count_busy[1] = (valid17 & count_sel17) | (valid18 & count_sel18);

endmodule
