// Epoch rebalancer.
// After an epoch marker we wait until every lane is drained for the closed count select and for the
// shadow table select, then read the closed counter banks of all lanes twice, 256 words each. Pass 1
// sums the lanes' counts per leaf in a pipelined tree and accumulates the total T. Pass 2 reads and
// clears the same words; the merged counts of each leaf pair queue in a FIFO whose credit throttles
// the reads, the prefix P before each leaf is formed, and a partition index k steps with the threshold
// (k+1)*T until the base and last partition of both leaves are known. Four entries make one masked
// shadow table write to every lane, and the swap request follows the cycle after the last write.
module rp_rebalancer
  import rp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       epoch_marker,
  input  logic                       count_sel,
  input  logic                       table_sel,
  output logic                       swap_req,

  // Lane drain status
  input  logic [N_LANES-1:0]         lane_count_drained,
  input  logic [N_LANES-1:0]         lane_count_drained_sel,
  input  logic [N_LANES-1:0]         lane_table_drained,
  input  logic [N_LANES-1:0]         lane_table_drained_sel,

  // Lane counter reads
  output logic [N_LANES-1:0]         lane_cnt_read,
  output logic [N_LANES-1:0]         lane_cnt_clear,
  output logic [N_LANES-1:0][7:0]    lane_cnt_addr,
  input  logic [N_LANES-1:0][63:0]   lane_cnt_data,

  // Lane shadow table writes
  output logic [N_LANES-1:0]         lane_map_write,
  output logic [N_LANES-1:0][6:0]    lane_map_addr,
  output logic [N_LANES-1:0][63:0]   lane_map_data,
  output logic [N_LANES-1:0][3:0]    lane_map_mask,

  // Records of the last rebalance
  output logic [31:0]                rebal_cycles,
  output logic [43:0]                last_total
);

  localparam int TreeLanes = 8;
  localparam int FifoDepth = 16;
  localparam int ReturnDelay = CNT_READ_LATENCY + 2;

  if (N_LANES > TreeLanes) begin : g_lane_check
    $error("rp_rebalancer: the adder tree takes at most 8 lanes");
  end

  typedef enum logic [2:0] {
    StateIdle,
    StateWait,
    StatePass1,
    StateTotal,
    StatePass2,
    StateSwap
  } state_t;

  state_t state;

  // Drain status
  logic [N_LANES-1:0] count_drained;
  logic [N_LANES-1:0] count_drained_sel;
  logic [N_LANES-1:0] table_drained;
  logic [N_LANES-1:0] table_drained_sel;
  logic               closed_sel;
  logic               shadow_sel;
  logic               all_drained;

  // The selects hold still from the epoch marker to the swap
  assign closed_sel = ~count_sel;
  assign shadow_sel = ~table_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drained <= '0;
      table_drained <= '0;
      all_drained   <= 1'b0;
    end else begin
      count_drained <= lane_count_drained;
      table_drained <= lane_table_drained;
      all_drained   <= &(count_drained & ~(count_drained_sel ^ {N_LANES{closed_sel}}))
                     & &(table_drained & ~(table_drained_sel ^ {N_LANES{shadow_sel}}));
    end
    count_drained_sel <= lane_count_drained_sel;
    table_drained_sel <= lane_table_drained_sel;
  end

  // Read issue
  logic       issue;
  logic       issue_done;
  logic [7:0] issue_addr;
  logic       read_strobe;
  logic       read_clear;
  logic [7:0] read_addr;
  logic       read_last;
  logic [4:0] credit_used;
  logic       fifo_pop;
  logic       total_ready;
  logic       write_last;
  logic       write_strobe;

  assign issue = (state == StatePass1)
               | ((state == StatePass2) & ~issue_done & ~credit_used[4]);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= StateIdle;
      issue_addr  <= 8'd0;
      issue_done  <= 1'b0;
      credit_used <= 5'd0;
      read_strobe <= 1'b0;
      read_clear  <= 1'b0;
      read_last   <= 1'b0;
      swap_req    <= 1'b0;
    end else begin
      read_strobe <= issue;
      read_clear  <= state == StatePass2;
      read_last   <= issue_addr == 8'd255;
      swap_req    <= 1'b0;

      if (issue) begin
        issue_addr <= issue_addr + 8'd1;
        if (issue_addr == 8'd255) begin
          issue_done <= 1'b1;
        end
      end

      // Pass 2 credit: reads in flight and entries in the FIFO
      if (state == StatePass2) begin
        credit_used <= credit_used + 5'(issue) - 5'(fifo_pop);
      end else begin
        credit_used <= 5'd0;
      end

      case (state)
        StateIdle: begin
          if (epoch_marker) begin
            state <= StateWait;
          end
        end
        StateWait: begin
          issue_addr <= 8'd0;
          issue_done <= 1'b0;
          if (all_drained) begin
            state <= StatePass1;
          end
        end
        StatePass1: begin
          if (issue_addr == 8'd255) begin
            state <= StateTotal;
          end
        end
        StateTotal: begin
          issue_addr <= 8'd0;
          issue_done <= 1'b0;
          if (total_ready) begin
            state <= StatePass2;
          end
        end
        StatePass2: begin
          if (write_strobe && write_last) begin
            swap_req <= 1'b1;
            state    <= StateSwap;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
    read_addr <= issue_addr;
  end

  // Counter reads to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cnt_read  <= '0;
      lane_cnt_clear <= '0;
    end else begin
      lane_cnt_read  <= {N_LANES{read_strobe}};
      lane_cnt_clear <= {N_LANES{read_strobe & read_clear}};
    end
    lane_cnt_addr <= {N_LANES{read_addr}};
  end

  // Return tags, aligned with the captured counter data
  logic [ReturnDelay:1] tag_valid;
  logic [ReturnDelay:1] tag_pass2;
  logic [ReturnDelay:1] tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[ReturnDelay-1:1], read_strobe};
    end
    tag_pass2 <= {tag_pass2[ReturnDelay-1:1], read_clear};
    tag_last  <= {tag_last[ReturnDelay-1:1], read_last};
  end

  // Counter capture
  logic [TreeLanes-1:0][1:0][31:0] captured;

  for (genvar j = 0; j < TreeLanes; j++) begin : g_capture
    if (j < N_LANES) begin : g_lane
      always_ff @(posedge clk) begin
        captured[j] <= lane_cnt_data[j];
      end
    end else begin : g_absent
      assign captured[j] = '0;
    end
  end

  // Carry-save tree
  // The eight counts of each half are compressed to a sum and a carry word in one cycle, and the
  // carry-propagate adds are split at bit 18 over the next two cycles to keep carry chains short.
  localparam int LowBits = 18;

  function automatic logic [1:0][35:0] compress(input logic [35:0] a, input logic [35:0] b,
                                                input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [1:0][35:0] tree_sum;
  logic [1:0][35:0] tree_carry;
  logic [1:0]       tree_zero;
  logic [1:0]       tree_valid;
  logic [1:0]       tree_pass2;
  logic [1:0]       tree_last;

  logic [1:0][TreeLanes-1:0][35:0] operand;
  logic [1:0][1:0][35:0] level_a;
  logic [1:0][1:0][35:0] level_b;
  logic [1:0][1:0][35:0] level_c;
  logic [1:0][1:0][35:0] level_d;
  logic [1:0][1:0][35:0] level_e;
  logic [1:0][1:0][35:0] level_f;
  logic [1:0]            count_zero;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      count_zero[h] = 1'b1;
      for (int j = 0; j < TreeLanes; j++) begin
        operand[h][j] = 36'(captured[j][h]);
        if (captured[j][h] != 32'd0) begin
          count_zero[h] = 1'b0;
        end
      end
      level_a[h] = compress(operand[h][0], operand[h][1], operand[h][2]);
      level_b[h] = compress(operand[h][3], operand[h][4], operand[h][5]);
      level_c[h] = compress(level_a[h][0], level_a[h][1], level_b[h][0]);
      level_d[h] = compress(level_b[h][1], operand[h][6], operand[h][7]);
      level_e[h] = compress(level_c[h][0], level_c[h][1], level_d[h][0]);
      level_f[h] = compress(level_e[h][0], level_e[h][1], level_d[h][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      tree_sum[h]   <= level_f[h][0];
      tree_carry[h] <= level_f[h][1];
    end
    tree_zero <= count_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[0], tag_valid[ReturnDelay]};
    end
    tree_pass2 <= {tree_pass2[0], tag_pass2[ReturnDelay]};
    tree_last  <= {tree_last[0], tag_last[ReturnDelay]};
  end

  // Low halves: the even leaf alone, and both leaves through one more 4:2 step
  logic [1:0][35:0]      both;
  logic [LowBits:0]      even_low;
  logic [LowBits:0]      both_low;
  logic [35-LowBits:0]   even_sum_high;
  logic [35-LowBits:0]   even_carry_high;
  logic [35-LowBits:0]   both_sum_high;
  logic [35-LowBits:0]   both_carry_high;
  logic [1:0]            low_zero;

  logic [1:0][35:0]      partial;

  assign partial = compress(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign both    = compress(partial[0], partial[1], tree_carry[1]);

  always_ff @(posedge clk) begin
    even_low        <= (LowBits+1)'(tree_sum[0][LowBits-1:0]) + (LowBits+1)'(tree_carry[0][LowBits-1:0]);
    both_low        <= (LowBits+1)'(both[0][LowBits-1:0]) + (LowBits+1)'(both[1][LowBits-1:0]);
    even_sum_high   <= tree_sum[0][35:LowBits];
    even_carry_high <= tree_carry[0][35:LowBits];
    both_sum_high   <= both[0][35:LowBits];
    both_carry_high <= both[1][35:LowBits];
    low_zero        <= tree_zero;
  end

  // Pair sums: high halves with the carry of the low halves
  logic [35:0] pair_sum;
  logic [34:0] pair_even;
  logic [1:0]  pair_zero;
  logic        pair_valid;
  logic        pair_pass2;
  logic        pair_last;
  logic [35-LowBits:0] even_high;
  logic [35-LowBits:0] both_high;

  assign even_high = even_sum_high + even_carry_high + (36-LowBits)'(even_low[LowBits]);
  assign both_high = both_sum_high + both_carry_high + (36-LowBits)'(both_low[LowBits]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tree_valid[1];
    end
    pair_pass2 <= tree_pass2[1];
    pair_last  <= tree_last[1];
    pair_sum   <= {both_high, both_low[LowBits-1:0]};
    pair_even  <= 35'({even_high, even_low[LowBits-1:0]});
    pair_zero  <= low_zero;
  end

  // Running sum: the total T in pass 1, the prefixes of each leaf pair in pass 2
  // The 44-bit sum is split at bit 22; the upper half adds the lower half's carry a cycle later.
  localparam int RunLowBits = 22;

  logic [RunLowBits-1:0]    run_low;
  logic [43:RunLowBits]     run_high;
  logic                     run_valid;
  logic                     run_pass2;
  logic                     run_last;
  logic [1:0]               run_zero;
  logic [RunLowBits-1:0]    run_p0_low;
  logic [RunLowBits:0]      run_p1_low;
  logic [RunLowBits:0]      run_p2_low;
  logic [43:RunLowBits]     run_even_high;
  logic [43:RunLowBits]     run_pair_high;
  logic                     run_clear;
  logic [43:RunLowBits]     p1_high;
  logic [43:RunLowBits]     p2_high;
  logic [43:0]              total;
  logic                     total_zero;

  assign run_clear = (state == StateWait) | ((state == StateTotal) & total_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_low   <= '0;
    end else begin
      run_valid <= pair_valid;
      if (run_clear) begin
        run_low <= '0;
      end else if (pair_valid) begin
        run_low <= run_low + pair_sum[RunLowBits-1:0];
      end
    end
    run_pass2     <= pair_pass2;
    run_last      <= pair_last;
    run_zero      <= pair_zero;
    run_p0_low    <= run_low;
    run_p1_low    <= (RunLowBits+1)'(run_low) + (RunLowBits+1)'(pair_even[RunLowBits-1:0]);
    run_p2_low    <= (RunLowBits+1)'(run_low) + (RunLowBits+1)'(pair_sum[RunLowBits-1:0]);
    run_even_high <= (44-RunLowBits)'(pair_even[34:RunLowBits]);
    run_pair_high <= (44-RunLowBits)'(pair_sum[35:RunLowBits]);
  end

  assign p1_high = run_high + run_even_high + (44-RunLowBits)'(run_p1_low[RunLowBits]);
  assign p2_high = run_high + run_pair_high + (44-RunLowBits)'(run_p2_low[RunLowBits]);

  logic        sum_valid;
  logic        sum_pass2;
  logic [43:0] sum_p0;
  logic [43:0] sum_p1;
  logic [43:0] sum_p2;
  logic [1:0]  sum_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_high    <= '0;
      sum_valid   <= 1'b0;
      total       <= 44'd0;
      total_ready <= 1'b0;
    end else begin
      sum_valid <= run_valid;
      if (run_clear) begin
        run_high <= '0;
      end else if (run_valid) begin
        run_high <= p2_high;
      end
      if (state == StateWait) begin
        total       <= 44'd0;
        total_ready <= 1'b0;
      end else if (run_valid && !run_pass2) begin
        total       <= {p2_high, run_p2_low[RunLowBits-1:0]};
        total_ready <= run_last;
      end
    end
    sum_pass2 <= run_pass2;
    sum_p0    <= {run_high, run_p0_low};
    sum_p1    <= {p1_high, run_p1_low[RunLowBits-1:0]};
    sum_p2    <= {p2_high, run_p2_low[RunLowBits-1:0]};
    sum_zero  <= run_zero;
  end

  // Pass 2 FIFO: prefixes before, between and after the leaf pair, zero flags
  localparam int EntryBits = 3 * 44 + 2;

  logic [EntryBits-1:0] fifo_entry [FifoDepth];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [4:0]  fifo_count;
  logic        fifo_push;
  logic        head_load;
  logic        head_valid;
  logic [EntryBits-1:0] head;
  logic        next_load;

  assign fifo_push = sum_valid & sum_pass2;
  assign head_load = (~head_valid | next_load) & (fifo_count != 5'd0);
  assign fifo_pop  = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= 4'd0;
      fifo_read_ptr  <= 4'd0;
      fifo_count     <= 5'd0;
      head_valid     <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 4'd1;
      end
      if (head_load) begin
        fifo_read_ptr <= fifo_read_ptr + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (next_load) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_ptr] <= {sum_p0, sum_p1, sum_p2, sum_zero};
    end
    if (head_load) begin
      head <= fifo_entry[fifo_read_ptr];
    end
  end

  logic [43:0] head_p0;
  logic [43:0] head_p1;
  logic [43:0] head_p2;
  logic [1:0]  head_zero;

  assign {head_p0, head_p1, head_p2, head_zero} = head;

  // Thresholds: th = (k+1)*T for base queries, th + 32 for last queries, and the next of each
  logic [4:0]  part_index;
  logic        index_max;
  logic [48:0] threshold;
  logic [48:0] threshold_next;
  logic [49:0] threshold_last;
  logic [49:0] threshold_last_next;

  assign index_max = part_index == 5'd31;

  // Compare flags
  // A query asks th <= {P, 5'd0} on 50 bits. The flags of each query are kept per chunk (less
  // than and equal for the upper three, less or equal for the lowest) and combined when used.
  typedef struct packed {
    logic [2:0] less;
    logic [2:0] equal;
    logic       low_le;
  } chunk_flags_t;

  function automatic chunk_flags_t chunk_compare(input logic [49:0] th, input logic [49:0] value);
    chunk_flags_t flags;
    flags.low_le   = th[12:0] <= value[12:0];
    flags.less[0]  = th[25:13] < value[25:13];
    flags.equal[0] = th[25:13] == value[25:13];
    flags.less[1]  = th[38:26] < value[38:26];
    flags.equal[1] = th[38:26] == value[38:26];
    flags.less[2]  = th[49:39] < value[49:39];
    flags.equal[2] = th[49:39] == value[49:39];
    return flags;
  endfunction

  function automatic logic chunk_combine(input chunk_flags_t flags);
    logic below_1;
    logic below_2;
    below_1 = flags.less[0] | (flags.equal[0] & flags.low_le);
    below_2 = flags.less[1] | (flags.equal[1] & below_1);
    return flags.less[2] | (flags.equal[2] & below_2);
  endfunction

  // Flags of one word against one threshold pair: base even, last even, base odd, last odd
  function automatic chunk_flags_t [3:0] word_compare(input logic [43:0] p0, input logic [43:0] p1,
                                                   input logic [43:0] p2, input logic [48:0] base_th,
                                                   input logic [49:0] last_th);
    chunk_flags_t [3:0] flags;
    flags[0] = chunk_compare({1'b0, base_th}, {1'b0, p0, 5'd0});
    flags[1] = chunk_compare(last_th, {1'b0, p1, 5'd0});
    flags[2] = chunk_compare({1'b0, base_th}, {1'b0, p1, 5'd0});
    flags[3] = chunk_compare(last_th, {1'b0, p2, 5'd0});
    return flags;
  endfunction

  // Next word
  logic        next_valid;
  logic [43:0] next_p0;
  logic [43:0] next_p1;
  logic [43:0] next_p2;
  logic [1:0]  next_zero;
  logic [7:0]  next_index;
  logic [7:0]  pop_index;
  logic        query_load;

  assign next_load = head_valid & (~next_valid | query_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      pop_index  <= 8'd0;
    end else begin
      if (state == StateTotal) begin
        pop_index <= 8'd0;
      end else if (next_load) begin
        pop_index <= pop_index + 8'd1;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (query_load) begin
        next_valid <= 1'b0;
      end
    end
    if (next_load) begin
      next_p0    <= head_p0;
      next_p1    <= head_p1;
      next_p2    <= head_p2;
      next_zero  <= head_zero;
      next_index <= pop_index;
    end
  end

  // Query word and its chunk flags against the current threshold. Every cycle the flags are
  // compared from registers for the three cases (same word, step, new word) and the case is chosen
  // at the register, so the stepping loop holds only the chunk combine and the step decision. The
  // last query of an empty leaf is its base query.
  logic        query_valid;
  logic [43:0] query_p0;
  logic [43:0] query_p1;
  logic [43:0] query_p2;
  logic [1:0]  query_zero;
  logic [7:0]  query_index;
  chunk_flags_t [3:0] query_flags;
  chunk_flags_t [3:0] flags_same;
  chunk_flags_t [3:0] flags_step;
  chunk_flags_t [3:0] flags_word;
  logic [3:0]  query_above;
  logic [3:0]  resolved;
  logic [3:0][4:0] result;
  logic [3:0]  need_step;
  logic        step;
  logic        query_done;

  assign flags_same = word_compare(query_p0, query_p1, query_p2, threshold, threshold_last);
  assign flags_step = word_compare(query_p0, query_p1, query_p2, threshold_next, threshold_last_next);
  assign flags_word = word_compare(next_p0, next_p1, next_p2, threshold, threshold_last);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      query_above[q] = chunk_combine(query_flags[q]);
    end
    if (query_zero[0]) begin
      query_above[1] = query_above[0];
    end
    if (query_zero[1]) begin
      query_above[3] = query_above[2];
    end
  end

  assign need_step  = ~resolved & query_above & {4{~index_max}};
  assign step       = query_valid & (need_step != 4'd0);
  assign query_done = query_valid & (need_step == 4'd0);
  assign query_load = next_valid & (~query_valid | query_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (query_load) begin
      query_valid <= 1'b1;
    end else if (query_done) begin
      query_valid <= 1'b0;
    end

    if (query_load) begin
      query_flags <= flags_word;
    end else if (step) begin
      query_flags <= flags_step;
    end else begin
      query_flags <= flags_same;
    end

    if (query_load) begin
      query_p0    <= next_p0;
      query_p1    <= next_p1;
      query_p2    <= next_p2;
      query_zero  <= next_zero;
      query_index <= next_index;
      resolved    <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (query_valid && !resolved[q] && !need_step[q]) begin
          resolved[q] <= 1'b1;
          result[q]   <= part_index;
        end
      end
    end
  end

  // Partition index stepping
  // The adds are carry-select on bit 25, so the stepping loop holds half a carry chain.
  function automatic logic [49:0] add_select(input logic [49:0] a, input logic [49:0] b);
    logic [25:0] low;
    logic [24:0] high_zero;
    logic [24:0] high_one;
    low       = {1'b0, a[24:0]} + {1'b0, b[24:0]};
    high_zero = a[49:25] + b[49:25];
    high_one  = a[49:25] + b[49:25] + 25'd1;
    return {low[25] ? high_one : high_zero, low[24:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (state == StateTotal) begin
      part_index          <= 5'd0;
      threshold           <= 49'(total);
      threshold_next      <= 49'({total, 1'b0});
      threshold_last      <= add_select(50'(total), 50'd32);
      threshold_last_next <= add_select(50'({total, 1'b0}), 50'd32);
    end else if (step) begin
      part_index          <= part_index + 5'd1;
      threshold           <= threshold_next;
      threshold_next      <= 49'(add_select(50'(threshold_next), 50'(total)));
      threshold_last      <= threshold_last_next;
      threshold_last_next <= add_select(threshold_last_next, 50'(total));
    end
  end

  // Entries of the leaf pair
  logic [3:0][4:0] final_result;
  logic            entry_valid;
  logic [7:0]      entry_index;
  logic [15:0]     entry_even;
  logic [15:0]     entry_odd;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      final_result[q] = resolved[q] ? result[q] : part_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      total_zero  <= 1'b0;
    end else begin
      entry_valid <= query_done;
      if (state == StateTotal) begin
        total_zero <= total == 44'd0;
      end
    end
    if (query_done) begin
      entry_index <= query_index;
      if (total_zero) begin
        entry_even <= {11'd0, query_index[7:3]};
        entry_odd  <= {11'd0, query_index[7:3]};
      end else begin
        entry_even <= {6'd0, final_result[1] - final_result[0], final_result[0]};
        entry_odd  <= {6'd0, final_result[3] - final_result[2], final_result[2]};
      end
    end
  end

  // Shadow table writes, four entries a word
  logic [31:0] entry_low;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      write_strobe <= entry_valid & entry_index[0];
      write_last   <= entry_valid & (entry_index == 8'd255);
    end
    if (entry_valid && !entry_index[0]) begin
      entry_low <= {entry_odd, entry_even};
    end
    write_addr <= entry_index[7:1];
    write_data <= {entry_odd, entry_even, entry_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_map_write <= '0;
    end else begin
      lane_map_write <= {N_LANES{write_strobe}};
    end
    lane_map_addr <= {N_LANES{write_addr}};
    lane_map_data <= {N_LANES{write_data}};
    lane_map_mask <= {N_LANES{4'hf}};
  end

  // Records
  logic [31:0] cycles_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_running <= 32'd0;
      rebal_cycles   <= 32'd0;
      last_total     <= 44'd0;
    end else begin
      if (state == StateWait) begin
        cycles_running <= 32'd1;
      end else if (state != StateIdle) begin
        cycles_running[15:0] <= cycles_running[15:0] + 16'd1;
        if (cycles_running[15:0] == 16'hffff) begin
          cycles_running[31:16] <= cycles_running[31:16] + 16'd1;
        end
      end
      if (state == StateSwap) begin
        rebal_cycles <= cycles_running;
      end
      if (state == StateTotal && total_ready) begin
        last_total <= total;
      end
    end
  end

endmodule
