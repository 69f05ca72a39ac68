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

  // Adder tree, one level per cycle
  logic [3:0][1:0][32:0] sum_a;
  logic [1:0][1:0][33:0] sum_b;
  logic [1:0][34:0]      merged;
  logic [2:0]            tree_valid;
  logic [2:0]            tree_pass2;
  logic [2:0]            tree_last;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4; i++) begin
        sum_a[i][h] <= {1'b0, captured[2*i][h]} + {1'b0, captured[2*i+1][h]};
      end
      for (int i = 0; i < 2; i++) begin
        sum_b[i][h] <= {1'b0, sum_a[2*i][h]} + {1'b0, sum_a[2*i+1][h]};
      end
      merged[h] <= {1'b0, sum_b[0][h]} + {1'b0, sum_b[1][h]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[1:0], tag_valid[ReturnDelay]};
    end
    tree_pass2 <= {tree_pass2[1:0], tag_pass2[ReturnDelay]};
    tree_last  <= {tree_last[1:0], tag_last[ReturnDelay]};
  end

  // Pair sums: pass 1 total, pass 2 FIFO entries
  logic [35:0] pair_sum;
  logic [34:0] pair_even;
  logic [1:0]  pair_zero;
  logic        pair_valid;
  logic        pair_pass2;
  logic        pair_last;
  logic [43:0] total;
  logic        total_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      total       <= 44'd0;
      total_ready <= 1'b0;
    end else begin
      pair_valid <= tree_valid[2];
      if (state == StateWait) begin
        total       <= 44'd0;
        total_ready <= 1'b0;
      end else if (pair_valid && !pair_pass2) begin
        total       <= total + 44'(pair_sum);
        total_ready <= pair_last;
      end
    end
    pair_pass2 <= tree_pass2[2];
    pair_last  <= tree_last[2];
    pair_sum   <= {1'b0, merged[0]} + {1'b0, merged[1]};
    pair_even  <= merged[0];
    pair_zero  <= {merged[1] == 35'd0, merged[0] == 35'd0};
  end

  // Pass 2 FIFO: even count, pair sum, zero flags
  logic [72:0] fifo_entry [FifoDepth];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [4:0]  fifo_count;
  logic        fifo_push;
  logic        head_load;
  logic        head_valid;
  logic [72:0] head;
  logic        next_load;

  assign fifo_push = pair_valid & pair_pass2;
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
      fifo_entry[fifo_write_ptr] <= {pair_even, pair_sum, pair_zero};
    end
    if (head_load) begin
      head <= fifo_entry[fifo_read_ptr];
    end
  end

  logic [34:0] head_even;
  logic [35:0] head_pair;
  logic [1:0]  head_zero;

  assign {head_even, head_pair, head_zero} = head;

  // Thresholds: th = (k+1)*T for base queries, th + 32 for last queries, and the next of each
  logic [4:0]  part_index;
  logic        index_max;
  logic [48:0] threshold;
  logic [48:0] threshold_next;
  logic [49:0] threshold_last;
  logic [49:0] threshold_last_next;

  assign index_max = part_index == 5'd31;

  // Query results against one threshold pair: base even, last even, base odd, last odd. The last
  // query of an empty leaf is its base query.
  function automatic logic [3:0] query_ge(input logic [43:0] p0, input logic [43:0] p1,
                                          input logic [43:0] p2, input logic [1:0] zero,
                                          input logic [48:0] base_th, input logic [49:0] last_th);
    logic base_even;
    logic last_even;
    logic base_odd;
    logic last_odd;
    base_even = base_th <= {p0, 5'd0};
    last_even = last_th <= {1'b0, p1, 5'd0};
    base_odd  = base_th <= {p1, 5'd0};
    last_odd  = last_th <= {1'b0, p2, 5'd0};
    if (zero[0]) begin
      last_even = base_even;
    end
    if (zero[1]) begin
      last_odd = base_odd;
    end
    return {last_odd, base_odd, last_even, base_even};
  endfunction

  // Next word: P before the even leaf, between the two, after the odd leaf
  logic        next_valid;
  logic [43:0] next_p0;
  logic [43:0] next_p1;
  logic [43:0] next_p2;
  logic [1:0]  next_zero;
  logic [7:0]  next_index;
  logic [7:0]  pop_index;
  logic [43:0] prefix;
  logic        query_load;

  assign next_load = head_valid & (~next_valid | query_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      pop_index  <= 8'd0;
      prefix     <= 44'd0;
    end else begin
      if (state == StateTotal) begin
        pop_index <= 8'd0;
        prefix    <= 44'd0;
      end else if (next_load) begin
        pop_index <= pop_index + 8'd1;
        prefix    <= prefix + 44'(head_pair);
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (query_load) begin
        next_valid <= 1'b0;
      end
    end
    if (next_load) begin
      next_p0    <= prefix;
      next_p1    <= prefix + 44'(head_even);
      next_p2    <= prefix + 44'(head_pair);
      next_zero  <= head_zero;
      next_index <= pop_index;
    end
  end

  // Query word and its registered compare flags against the current threshold. A step takes the
  // flags against the next threshold and a new word takes its flags against the current one, both
  // compared a cycle ahead, so the stepping loop holds no compare.
  logic        query_valid;
  logic [43:0] query_p0;
  logic [43:0] query_p1;
  logic [43:0] query_p2;
  logic [1:0]  query_zero;
  logic [7:0]  query_index;
  logic [3:0]  query_above;
  logic [3:0]  resolved;
  logic [3:0][4:0] result;
  logic [3:0]  need_step;
  logic        step;
  logic        query_done;
  logic [3:0]  above_after_step;
  logic [3:0]  above_next_word;

  assign need_step  = ~resolved & query_above & {4{~index_max}};
  assign step       = query_valid & (need_step != 4'd0);
  assign query_done = query_valid & (need_step == 4'd0);
  assign query_load = next_valid & (~query_valid | query_done);

  assign above_after_step = query_ge(query_p0, query_p1, query_p2, query_zero,
                                     threshold_next, threshold_last_next);
  assign above_next_word  = query_ge(next_p0, next_p1, next_p2, next_zero,
                                     threshold, threshold_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (query_load) begin
      query_valid <= 1'b1;
    end else if (query_done) begin
      query_valid <= 1'b0;
    end

    if (query_load) begin
      query_p0    <= next_p0;
      query_p1    <= next_p1;
      query_p2    <= next_p2;
      query_zero  <= next_zero;
      query_index <= next_index;
      query_above <= above_next_word;
      resolved    <= 4'd0;
    end else begin
      if (step) begin
        query_above <= above_after_step;
      end
      for (int q = 0; q < 4; q++) begin
        if (query_valid && !resolved[q] && !need_step[q]) begin
          resolved[q] <= 1'b1;
          result[q]   <= part_index;
        end
      end
    end
  end

  // Partition index stepping
  always_ff @(posedge clk) begin
    if (state == StateTotal) begin
      part_index          <= 5'd0;
      threshold           <= 49'(total);
      threshold_next      <= 49'({total, 1'b0});
      threshold_last      <= 50'(total) + 50'd32;
      threshold_last_next <= 50'({total, 1'b0}) + 50'd32;
    end else if (step) begin
      part_index          <= part_index + 5'd1;
      threshold           <= threshold_next;
      threshold_next      <= threshold_next + 49'(total);
      threshold_last      <= threshold_last_next;
      threshold_last_next <= threshold_last_next + 50'(total);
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
        cycles_running <= cycles_running + 32'd1;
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
