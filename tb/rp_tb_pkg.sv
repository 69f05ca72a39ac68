// Constants, key functions and the tuple-level reference of the Subiaco-RP testbench
package rp_tb_pkg;

  localparam int LANES = 8;
  localparam int LEAVES = 512;
  localparam int SPLITTERS = 511;
  localparam int PARTITIONS = 32;
  localparam int MAP_WORDS = 128;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EPOCH_CMD = 12'h00C;
  localparam logic [11:0] REG_EPOCH_LEN = 12'h010;
  localparam logic [11:0] REG_EPOCH_COUNT = 12'h014;
  localparam logic [11:0] REG_SWAP_COUNT = 12'h018;
  localparam logic [11:0] REG_EPOCH_DEFERRED = 12'h01C;
  localparam logic [11:0] REG_SPLIT_INDEX = 12'h020;
  localparam logic [11:0] REG_SPLIT_DATA_LO = 12'h024;
  localparam logic [11:0] REG_SPLIT_DATA_HI = 12'h028;
  localparam logic [11:0] REG_SPLIT_REFUSED = 12'h02C;
  localparam logic [11:0] REG_REBAL_CYCLES = 12'h030;
  localparam logic [11:0] REG_LAST_TOTAL_LO = 12'h034;
  localparam logic [11:0] REG_LAST_TOTAL_HI = 12'h038;
  localparam logic [11:0] REG_STAT_CUR = 12'h100;
  localparam logic [11:0] REG_STAT_LAST = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5250_0000 | LANES;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_PAUSED_EMPTY = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_EPOCH_PENDING = 3;
  localparam int STATUS_COUNT_SEL = 4;
  localparam int STATUS_TABLE_SEL = 5;
  localparam int STATUS_SPLIT_ALLOWED = 6;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Timing of the ports, all in clk cycles. Every figure that the checks depend on is here.
  // A marker offset of -1 means "not stated": the bench then locates the split from the
  // outputs and LAST_TOTAL and prints the offset it found.
  localparam int TUPLE_LATENCY = 20;
  localparam int LATENCY_GOAL = 22;
  localparam int THROUGHPUT_GOAL = 8000;
  localparam int INIT_CYCLES_MAX = 300;
  localparam int RST_MIN_CYCLES = 16;
  localparam int AXI_RST_MIN_CYCLES = 8;
  localparam int R_ASSERT = 5;
  localparam int A_ASSERT = 5;
  localparam int A_RELEASE = 5;
  localparam int K_CMD = 3;
  localparam int K_LEN = 2;
  localparam int K_DEFER = 1;
  localparam int K_SWAP = 24;
  localparam int PAUSE_ROUND_TRIP = 8;
  localparam int S_SKID = 1;
  localparam int EPOCH_LEN_FLOOR = 1024;
  localparam int MARKER_TO_SWAP_MAX = 1024;
  localparam int REBAL_CYCLES_MAX = 1024;
  // Tuples that can wait between the tin handshake and the select tags: top input register,
  // S_SKID, lane input register and lane skid entry
  localparam int SKID_DEPTH = S_SKID + 3;

  typedef longint unsigned u64_t;

  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;
  localparam longint unsigned STAT_MAX = 64'h0000_FFFF_FFFF_FFFF;

  // Binary64 images. Both zeros share one image and so does every NaN, so no key has an image
  // outside minus infinity to the largest negative denormal, plus zero to plus infinity, and the NaN.
  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] IMAGE_MINUS_INFINITY = 64'h000F_FFFF_FFFF_FFFF;
  localparam logic [63:0] IMAGE_MINUS_DENORMAL = 64'h7FFF_FFFF_FFFF_FFFE;
  localparam logic [63:0] IMAGE_ZERO = 64'h8000_0000_0000_0000;
  localparam logic [63:0] IMAGE_PLUS_INFINITY = 64'hFFF0_0000_0000_0000;
  localparam logic [63:0] IMAGE_NAN = 64'hFFF8_0000_0000_0000;

  function automatic bit float_zero(logic [63:0] key);
    return key[62:0] == '0;
  endfunction

  function automatic bit float_nan(logic [63:0] key);
    return key[62:52] == '1 && key[51:0] != '0;
  endfunction

  // Binary64 keys that compare equal and so share an image: both zeros, or two NaNs
  function automatic bit float_equal(logic [63:0] a, logic [63:0] b);
    return (float_zero(a) && float_zero(b)) || (float_nan(a) && float_nan(b));
  endfunction

  function automatic bit float_image(logic [63:0] value);
    if (value == IMAGE_NAN) return 1;
    return (value >= IMAGE_MINUS_INFINITY && value <= IMAGE_MINUS_DENORMAL) ||
           (value >= IMAGE_ZERO && value <= IMAGE_PLUS_INFINITY);
  endfunction

  // Least image at or above the value that a key has
  function automatic bit float_image_up(logic [63:0] value, output logic [63:0] image);
    image = value;
    if (value <= IMAGE_MINUS_INFINITY) image = IMAGE_MINUS_INFINITY;
    else if (value <= IMAGE_MINUS_DENORMAL) image = value;
    else if (value <= IMAGE_ZERO) image = IMAGE_ZERO;
    else if (value <= IMAGE_PLUS_INFINITY) image = value;
    else if (value <= IMAGE_NAN) image = IMAGE_NAN;
    else return 0;
    return 1;
  endfunction

  // Greatest image at or below the value that a key has
  function automatic bit float_image_down(logic [63:0] value, output logic [63:0] image);
    image = value;
    if (value >= IMAGE_NAN) image = IMAGE_NAN;
    else if (value >= IMAGE_PLUS_INFINITY) image = IMAGE_PLUS_INFINITY;
    else if (value >= IMAGE_ZERO) image = value;
    else if (value >= IMAGE_MINUS_DENORMAL) image = IMAGE_MINUS_DENORMAL;
    else if (value >= IMAGE_MINUS_INFINITY) image = value;
    else return 0;
    return 1;
  endfunction

  // Key functions
  function automatic logic [63:0] normalize(logic [63:0] key, int key_type);
    logic [63:0] value;
    logic [63:0] float_key;
    float_key = key;
    if (float_nan(key)) float_key = QUIET_NAN;
    else if (float_zero(key)) float_key = '0;
    case (key_type)
      1: value = key ^ 64'h8000_0000_0000_0000;
      2: value = float_key[63] ? ~float_key : float_key ^ 64'h8000_0000_0000_0000;
      3: value = {key[7:0], key[15:8], key[23:16], key[31:24], key[39:32], key[47:40], key[55:48], key[63:56]};
      default: value = key;
    endcase
    return value;
  endfunction

  // A binary64 image that no key has gives x, so callers check float_image or use key_near
  function automatic logic [63:0] denormalize(logic [63:0] value, int key_type);
    logic [63:0] key;
    case (key_type)
      1: key = value ^ 64'h8000_0000_0000_0000;
      2: key = !float_image(value) ? 'x : value[63] ? value ^ 64'h8000_0000_0000_0000 : ~value;
      3: key = {value[7:0], value[15:8], value[23:16], value[31:24], value[39:32], value[47:40], value[55:48], value[63:56]};
      default: key = value;
    endcase
    return key;
  endfunction

  // Key of the value, or for binary64 of the nearest image on the given side that a key has.
  // Returns 0 where no key is left on that side.
  function automatic bit key_near(logic [63:0] value, int key_type, bit upward, output logic [63:0] key);
    logic [63:0] image;
    bit found;
    image = value;
    found = 1;
    if (key_type == 2) found = upward ? float_image_up(value, image) : float_image_down(value, image);
    key = denormalize(image, key_type);
    return found;
  endfunction

  function automatic int heap_index(int level, int node);
    return (1 << level) - 1 + node;
  endfunction

  function automatic logic [63:0] uniform_splitter(int index);
    int level;
    int node;
    level = 0;
    while (heap_index(level + 1, 0) <= index) level++;
    node = index - heap_index(level, 0);
    return 64'(2 * node + 1) << (63 - level);
  endfunction

  // Normalized keys at a splitter: the splitter itself, then one less in each byte (variants 1 to 8)
  // and one more in each byte (9 to 16). A step that would wrap gives the splitter again.
  localparam int BOUNDARY_KEYS = 17;

  function automatic logic [63:0] boundary_value(logic [63:0] splitter, int variant);
    logic [63:0] step;
    if (variant == 0) return splitter;
    step = 64'd1 << (8 * ((variant - 1) % 8));
    if (variant <= 8) return (splitter >= step) ? splitter - step : splitter;
    return (splitter <= ~step) ? splitter + step : splitter;
  endfunction

  function automatic logic [15:0] pack_entry(int base, int span);
    return 16'(base) | (16'(span - 1) << 5);
  endfunction

  function automatic logic [15:0] uniform_entry(int leaf);
    return pack_entry(leaf >> 4, 1);
  endfunction

  // Round-robin offsets of one lane, five bits for each base
  typedef logic [5*PARTITIONS-1:0] offsets_t;

  function automatic logic [4:0] spray_part(offsets_t offsets, logic [15:0] entry);
    int base;
    int span;
    base = int'(entry[4:0]);
    span = int'(entry[9:5]) + 1;
    if (span == 1) return 5'(base);
    return 5'(base + int'(offsets[5*base +: 5]));
  endfunction

  function automatic offsets_t spray_step(offsets_t offsets, logic [15:0] entry);
    int base;
    int span;
    int offset;
    base = int'(entry[4:0]);
    span = int'(entry[9:5]) + 1;
    if (span == 1) return offsets;
    offset = int'(offsets[5*base +: 5]);
    offsets[5*base +: 5] = (offset + 1 == span) ? 5'd0 : 5'(offset + 1);
    return offsets;
  endfunction

  // Small generator so that runs repeat whatever the simulator's own seeding does
  class rp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next64() % u64_t'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    longint in_cycle;
    longint out_cycle;
    logic [63:0] key;
    logic [63:0] rid;
    logic [4:0] part;
  } tuple_t;

  // Sources of an epoch marker, for the rule that states its edge
  localparam int FROM_UNKNOWN = 0;
  localparam int FROM_COMMAND = 1;
  localparam int FROM_FIRST_TIMER = 2;
  localparam int FROM_NEXT_TIMER = 3;
  localparam int FROM_DEFERRED = 4;

  // What the bench knows of one epoch marker
  typedef struct {
    int source;
    longint reference_edge;
    longint gap;
    longint low;
    longint high;
    longint total;
    longint rebalance;
    bit steady;
    bit by_stats;
    bit [31:0] lane_parts [LANES];
    longint stat_last [PARTITIONS];
  } epoch_t;

  // Tuple-level reference. Tuples are checked at quiet points, once every marker up to that
  // point has been located: an epoch split by its stated edge, by LAST_TOTAL or by the
  // statistics, a swap split by the partitions that every lane put out.
  class rp_reference;
    int key_type;
    // Key type changes by tin edge: tuples up to change_from take the old type and tuples after
    // change_to the new one. Tuples between may take either, so they must take one leaf under both.
    longint change_from [$];
    longint change_to [$];
    int change_old [$];
    int change_new [$];
    logic [63:0] splitters [SPLITTERS];
    logic [15:0] tables [2][LEAVES];
    bit count_sel;
    bit table_sel;
    offsets_t offsets [LANES];
    bit clear_pending [LANES];
    longint unsigned counts [LANES][2][LEAVES];
    longint unsigned stats [2][PARTITIONS];
    longint unsigned last_total;
    int epochs;
    int swaps;

    tuple_t tuples [LANES][$];
    int position [LANES];
    int last_cut [LANES];
    epoch_t epoch_queue [$];
    longint swap_cut_cycle [$];
    longint epoch_cut_cycle [$];

    int errors;
    int reported;
    string context_name;

    function new();
      reset();
      errors = 0;
      reported = 0;
      context_name = "";
    endfunction

    function void fail(string text);
      errors++;
      if (reported < 40) $display("BENCH FAIL %s: %s", context_name, text);
      reported++;
    endfunction

    function void reset();
      key_type = 0;
      change_from.delete();
      change_to.delete();
      change_old.delete();
      change_new.delete();
      for (int i = 0; i < SPLITTERS; i++) splitters[i] = uniform_splitter(i);
      for (int i = 0; i < LEAVES; i++) begin
        tables[0][i] = uniform_entry(i);
        tables[1][i] = uniform_entry(i);
      end
      count_sel = 0;
      table_sel = 0;
      for (int j = 0; j < LANES; j++) begin
        offsets[j] = '0;
        clear_pending[j] = 0;
        for (int i = 0; i < LEAVES; i++) begin
          counts[j][0][i] = 0;
          counts[j][1][i] = 0;
        end
        tuples[j].delete();
        position[j] = 0;
        last_cut[j] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        stats[0][p] = 0;
        stats[1][p] = 0;
      end
      last_total = 0;
      epochs = 0;
      swaps = 0;
      epoch_queue.delete();
      swap_cut_cycle.delete();
      epoch_cut_cycle.delete();
    endfunction

    function void change_type(int new_type, longint from, longint to);
      change_from.push_back(from);
      change_to.push_back(to);
      change_old.push_back(key_type);
      change_new.push_back(new_type);
      key_type = new_type;
    endfunction

    // Key type of a tuple by its tin edge; other is the old type inside a change, else -1
    function int type_at(longint in_cycle, output int other);
      other = -1;
      for (int c = change_from.size() - 1; c >= 0; c--) begin
        if (in_cycle > change_to[c]) return change_new[c];
        if (in_cycle > change_from[c]) begin
          other = change_old[c];
          return change_new[c];
        end
      end
      return (change_old.size() > 0) ? change_old[0] : key_type;
    endfunction

    function int leaf_of_tuple(tuple_t t);
      int other;
      return leaf_of_type(t.key, type_at(t.in_cycle, other));
    endfunction

    function int leaf_of(logic [63:0] key);
      return leaf_of_type(key, key_type);
    endfunction

    function int leaf_of_type(logic [63:0] key, int kt);
      logic [63:0] value;
      int node;
      value = normalize(key, kt);
      node = 0;
      for (int level = 0; level < 9; level++) begin
        node = 2 * node + ((value >= splitters[heap_index(level, node)]) ? 1 : 0);
      end
      return node;
    endfunction

    // A key of the given leaf under the current splitters and key type. Returns 0 where the leaf
    // is empty, for binary64 also where it holds only images that no key has.
    function bit key_in_leaf(int leaf, longint unsigned noise, output logic [63:0] key);
      logic [63:0] low;
      logic [63:0] high;
      logic [63:0] splitter;
      logic [63:0] value;
      int node;
      bit right;
      key = 'x;
      low = '0;
      high = '1;
      node = 0;
      for (int level = 0; level < 9; level++) begin
        right = leaf[8 - level];
        splitter = splitters[heap_index(level, node)];
        if (right) begin
          if (splitter > low) low = splitter;
        end else begin
          if (splitter == 0) return 0;
          if (splitter - 1 < high) high = splitter - 1;
        end
        node = 2 * node + int'(right);
      end
      if (key_type == 2) begin
        if (!float_image_up(low, low) || !float_image_down(high, high)) return 0;
      end
      if (low > high) return 0;
      if (high - low == '1) value = noise;
      else value = low + (noise % (high - low + 1));
      // Inside the range, an image that no key has moves up to the next one, which is in range too
      if (key_type == 2) void'(float_image_up(value, value));
      key = denormalize(value, key_type);
      return 1;
    endfunction

    // Rebalancer cut, by division
    function void build_table(longint unsigned merged [LEAVES], output logic [15:0] entries [LEAVES],
                              output longint unsigned total);
      longint unsigned prefix;
      longint unsigned base;
      longint unsigned last;
      total = 0;
      for (int i = 0; i < LEAVES; i++) total += merged[i];
      prefix = 0;
      for (int i = 0; i < LEAVES; i++) begin
        if (total == 0) begin
          entries[i] = uniform_entry(i);
        end else begin
          base = (32 * prefix) / total;
          if (base > 31) base = 31;
          if (merged[i] > 0) begin
            last = (32 * (prefix + merged[i] - 1)) / total;
            if (last > 31) last = 31;
          end else begin
            last = base;
          end
          entries[i] = pack_entry(int'(base), int'(last - base + 1));
        end
        prefix += merged[i];
      end
    endfunction

    // One tuple on the reference, with its selects
    function void send(int lane, int index, bit tsel);
      tuple_t t;
      int leaf;
      int kt;
      int other;
      logic [15:0] entry;
      logic [4:0] part;
      t = tuples[lane][index];
      kt = type_at(t.in_cycle, other);
      leaf = leaf_of_type(t.key, kt);
      if (other >= 0 && leaf_of_type(t.key, other) != leaf) begin
        fail($sformatf("lane %0d tuple %0d (in %0d) key %h entered while the key type changed from %0d to %0d, and takes leaf %0d under the one and %0d under the other",
                       lane, index, t.in_cycle, t.key, other, kt, leaf_of_type(t.key, other), leaf));
      end
      if (counts[lane][count_sel][leaf] < COUNT_MAX) counts[lane][count_sel][leaf]++;
      if (clear_pending[lane]) offsets[lane] = '0;
      clear_pending[lane] = 0;
      entry = tables[tsel][leaf];
      part = spray_part(offsets[lane], entry);
      offsets[lane] = spray_step(offsets[lane], entry);
      if (stats[count_sel][part] < STAT_MAX) stats[count_sel][part]++;
      if (part !== t.part) begin
        fail($sformatf("lane %0d tuple %0d (in %0d, out %0d) key %h leaf %0d entry base %0d span %0d: part expected %0d, seen %0d",
                       lane, index, t.in_cycle, t.out_cycle, t.key, leaf, entry[4:0], int'(entry[9:5]) + 1, part, t.part));
      end
    endfunction

    // First tuple in [from, to) whose part differs, with the old table up to cut and the new
    // table from cut on (cleared there). Returns to when all match.
    function int first_mismatch(int lane, int from, int cut, int to, bit old_sel);
      offsets_t work;
      bit clear;
      int leaf;
      logic [15:0] entry;
      work = offsets[lane];
      clear = clear_pending[lane];
      for (int i = from; i < to; i++) begin
        leaf = leaf_of_tuple(tuples[lane][i]);
        if (i == cut) clear = 1;
        if (clear) work = '0;
        clear = 0;
        entry = (i < cut) ? tables[old_sel][leaf] : tables[!old_sel][leaf];
        if (spray_part(work, entry) !== tuples[lane][i].part) return i;
        work = spray_step(work, entry);
      end
      return to;
    endfunction

    function int count_before(int lane, longint cycle);
      int n;
      n = 0;
      while (n < tuples[lane].size() && tuples[lane][n].in_cycle < cycle) n++;
      return n;
    endfunction

    function bit clean_at(int lane, int index);
      // A tuple that left at the nominal latency waited nowhere, so it entered lane cycle 0
      // one cycle after its handshake.
      if (index < 0 || index >= tuples[lane].size()) return 1;
      return (tuples[lane][index].out_cycle - tuples[lane][index].in_cycle) <= TUPLE_LATENCY;
    endfunction

    // Edge given by the marker rule, -1 where the rule, its offset or the edge it counts from is unknown
    function longint stated_edge(epoch_t e);
      case (e.source)
        FROM_COMMAND: return (K_CMD >= 0 && e.reference_edge >= 0) ? e.reference_edge + K_CMD : -1;
        FROM_FIRST_TIMER: return (K_LEN >= 0 && e.reference_edge >= 0) ? e.reference_edge + K_LEN + e.gap : -1;
        FROM_NEXT_TIMER: return (epoch_cut_cycle.size() > 0 && epoch_cut_cycle[$] >= 0) ? epoch_cut_cycle[$] + e.gap : -1;
        FROM_DEFERRED: return (swap_cut_cycle.size() > 0 && swap_cut_cycle[$] >= 0) ? swap_cut_cycle[$] + K_DEFER : -1;
        default: return -1;
      endcase
    endfunction

    // Epoch split of every lane, from the statistics, LAST_TOTAL or the stated edge. The edge is
    // returned where one cycle fits, else -1.
    function bit epoch_cuts(int k, output int cut [LANES], output longint edge_found);
      epoch_t e;
      longint sum;
      longint first;
      longint last;
      longint stated;
      int unclean;
      int unclean_lane;
      e = epoch_queue[k];
      edge_found = -1;

      if (e.by_stats) begin
        for (int j = 0; j < LANES; j++) begin
          sum = 0;
          for (int p = 0; p < PARTITIONS; p++) if (e.lane_parts[j][p]) sum += e.stat_last[p];
          cut[j] = last_cut[j] + int'(sum);
          if (cut[j] > tuples[j].size()) begin
            fail($sformatf("epoch %0d: statistics give lane %0d %0d tuples, it sent %0d",
                           epochs + 1, j, sum, tuples[j].size() - last_cut[j]));
            return 0;
          end
        end

        // One edge must fit every lane, each split early by at most the tuples that can wait
        first = -1;
        for (longint c = e.low; c <= e.high && first < 0; c++) begin
          unclean = 0;
          for (int j = 0; j < LANES; j++) begin
            if (cut[j] > count_before(j, c) || cut[j] < count_before(j, c) - SKID_DEPTH) unclean++;
          end
          if (unclean == 0) first = c;
        end
        if (first < 0) fail($sformatf("epoch %0d: the statistics split the lanes at no single edge from %0d to %0d",
                                      epochs + 1, e.low, e.high));
        return 1;
      end

      first = -1;
      last = -1;
      if (e.total >= 0) begin
        for (longint c = e.low; c <= e.high; c++) begin
          sum = 0;
          for (int j = 0; j < LANES; j++) sum += count_before(j, c) - last_cut[j];
          if (sum == e.total) begin
            if (first < 0) first = c;
            last = c;
          end
        end
        if (first < 0) begin
          // A lane that waited across the edge may split up to SKID_DEPTH tuples early
          first = -1;
        end
      end else begin
        stated = stated_edge(e);
        if (stated < 0) begin
          fail($sformatf("epoch %0d: neither its edge nor LAST_TOTAL is known", epochs + 1));
          return 0;
        end
        first = stated;
        last = stated;
      end

      if (first >= 0) begin
        for (int j = 0; j < LANES; j++) cut[j] = count_before(j, first);
        if (first == last) edge_found = first;
        return 1;
      end

      // No single edge fits: allow one lane that waited in the skid buffer to split early
      for (longint c = e.low; c <= e.high; c++) begin
        unclean = 0;
        unclean_lane = 0;
        sum = 0;
        for (int j = 0; j < LANES; j++) begin
          cut[j] = count_before(j, c);
          sum += cut[j] - last_cut[j];
          if (!clean_at(j, cut[j] - 1) || !clean_at(j, cut[j])) begin
            unclean++;
            unclean_lane = j;
          end
        end
        if (unclean == 1 && sum > e.total && sum - e.total <= SKID_DEPTH) begin
          cut[unclean_lane] -= int'(sum - e.total);
          if (cut[unclean_lane] >= last_cut[unclean_lane]) begin
            $display("NOTE %s: epoch %0d at edge %0d, lane %0d split %0d tuples early after waiting",
                     context_name, epochs + 1, c, unclean_lane, sum - e.total);
            edge_found = c;
            return 1;
          end
        end
      end
      fail($sformatf("epoch %0d: LAST_TOTAL %0d fits no split from edge %0d to %0d", epochs + 1, e.total, e.low, e.high));
      for (longint c = e.low; c <= e.high; c += 4) begin
        string line;
        sum = 0;
        line = "";
        for (int j = 0; j < LANES; j++) begin
          sum += count_before(j, c) - last_cut[j];
          line = {line, $sformatf(" %0d%s", count_before(j, c) - last_cut[j],
                                  (clean_at(j, count_before(j, c) - 1) && clean_at(j, count_before(j, c))) ? "" : "*")};
        end
        $display("NOTE %s: edge %0d sum %0d lanes%s", context_name, c, sum, line);
      end
      return 0;
    endfunction

    // The stated rule against the located split, lane by lane where the lane waited nowhere
    function void check_stated(int k, int cut [LANES], longint edge_found);
      epoch_t e;
      longint stated;
      int expected;
      string source_name;
      e = epoch_queue[k];
      case (e.source)
        FROM_COMMAND: source_name = "EPOCH_CMD";
        FROM_FIRST_TIMER: source_name = "first timer";
        FROM_NEXT_TIMER: source_name = "next timer";
        FROM_DEFERRED: source_name = "deferred";
        default: source_name = "unknown source";
      endcase
      if (edge_found >= 0) begin
        case (e.source)
          FROM_COMMAND: if (e.reference_edge >= 0) $display("NOTE %s: epoch %0d (%s) at tin edge %0d, %0d after bvalid",
                                                            context_name, epochs + 1, source_name, edge_found, edge_found - e.reference_edge);
          FROM_FIRST_TIMER: if (e.reference_edge >= 0) $display("NOTE %s: epoch %0d (%s) at tin edge %0d, %0d after bvalid less L_eff",
                                                                context_name, epochs + 1, source_name, edge_found, edge_found - e.reference_edge - e.gap);
          FROM_NEXT_TIMER: if (epoch_cut_cycle.size() > 0 && epoch_cut_cycle[$] >= 0) $display("NOTE %s: epoch %0d (%s) at tin edge %0d, %0d after the last epoch",
                                                                context_name, epochs + 1, source_name, edge_found, edge_found - epoch_cut_cycle[$]);
          FROM_DEFERRED: if (swap_cut_cycle.size() > 0 && swap_cut_cycle[$] >= 0) $display("NOTE %s: epoch %0d (%s) at tin edge %0d, %0d after the swap",
                                                                context_name, epochs + 1, source_name, edge_found, edge_found - swap_cut_cycle[$]);
          default: $display("NOTE %s: epoch %0d at tin edge %0d", context_name, epochs + 1, edge_found);
        endcase
      end
      stated = stated_edge(e);
      if (stated < 0) return;
      for (int j = 0; j < LANES; j++) begin
        expected = count_before(j, stated);
        if (expected != cut[j] && clean_at(j, cut[j] - 1) && clean_at(j, cut[j]) && clean_at(j, expected - 1) && clean_at(j, expected)) begin
          fail($sformatf("epoch %0d (%s): stated tin edge %0d puts lane %0d's split at tuple %0d, seen at %0d",
                         epochs + 1, source_name, stated, j, expected, cut[j]));
        end
      end
    endfunction

    function void close_epoch(longint observed_total);
      longint unsigned merged [LEAVES];
      logic [15:0] entries [LEAVES];
      longint unsigned total;
      for (int i = 0; i < LEAVES; i++) begin
        merged[i] = 0;
        for (int j = 0; j < LANES; j++) begin
          merged[i] += counts[j][count_sel][i];
          counts[j][count_sel][i] = 0;
        end
      end
      build_table(merged, entries, total);
      for (int i = 0; i < LEAVES; i++) tables[!table_sel][i] = entries[i];
      last_total = total;
      if (observed_total >= 0 && longint'(total) != observed_total) begin
        fail($sformatf("epoch %0d: LAST_TOTAL expected %0d, seen %0d", epochs + 1, total, observed_total));
      end
      count_sel = !count_sel;
      for (int p = 0; p < PARTITIONS; p++) stats[count_sel][p] = 0;
      epochs++;
    endfunction

    // Swap split of one lane: the candidates whose partitions match every output
    function void swap_candidates(int lane, int from, int to, ref int candidates [$]);
      int old_end;
      candidates.delete();
      old_end = first_mismatch(lane, from, to, to, table_sel);
      for (int s = old_end; s >= from; s--) begin
        if (first_mismatch(lane, from, s, to, table_sel) == to) candidates.push_back(s);
      end
    endfunction

    function longint boundary_low(int lane, int s);
      return (s == 0) ? -64'sd1000000000 : tuples[lane][s - 1].in_cycle + 1;
    endfunction

    function longint boundary_high(int lane, int s);
      return (s >= tuples[lane].size()) ? 64'sd1000000000000 : tuples[lane][s].in_cycle;
    endfunction

    function void do_swap(int limit [LANES], bit check_edge);
      int candidates [LANES][$];
      int cut [LANES];
      longint best_cycle;
      int best_cover;
      int best_clean;
      int covering;
      int clean_covering;
      longint edge_cycle;
      bit covered;
      bit clean;
      bit ok;

      ok = 1;
      for (int j = 0; j < LANES; j++) begin
        swap_candidates(j, position[j], limit[j], candidates[j]);
        if (candidates[j].size() == 0) begin
          ok = 0;
          report_swap_miss(j, position[j], limit[j]);
        end
      end
      if (!ok) begin
        for (int j = 0; j < LANES; j++) begin
          while (position[j] < limit[j]) begin
            send(j, position[j], table_sel);
            position[j]++;
          end
        end
        table_sel = !table_sel;
        swaps++;
        for (int j = 0; j < LANES; j++) clear_pending[j] = 1;
        swap_cut_cycle.push_back(-1);
        return;
      end

      // One edge that fits the most lanes that waited nowhere at the split, then the most lanes,
      // tried at every start and end of a lane's interval. Lanes that waited may split off the
      // edge and must not outvote the others.
      best_cycle = -1;
      best_cover = -1;
      best_clean = -1;
      for (int j = 0; j < LANES; j++) begin
        for (int c = 0; c < candidates[j].size(); c++) begin
          for (int side = 0; side < 2; side++) begin
            edge_cycle = side ? boundary_high(j, candidates[j][c]) : boundary_low(j, candidates[j][c]);
            if (edge_cycle > 64'sd100000000000 || edge_cycle < 0) continue;
            covering = 0;
            clean_covering = 0;
            for (int m = 0; m < LANES; m++) begin
              covered = 0;
              clean = 0;
              for (int d = 0; d < candidates[m].size(); d++) begin
                if (boundary_low(m, candidates[m][d]) <= edge_cycle && edge_cycle <= boundary_high(m, candidates[m][d])) begin
                  covered = 1;
                  if (clean_at(m, candidates[m][d] - 1) && clean_at(m, candidates[m][d])) clean = 1;
                end
              end
              if (covered) covering++;
              if (clean) clean_covering++;
            end
            if (clean_covering > best_clean || (clean_covering == best_clean && covering > best_cover)) begin
              best_clean = clean_covering;
              best_cover = covering;
              best_cycle = edge_cycle;
            end
          end
        end
      end

      for (int j = 0; j < LANES; j++) begin
        cut[j] = candidates[j][0];
        for (int d = 0; d < candidates[j].size(); d++) begin
          if (boundary_low(j, candidates[j][d]) <= best_cycle && best_cycle <= boundary_high(j, candidates[j][d])) begin
            cut[j] = candidates[j][d];
          end
        end
        if (check_edge && best_cycle >= 0 && !(boundary_low(j, cut[j]) <= best_cycle && best_cycle <= boundary_high(j, cut[j]))) begin
          if (clean_at(j, cut[j] - 1) && clean_at(j, cut[j])) begin
            fail($sformatf("swap %0d: lane %0d splits at tin edges %0d to %0d, other lanes at %0d",
                           swaps + 1, j, boundary_low(j, cut[j]), boundary_high(j, cut[j]), best_cycle));
          end
        end
      end
      begin
        longint low_edge;
        longint high_edge;
        low_edge = -64'sd1000000000;
        high_edge = 64'sd1000000000000;
        for (int j = 0; j < LANES; j++) begin
          if (boundary_low(j, cut[j]) > low_edge) low_edge = boundary_low(j, cut[j]);
          if (boundary_high(j, cut[j]) < high_edge) high_edge = boundary_high(j, cut[j]);
        end
        swap_cut_cycle.push_back((low_edge == high_edge) ? high_edge : -1);
      end

      for (int j = 0; j < LANES; j++) begin
        while (position[j] < cut[j]) begin
          send(j, position[j], table_sel);
          position[j]++;
        end
        clear_pending[j] = 1;
        while (position[j] < limit[j]) begin
          send(j, position[j], !table_sel);
          position[j]++;
        end
      end
      table_sel = !table_sel;
      swaps++;
    endfunction

    function void report_swap_miss(int lane, int from, int to);
      int old_end;
      int best;
      int best_reach;
      int reach;
      old_end = first_mismatch(lane, from, to, to, table_sel);
      best = from;
      best_reach = -1;
      for (int s = old_end; s >= from; s--) begin
        reach = first_mismatch(lane, from, s, to, table_sel);
        if (reach > best_reach) begin
          best_reach = reach;
          best = s;
        end
      end
      fail($sformatf("swap %0d: lane %0d fits no split between tuples %0d and %0d; best split at %0d still differs at tuple %0d",
                     swaps + 1, lane, from, to, best, best_reach));
      if (best_reach < to) begin
        context_name = {context_name, " (detail)"};
        void'(detail_at(lane, from, best, best_reach));
        context_name = context_name.substr(0, context_name.len() - 10);
      end
    endfunction

    function bit detail_at(int lane, int from, int cut, int index);
      offsets_t work;
      bit clear;
      int leaf;
      logic [15:0] entry;
      work = offsets[lane];
      clear = clear_pending[lane];
      for (int i = from; i <= index; i++) begin
        leaf = leaf_of_tuple(tuples[lane][i]);
        if (i == cut) clear = 1;
        if (clear) work = '0;
        clear = 0;
        entry = (i < cut) ? tables[table_sel][leaf] : tables[!table_sel][leaf];
        if (i == index) begin
          fail($sformatf("lane %0d tuple %0d (in %0d, out %0d) key %h leaf %0d entry base %0d span %0d: part expected %0d, seen %0d",
                         lane, i, tuples[lane][i].in_cycle, tuples[lane][i].out_cycle, tuples[lane][i].key, leaf,
                         entry[4:0], int'(entry[9:5]) + 1, spray_part(work, entry), tuples[lane][i].part));
        end
        work = spray_step(work, entry);
      end
      return 1;
    endfunction

    // Bring the reference up to the last tuple. Every marker must have been recorded, with
    // the swap of every epoch already issued.
    function void catch_up(int epoch_total, int swap_total);
      int cut [LANES];
      int next_cut [LANES];
      int limit [LANES];
      longint edge_found;
      longint next_edge;
      int new_epochs;
      new_epochs = epoch_total - epochs;
      if (new_epochs != epoch_queue.size()) begin
        fail($sformatf("%0d new epoch markers counted, %0d recorded by the bench", new_epochs, epoch_queue.size()));
        return;
      end
      if (swap_total - swaps != new_epochs) begin
        fail($sformatf("%0d new epoch markers but %0d new swap markers at a quiet point", new_epochs, swap_total - swaps));
        return;
      end

      for (int k = 0; k < new_epochs; k++) begin
        if (k == 0) begin
          if (!epoch_cuts(0, cut, edge_found)) return;
        end else begin
          cut = next_cut;
          edge_found = next_edge;
        end
        check_stated(k, cut, edge_found);
        for (int j = 0; j < LANES; j++) begin
          while (position[j] < cut[j]) begin
            send(j, position[j], table_sel);
            position[j]++;
          end
        end
        close_epoch(epoch_queue[k].total);
        for (int j = 0; j < LANES; j++) last_cut[j] = cut[j];
        epoch_cut_cycle.push_back(edge_found);

        if (k + 1 < new_epochs) begin
          if (!epoch_cuts(k + 1, next_cut, next_edge)) return;
          limit = next_cut;
        end else begin
          for (int j = 0; j < LANES; j++) limit[j] = tuples[j].size();
        end
        do_swap(limit, 1);
        if (edge_found >= 0 && swap_cut_cycle[$] >= 0) begin
          $display("NOTE %s: swap %0d at tin edge %0d, %0d after its epoch, REBAL_CYCLES %0d", context_name, swaps,
                   swap_cut_cycle[$], swap_cut_cycle[$] - edge_found, epoch_queue[k].rebalance);
          if (epoch_queue[k].steady && swap_cut_cycle[$] - edge_found > MARKER_TO_SWAP_MAX) begin
            fail($sformatf("swap %0d: %0d cycles after its epoch, above %0d", swaps, swap_cut_cycle[$] - edge_found, MARKER_TO_SWAP_MAX));
          end
          if (K_SWAP >= 0 && epoch_queue[k].steady && epoch_queue[k].rebalance >= 0 &&
              swap_cut_cycle[$] != edge_found + K_SWAP + epoch_queue[k].rebalance) begin
            fail($sformatf("swap %0d at tin edge %0d, the rule gives %0d", swaps, swap_cut_cycle[$],
                           edge_found + K_SWAP + epoch_queue[k].rebalance));
          end
        end
      end
      epoch_queue.delete();

      for (int j = 0; j < LANES; j++) begin
        while (position[j] < tuples[j].size()) begin
          send(j, position[j], table_sel);
          position[j]++;
        end
      end
    endfunction

    function longint unsigned stat_current(int p);
      return stats[count_sel][p];
    endfunction

    function longint unsigned stat_last(int p);
      return stats[!count_sel][p];
    endfunction
  endclass

endpackage
