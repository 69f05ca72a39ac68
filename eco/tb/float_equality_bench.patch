diff --git a/tb/rp_tb_pkg.sv b/tb/rp_tb_pkg.sv
index b8596f2..9abd8b1 100644
--- a/tb/rp_tb_pkg.sv
+++ b/tb/rp_tb_pkg.sv
@@ -68,29 +68,98 @@ package rp_tb_pkg;
   localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;
   localparam longint unsigned STAT_MAX = 64'h0000_FFFF_FFFF_FFFF;
 
+  // Binary64 images. Both zeros share one image and so does every NaN, so no key has an image
+  // outside minus infinity to the largest negative denormal, plus zero to plus infinity, and the NaN.
+  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
+  localparam logic [63:0] IMAGE_MINUS_INFINITY = 64'h000F_FFFF_FFFF_FFFF;
+  localparam logic [63:0] IMAGE_MINUS_DENORMAL = 64'h7FFF_FFFF_FFFF_FFFE;
+  localparam logic [63:0] IMAGE_ZERO = 64'h8000_0000_0000_0000;
+  localparam logic [63:0] IMAGE_PLUS_INFINITY = 64'hFFF0_0000_0000_0000;
+  localparam logic [63:0] IMAGE_NAN = 64'hFFF8_0000_0000_0000;
+
+  function automatic bit float_zero(logic [63:0] key);
+    return key[62:0] == '0;
+  endfunction
+
+  function automatic bit float_nan(logic [63:0] key);
+    return key[62:52] == '1 && key[51:0] != '0;
+  endfunction
+
+  // Binary64 keys that compare equal and so share an image: both zeros, or two NaNs
+  function automatic bit float_equal(logic [63:0] a, logic [63:0] b);
+    return (float_zero(a) && float_zero(b)) || (float_nan(a) && float_nan(b));
+  endfunction
+
+  function automatic bit float_image(logic [63:0] value);
+    if (value == IMAGE_NAN) return 1;
+    return (value >= IMAGE_MINUS_INFINITY && value <= IMAGE_MINUS_DENORMAL) ||
+           (value >= IMAGE_ZERO && value <= IMAGE_PLUS_INFINITY);
+  endfunction
+
+  // Least image at or above the value that a key has
+  function automatic bit float_image_up(logic [63:0] value, output logic [63:0] image);
+    image = value;
+    if (value <= IMAGE_MINUS_INFINITY) image = IMAGE_MINUS_INFINITY;
+    else if (value <= IMAGE_MINUS_DENORMAL) image = value;
+    else if (value <= IMAGE_ZERO) image = IMAGE_ZERO;
+    else if (value <= IMAGE_PLUS_INFINITY) image = value;
+    else if (value <= IMAGE_NAN) image = IMAGE_NAN;
+    else return 0;
+    return 1;
+  endfunction
+
+  // Greatest image at or below the value that a key has
+  function automatic bit float_image_down(logic [63:0] value, output logic [63:0] image);
+    image = value;
+    if (value >= IMAGE_NAN) image = IMAGE_NAN;
+    else if (value >= IMAGE_PLUS_INFINITY) image = IMAGE_PLUS_INFINITY;
+    else if (value >= IMAGE_ZERO) image = value;
+    else if (value >= IMAGE_MINUS_DENORMAL) image = IMAGE_MINUS_DENORMAL;
+    else if (value >= IMAGE_MINUS_INFINITY) image = value;
+    else return 0;
+    return 1;
+  endfunction
+
   // Key functions
   function automatic logic [63:0] normalize(logic [63:0] key, int key_type);
     logic [63:0] value;
+    logic [63:0] float_key;
+    float_key = key;
+    if (float_nan(key)) float_key = QUIET_NAN;
+    else if (float_zero(key)) float_key = '0;
     case (key_type)
       1: value = key ^ 64'h8000_0000_0000_0000;
-      2: value = key[63] ? ~key : key ^ 64'h8000_0000_0000_0000;
+      2: value = float_key[63] ? ~float_key : float_key ^ 64'h8000_0000_0000_0000;
       3: value = {key[7:0], key[15:8], key[23:16], key[31:24], key[39:32], key[47:40], key[55:48], key[63:56]};
       default: value = key;
     endcase
     return value;
   endfunction
 
+  // A binary64 image that no key has gives x, so callers check float_image or use key_near
   function automatic logic [63:0] denormalize(logic [63:0] value, int key_type);
     logic [63:0] key;
     case (key_type)
       1: key = value ^ 64'h8000_0000_0000_0000;
-      2: key = value[63] ? value ^ 64'h8000_0000_0000_0000 : ~value;
+      2: key = !float_image(value) ? 'x : value[63] ? value ^ 64'h8000_0000_0000_0000 : ~value;
       3: key = {value[7:0], value[15:8], value[23:16], value[31:24], value[39:32], value[47:40], value[55:48], value[63:56]};
       default: key = value;
     endcase
     return key;
   endfunction
 
+  // Key of the value, or for binary64 of the nearest image on the given side that a key has.
+  // Returns 0 where no key is left on that side.
+  function automatic bit key_near(logic [63:0] value, int key_type, bit upward, output logic [63:0] key);
+    logic [63:0] image;
+    bit found;
+    image = value;
+    found = 1;
+    if (key_type == 2) found = upward ? float_image_up(value, image) : float_image_down(value, image);
+    key = denormalize(image, key_type);
+    return found;
+  endfunction
+
   function automatic int heap_index(int level, int node);
     return (1 << level) - 1 + node;
   endfunction
@@ -208,6 +277,12 @@ package rp_tb_pkg;
   // statistics, a swap split by the partitions that every lane put out.
   class rp_reference;
     int key_type;
+    // Key type changes by tin edge: tuples up to change_from take the old type and tuples after
+    // change_to the new one. Tuples between may take either, so they must take one leaf under both.
+    longint change_from [$];
+    longint change_to [$];
+    int change_old [$];
+    int change_new [$];
     logic [63:0] splitters [SPLITTERS];
     logic [15:0] tables [2][LEAVES];
     bit count_sel;
@@ -246,6 +321,10 @@ package rp_tb_pkg;
 
     function void reset();
       key_type = 0;
+      change_from.delete();
+      change_to.delete();
+      change_old.delete();
+      change_new.delete();
       for (int i = 0; i < SPLITTERS; i++) splitters[i] = uniform_splitter(i);
       for (int i = 0; i < LEAVES; i++) begin
         tables[0][i] = uniform_entry(i);
@@ -276,10 +355,40 @@ package rp_tb_pkg;
       epoch_cut_cycle.delete();
     endfunction
 
+    function void change_type(int new_type, longint from, longint to);
+      change_from.push_back(from);
+      change_to.push_back(to);
+      change_old.push_back(key_type);
+      change_new.push_back(new_type);
+      key_type = new_type;
+    endfunction
+
+    // Key type of a tuple by its tin edge; other is the old type inside a change, else -1
+    function int type_at(longint in_cycle, output int other);
+      other = -1;
+      for (int c = change_from.size() - 1; c >= 0; c--) begin
+        if (in_cycle > change_to[c]) return change_new[c];
+        if (in_cycle > change_from[c]) begin
+          other = change_old[c];
+          return change_new[c];
+        end
+      end
+      return (change_old.size() > 0) ? change_old[0] : key_type;
+    endfunction
+
+    function int leaf_of_tuple(tuple_t t);
+      int other;
+      return leaf_of_type(t.key, type_at(t.in_cycle, other));
+    endfunction
+
     function int leaf_of(logic [63:0] key);
+      return leaf_of_type(key, key_type);
+    endfunction
+
+    function int leaf_of_type(logic [63:0] key, int kt);
       logic [63:0] value;
       int node;
-      value = normalize(key, key_type);
+      value = normalize(key, kt);
       node = 0;
       for (int level = 0; level < 9; level++) begin
         node = 2 * node + ((value >= splitters[heap_index(level, node)]) ? 1 : 0);
@@ -287,14 +396,16 @@ package rp_tb_pkg;
       return node;
     endfunction
 
-    // A key of the given leaf under the current splitters and key type, or x where the leaf is empty
-    function logic [63:0] key_in_leaf(int leaf, longint unsigned noise);
+    // A key of the given leaf under the current splitters and key type. Returns 0 where the leaf
+    // is empty, for binary64 also where it holds only images that no key has.
+    function bit key_in_leaf(int leaf, longint unsigned noise, output logic [63:0] key);
       logic [63:0] low;
       logic [63:0] high;
       logic [63:0] splitter;
       logic [63:0] value;
       int node;
       bit right;
+      key = 'x;
       low = '0;
       high = '1;
       node = 0;
@@ -304,15 +415,21 @@ package rp_tb_pkg;
         if (right) begin
           if (splitter > low) low = splitter;
         end else begin
-          if (splitter == 0) return 'x;
+          if (splitter == 0) return 0;
           if (splitter - 1 < high) high = splitter - 1;
         end
         node = 2 * node + int'(right);
       end
-      if (low > high) return 'x;
+      if (key_type == 2) begin
+        if (!float_image_up(low, low) || !float_image_down(high, high)) return 0;
+      end
+      if (low > high) return 0;
       if (high - low == '1) value = noise;
       else value = low + (noise % (high - low + 1));
-      return denormalize(value, key_type);
+      // Inside the range, an image that no key has moves up to the next one, which is in range too
+      if (key_type == 2) void'(float_image_up(value, value));
+      key = denormalize(value, key_type);
+      return 1;
     endfunction
 
     // Rebalancer cut, by division
@@ -346,10 +463,17 @@ package rp_tb_pkg;
     function void send(int lane, int index, bit tsel);
       tuple_t t;
       int leaf;
+      int kt;
+      int other;
       logic [15:0] entry;
       logic [4:0] part;
       t = tuples[lane][index];
-      leaf = leaf_of(t.key);
+      kt = type_at(t.in_cycle, other);
+      leaf = leaf_of_type(t.key, kt);
+      if (other >= 0 && leaf_of_type(t.key, other) != leaf) begin
+        fail($sformatf("lane %0d tuple %0d (in %0d) key %h entered while the key type changed from %0d to %0d, and takes leaf %0d under the one and %0d under the other",
+                       lane, index, t.in_cycle, t.key, other, kt, leaf_of_type(t.key, other), leaf));
+      end
       if (counts[lane][count_sel][leaf] < COUNT_MAX) counts[lane][count_sel][leaf]++;
       if (clear_pending[lane]) offsets[lane] = '0;
       clear_pending[lane] = 0;
@@ -373,7 +497,7 @@ package rp_tb_pkg;
       work = offsets[lane];
       clear = clear_pending[lane];
       for (int i = from; i < to; i++) begin
-        leaf = leaf_of(tuples[lane][i].key);
+        leaf = leaf_of_tuple(tuples[lane][i]);
         if (i == cut) clear = 1;
         if (clear) work = '0;
         clear = 0;
@@ -600,9 +724,12 @@ package rp_tb_pkg;
       int cut [LANES];
       longint best_cycle;
       int best_cover;
+      int best_clean;
       int covering;
+      int clean_covering;
       longint edge_cycle;
       bit covered;
+      bit clean;
       bit ok;
 
       ok = 1;
@@ -627,23 +754,33 @@ package rp_tb_pkg;
         return;
       end
 
-      // One edge that fits the most lanes, tried at every start and end of a lane's interval
+      // One edge that fits the most lanes that waited nowhere at the split, then the most lanes,
+      // tried at every start and end of a lane's interval. Lanes that waited may split off the
+      // edge and must not outvote the others.
       best_cycle = -1;
       best_cover = -1;
+      best_clean = -1;
       for (int j = 0; j < LANES; j++) begin
         for (int c = 0; c < candidates[j].size(); c++) begin
           for (int side = 0; side < 2; side++) begin
             edge_cycle = side ? boundary_high(j, candidates[j][c]) : boundary_low(j, candidates[j][c]);
             if (edge_cycle > 64'sd100000000000 || edge_cycle < 0) continue;
             covering = 0;
+            clean_covering = 0;
             for (int m = 0; m < LANES; m++) begin
               covered = 0;
+              clean = 0;
               for (int d = 0; d < candidates[m].size(); d++) begin
-                if (boundary_low(m, candidates[m][d]) <= edge_cycle && edge_cycle <= boundary_high(m, candidates[m][d])) covered = 1;
+                if (boundary_low(m, candidates[m][d]) <= edge_cycle && edge_cycle <= boundary_high(m, candidates[m][d])) begin
+                  covered = 1;
+                  if (clean_at(m, candidates[m][d] - 1) && clean_at(m, candidates[m][d])) clean = 1;
+                end
               end
               if (covered) covering++;
+              if (clean) clean_covering++;
             end
-            if (covering > best_cover) begin
+            if (clean_covering > best_clean || (clean_covering == best_clean && covering > best_cover)) begin
+              best_clean = clean_covering;
               best_cover = covering;
               best_cycle = edge_cycle;
             end
@@ -724,7 +861,7 @@ package rp_tb_pkg;
       work = offsets[lane];
       clear = clear_pending[lane];
       for (int i = from; i <= index; i++) begin
-        leaf = leaf_of(tuples[lane][i].key);
+        leaf = leaf_of_tuple(tuples[lane][i]);
         if (i == cut) clear = 1;
         if (clear) work = '0;
         clear = 0;
diff --git a/tb/subiaco_rp_tb.sv b/tb/subiaco_rp_tb.sv
index 37d42c1..88acf4f 100644
--- a/tb/subiaco_rp_tb.sv
+++ b/tb/subiaco_rp_tb.sv
@@ -1,4 +1,8 @@
 // Self-checking top-level testbench of subiaco_rp
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 module subiaco_rp_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -147,6 +151,8 @@ module subiaco_rp_tb;
   longint hold_to [N];
   bit monitor_on;
   bit driving;
+  bit shared_only;
+  int shared_types [2];
 
   initial begin
     tin_valid = '0;
@@ -155,6 +161,8 @@ module subiaco_rp_tb;
     tout_ready = '0;
     monitor_on = 0;
     driving = 0;
+    shared_only = 0;
+    shared_types = '{0, 0};
     for (int j = 0; j < N; j++) begin
       valid_percent[j] = 0;
       valid_period[j] = 0;
@@ -185,7 +193,7 @@ module subiaco_rp_tb;
       end else if (!tin_valid[j] || tin_ready[j]) begin
         if (key_queue[j].size() > 0 && valid_at(j, cycle + 1)) begin
           tin_valid[j] <= 1;
-          tin_key[64*j +: 64] <= key_queue[j].pop_front();
+          tin_key[64*j +: 64] <= shared_only ? shared_key(shared_types[0], shared_types[1]) : key_queue[j].pop_front();
           tin_rid[64*j +: 64] <= rng.next64();
         end else begin
           tin_valid[j] <= 0;
@@ -1127,7 +1135,7 @@ module subiaco_rp_tb;
     write_ctrl(1, key_type);
     wait_clk(20);
     write_ctrl(0, key_type);
-    ref_model.key_type = key_type;
+    ref_model.change_type(key_type, cycle, cycle);
   endtask
 
   int split_refused;
@@ -1162,8 +1170,58 @@ module subiaco_rp_tb;
   // Key makers
   function automatic logic [63:0] key_for_leaf(int leaf);
     logic [63:0] key;
-    key = ref_model.key_in_leaf(leaf, rng.next64());
-    if ($isunknown(key)) fail($sformatf("leaf %0d is empty under the splitters", leaf));
+    if (!ref_model.key_in_leaf(leaf, rng.next64(), key)) fail($sformatf("leaf %0d is empty under the splitters", leaf));
+    return key;
+  endfunction
+
+  // Binary64 keys, weighted to the classes that share an image and to their neighbours
+  function automatic logic [63:0] float_key();
+    logic sign;
+    logic [10:0] exponent;
+    logic [51:0] fraction;
+    int pick;
+    sign = rng.chance(50);
+    fraction = 52'(rng.next64());
+    pick = rng.below(100);
+
+    // Zeros and infinities
+    if (pick < 8) return {sign, 63'b0};
+    if (pick < 12) return {sign, 11'h7FF, 52'b0};
+
+    // NaNs, quiet and signalling
+    if (pick < 32) begin
+      case (rng.below(6))
+        0: fraction = 52'd1 << rng.below(8);
+        1: fraction = 52'd1 << (44 + rng.below(8));
+        2: fraction = 52'd1 << rng.below(52);
+        3: fraction = {1'b0, fraction[50:0]};
+        4: fraction = {1'b1, fraction[50:0]};
+        default: fraction = rng.chance(50) ? {52{1'b1}} : {1'b1, 51'b0};
+      endcase
+      if (fraction == '0) fraction = 52'd1;
+      return {sign, 11'h7FF, fraction};
+    end
+
+    // Denormals, largest finite values, one bit set, exponent one below all ones
+    if (pick < 42) return {sign, 11'h000, (fraction == '0 || rng.chance(20)) ? (rng.chance(50) ? 52'd1 : {52{1'b1}}) : fraction};
+    if (pick < 48) return {sign, 11'h7FE, rng.chance(50) ? {52{1'b1}} : fraction};
+    if (pick < 54) return {sign, 63'd1 << rng.below(63)};
+    if (pick < 58) return {sign, 11'h7FF & ~(11'd1 << rng.below(11)), fraction};
+
+    // Ordinary values
+    exponent = 11'(1 + rng.below(2046));
+    return {sign, exponent, fraction};
+  endfunction
+
+  // A key that takes one leaf under both key types, for tuples around a key type change in
+  // traffic, since the type that they take is free
+  function automatic logic [63:0] shared_key(int type_a, int type_b);
+    logic [63:0] key;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      key = rng.chance(50) ? float_key() : rng.next64();
+      if (ref_model.leaf_of_type(key, type_a) == ref_model.leaf_of_type(key, type_b)) return key;
+    end
+    fail($sformatf("no key takes one leaf under key types %0d and %0d", type_a, type_b));
     return key;
   endfunction
 
@@ -1191,10 +1249,23 @@ module subiaco_rp_tb;
     call(CALL_PROBE_MAP);
   endtask
 
+  // A binary64 leaf that holds only images that no key has gets no tuple
   task automatic probe_map_body();
+    logic [63:0] key;
+    int empty;
+    empty = 0;
     for (int j = 0; j < N; j++) begin
-      for (int i = 0; i < LEAVES; i++) key_queue[j].push_back(key_for_leaf((i + 64 * j) % LEAVES));
+      for (int i = 0; i < LEAVES; i++) begin
+        if (ref_model.key_type != 2) begin
+          key_queue[j].push_back(key_for_leaf((i + 64 * j) % LEAVES));
+        end else if (ref_model.key_in_leaf((i + 64 * j) % LEAVES, rng.next64(), key)) begin
+          key_queue[j].push_back(key);
+        end else begin
+          empty++;
+        end
+      end
     end
+    if (empty > 0) $display("NOTE %s: %0d leaves hold no binary64 key", test_name, empty / N);
     start_traffic(100);
     run_until_sent();
   endtask
@@ -1215,7 +1286,7 @@ module subiaco_rp_tb;
   task automatic load_cases(string name, int lines, ref logic [63:0] memory [$]);
     logic [63:0] words [0:4095];
     for (int i = 0; i < lines; i++) words[i] = 'x;
-    $readmemh({"tests/cases/", name}, words, 0, lines - 1);
+    $readmemh({`CASE_DIR, name}, words, 0, lines - 1);
     memory.delete();
     for (int i = 0; i < lines; i++) begin
       if ($isunknown(words[i])) begin
diff --git a/tb/subiaco_rp_tb_axi.svh b/tb/subiaco_rp_tb_axi.svh
index 87adb18..a004ac9 100644
--- a/tb/subiaco_rp_tb_axi.svh
+++ b/tb/subiaco_rp_tb_axi.svh
@@ -416,16 +416,23 @@
   localparam int STATUS_LAG = PAUSE_ROUND_TRIP;
 
   // CTRL sets pause at full rate with twelve SPLIT_DATA_HI writes behind it, index 511, while one
-  // tuple enters the given lane delay cycles after the script starts. A write whose effect edge
-  // finds the tuple inside the lane for the whole status lag must get SLVERR, and one after the tuple
-  // has left and the status has caught up must get OKAY. Returns the writes that fell in the first
-  // window.
+  // tuple enters the given lane delay cycles after the script starts. Twelve STATUS reads sample
+  // the allowed bit between the writes. From PAUSE_ROUND_TRIP on, the status counts every tuple
+  // that the lanes took before the pause, and a paused lane takes no more. So a write or read with
+  // the tuple still inside the lane must find writes refused, and once allowed they stay allowed.
+  // A sample after the tuple has left and the status has caught up must find them allowed. Returns
+  // the writes that fell while the tuple was inside.
   task automatic paused_tuple_trial(int lane, int delay, output int refused_inside);
     logic [31:0] ctrl;
     longint pause_edge;
     longint in_edge;
     longint out_edge;
     longint e;
+    longint first_allowed;
+    longint sample_edge [$];
+    bit sample_allowed [$];
+    bit sample_write [$];
+    logic [31:0] status;
     bit through;
     int position;
     string way;
@@ -434,6 +441,7 @@
     script_clear();
     script_write(REG_CTRL, ctrl, 0, 0);
     for (int i = 0; i < 12; i++) script_write(REG_SPLIT_DATA_HI, 32'h0, 1, 1);
+    for (int i = 0; i < 12; i++) script_read(REG_STATUS, 3);
     position = ref_model.tuples[lane].size();
     fork
       script_run($sformatf("paused tuple, lane %0d delay %0d", lane, delay));
@@ -454,26 +462,57 @@
     through = out_edge - in_edge == TUPLE_LATENCY;
     if (script_writes[0].resp !== RESP_OKAY) fail($sformatf("paused tuple: CTRL write answered %b", script_writes[0].resp));
 
-    // Inside the lane from the edge after its tin handshake up to the lane's output handshake
+    // Samples of the allowed state: the splitter writes, then the STATUS reads
     for (int i = 1; i < script_writes.size(); i++) begin
-      e = script_writes[i].b_edge;
+      sample_edge.push_back(script_writes[i].b_edge);
+      sample_allowed.push_back(script_writes[i].resp === RESP_OKAY);
+      sample_write.push_back(1);
       if (script_writes[i].resp === RESP_SLVERR) split_refused++;
+      if (script_writes[i].resp !== RESP_OKAY && script_writes[i].resp !== RESP_SLVERR) begin
+        fail($sformatf("paused tuple, lane %0d: splitter write answered %b", lane, script_writes[i].resp));
+      end
+    end
+    foreach (script_reads[i]) begin
+      e = script_reads[i].r_edge;
+      status = script_reads[i].data;
+      sample_edge.push_back(e);
+      sample_allowed.push_back(status[STATUS_SPLIT_ALLOWED]);
+      sample_write.push_back(0);
+      if (script_reads[i].resp !== RESP_OKAY ||
+          (e - pause_edge >= PAUSE_ROUND_TRIP && status[STATUS_PAUSED_EMPTY] !== status[STATUS_SPLIT_ALLOWED])) begin
+        fail($sformatf("paused tuple, lane %0d: STATUS at %0d answered %b data %h", lane, e, script_reads[i].resp, status));
+      end
+    end
+
+    // Inside the lane from the edge after its tin handshake up to the lane's output handshake
+    first_allowed = -1;
+    foreach (sample_edge[i]) begin
+      e = sample_edge[i];
       if (e - pause_edge < PAUSE_ROUND_TRIP) begin
-        if (script_writes[i].resp !== RESP_SLVERR) begin
-          fail($sformatf("paused tuple, lane %0d: splitter write %0d cycles after CTRL answered %b", lane, e - pause_edge, script_writes[i].resp));
+        if (sample_allowed[i]) begin
+          fail($sformatf("paused tuple, lane %0d: splitter writes allowed %0d cycles after CTRL", lane, e - pause_edge));
         end
-      end else if (through && e - STATUS_LAG >= in_edge + 2 && e <= out_edge - 2) begin
-        refused_inside++;
-        if (script_writes[i].resp !== RESP_SLVERR) begin
-          fail($sformatf("paused tuple, lane %0d: splitter write at %0d answered %b with a tuple inside the lane from %0d to %0d",
-                         lane, e, script_writes[i].resp, in_edge + 1, out_edge - 1));
+      end else if (through && e >= in_edge + 1 && e <= out_edge - 2) begin
+        if (sample_write[i]) refused_inside++;
+        if (sample_allowed[i]) begin
+          fail($sformatf("paused tuple, lane %0d: splitter writes allowed at %0d with a tuple inside the lane from %0d to %0d",
+                         lane, e, in_edge + 1, out_edge - 1));
         end
       end else if (!through || e - STATUS_LAG >= out_edge - 1) begin
-        if (script_writes[i].resp !== RESP_OKAY) begin
-          fail($sformatf("paused tuple, lane %0d: splitter write at %0d answered %b, the lane empty since %0d", lane, e,
-                         script_writes[i].resp, through ? out_edge - 1 : pause_edge));
+        if (!sample_allowed[i]) begin
+          fail($sformatf("paused tuple, lane %0d: splitter writes refused at %0d, the lane empty since %0d", lane, e,
+                         through ? out_edge - 1 : pause_edge));
         end
       end
+      if (sample_allowed[i] && e - pause_edge >= PAUSE_ROUND_TRIP && (first_allowed < 0 || e < first_allowed)) first_allowed = e;
+    end
+
+    // Paused lanes only empty, so the state never falls back to refused
+    foreach (sample_edge[i]) begin
+      if (first_allowed >= 0 && sample_edge[i] >= first_allowed && !sample_allowed[i]) begin
+        fail($sformatf("paused tuple, lane %0d: splitter writes refused at %0d after they were allowed at %0d", lane,
+                       sample_edge[i], first_allowed));
+      end
     end
     way = through ? "through" : "held ahead of";
     $display("NOTE %s: lane %0d, tuple at tin edge %0d, %0d after the pause took effect, %s the lane; %0d splitter writes fell while it was inside",
diff --git a/tb/subiaco_rp_tb_preload.svh b/tb/subiaco_rp_tb_preload.svh
index a6f8bbf..d20fdf4 100644
--- a/tb/subiaco_rp_tb_preload.svh
+++ b/tb/subiaco_rp_tb_preload.svh
@@ -79,6 +79,31 @@
     end
   endtask
 
+  // The count changes between a LO read and its HI read, with no other read between them: HI still
+  // returns the upper bits of the LO sample. The preload puts the old count back afterwards.
+  task automatic latch_holds();
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [11:0] base [2];
+    longint unsigned original;
+    bit bank;
+    base = '{REG_STAT_CUR, REG_STAT_LAST};
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int p = 0; p < PARTITIONS; p++) begin
+        bank = kind ? !ref_model.count_sel : ref_model.count_sel;
+        original = ref_model.stats[bank][p];
+        read_reg(base[kind] + 12'(8 * p), low);
+        preload_statistics(bank, p, {~original[47:32], original[31:0]});
+        read_reg(base[kind] + 12'(8 * p + 4), high);
+        preload_statistics(bank, p, original);
+        if ({high, low} !== {16'b0, original[47:0]}) begin
+          fail($sformatf("%s[%0d] reads HI %h after its upper bits changed, LO %h, expected %h",
+                         kind ? "STAT_LAST" : "STAT_CUR", p, high, low, original));
+        end
+      end
+    end
+  endtask
+
   // DR-14 and the saturation of leaf counters: counts preloaded near their limits, then driven across
   // them by tuples and read at the ports
   task automatic test_saturation();
@@ -110,6 +135,7 @@
     preload_statistics(0, 7, 64'h0000_7FFF_FFFF_FFFE);
     check_stats();
     latch_pairs("preloaded");
+    latch_holds();
 
     // Tuples across each carry and into the limit, eight lanes in step
     for (int j = 0; j < N; j++) begin
diff --git a/tb/subiaco_rp_tb_tests.svh b/tb/subiaco_rp_tb_tests.svh
index 94afb1d..cb6423c 100644
--- a/tb/subiaco_rp_tb_tests.svh
+++ b/tb/subiaco_rp_tb_tests.svh
@@ -75,7 +75,10 @@
           fail($sformatf("%s record %0d: bench normalizes %h to %h, the model to %h", names[kt], r,
                          vectors[2 * r], normalize(vectors[2 * r], kt), vectors[2 * r + 1]));
         end
-        if (r > 0 && !(vectors[2 * r + 1] > vectors[2 * r - 1])) fail($sformatf("%s record %0d out of order", names[kt], r));
+        if (r > 0 && !(vectors[2 * r + 1] > vectors[2 * r - 1]) &&
+            !(kt == 2 && vectors[2 * r + 1] == vectors[2 * r - 1] && float_equal(vectors[2 * r], vectors[2 * r - 2]))) begin
+          fail($sformatf("%s record %0d out of order", names[kt], r));
+        end
       end
       for (int j = 0; j < N; j++) begin
         for (int r = 0; r < 64; r++) key_queue[j].push_back(vectors[2 * ((r + 8 * j) % 64)]);
@@ -84,6 +87,7 @@
       run_until_sent();
       checkpoint($sformatf("key type %0d", kt), kt == 3);
     end
+    float_equality();
     set_key_type(0);
 
     // Pause round trip: a splitter write within PAUSE_ROUND_TRIP of a CTRL write is refused
@@ -252,9 +256,56 @@
     end
     run_until_sent();
     for (int j = 0; j < N; j++) ready_percent[j] = 100;
+    lone_tuple_holds();
     checkpoint("stalls", 1);
   endtask
 
+  // One tuple in each empty lane, with tout_ready low from before it reaches the top's output
+  // register. The register takes it while its skid entry is empty, so tout_valid rises and the
+  // tuple leaves at the first edge from tin + TUPLE_LATENCY on at which tout_ready is high.
+  task automatic lone_tuple_holds();
+    int position [N];
+    bit held [N];
+    int waiting;
+    longint in_edge;
+    longint expected;
+    tuple_t t;
+    for (int round = 0; round < 3; round++) begin
+      wait_empty();
+      for (int j = 0; j < N; j++) begin
+        position[j] = ref_model.tuples[j].size();
+        held[j] = 0;
+        key_queue[j].push_back(neighbour_key(j));
+      end
+      start_traffic(100);
+      waiting = N;
+      while (waiting > 0) begin
+        @(negedge clk);
+        for (int j = 0; j < N; j++) begin
+          if (!held[j] && pending[j].size() > 0) begin
+            in_edge = pending[j][0].in_cycle;
+            hold_from[j] = in_edge + 9 + (j + 3 * round) % 11;
+            hold_to[j] = in_edge + TUPLE_LATENCY + 7 * ((j + round) % 4);
+            held[j] = 1;
+            waiting--;
+          end
+        end
+      end
+      wait_empty();
+      for (int j = 0; j < N; j++) begin
+        t = ref_model.tuples[j][position[j]];
+        expected = t.in_cycle + TUPLE_LATENCY;
+        if (expected >= hold_from[j] && expected < hold_to[j]) expected = hold_to[j];
+        if (t.out_cycle != expected) begin
+          fail($sformatf("lane %0d: lone tuple from tin edge %0d left at %0d, expected %0d with tout_ready low from %0d to %0d",
+                         j, t.in_cycle, t.out_cycle, expected, hold_from[j], hold_to[j]));
+        end
+        hold_from[j] = 0;
+        hold_to[j] = 0;
+      end
+    end
+  endtask
+
   // DR-1: repeating leaf patterns of period 1 to 4, to one and several leaves, exact totals
   // DR-2: an epoch marker between back-to-back tuples to one leaf, at every offset 0 to 3
   task automatic test_counters();
@@ -982,14 +1033,20 @@
     checkpoint("axi", 1);
   endtask
 
-  // Everything at random: valid and ready patterns, keys, epochs by command and timer
+  // Everything at random: valid and ready patterns, keys, epochs by command and timer, key type
+  // changes in traffic
   task automatic test_mixed();
     logic [31:0] status;
     int choice;
+    int key_types [4];
     watchdog_cycles = 40000;
+    key_types = '{2, 1, 2, 0};
     reset_all();
     for (int j = 0; j < N; j++) begin
-      for (int i = 0; i < 3000; i++) key_queue[j].push_back(rng.chance(50) ? skewed_key() : neighbour_key(j));
+      for (int i = 0; i < 3000; i++) begin
+        if (rng.chance(30)) key_queue[j].push_back(float_key());
+        else key_queue[j].push_back(rng.chance(50) ? skewed_key() : neighbour_key(j));
+      end
     end
     start_traffic(100);
     for (int step = 0; step < 12; step++) begin
@@ -1012,12 +1069,123 @@
         if (!status[STATUS_BUSY] && !status[STATUS_EPOCH_PENDING]) epoch_command(0);
         run_for(40);
       end
+      if (step % 3 == 2) key_type_in_traffic(key_types[step / 3]);
     end
     run_until_sent();
     for (int j = 0; j < N; j++) ready_percent[j] = 100;
     checkpoint("mixed", 1);
   endtask
 
+  // CTRL.key_type written in traffic with every lane free running. The type that a tuple in flight
+  // takes is free, so from 16 cycles before the write to 32 after its response every lane sends
+  // keys that take one leaf under both types. Every tuple is then checked exactly.
+  task automatic key_type_in_traffic(int key_type);
+    int valid_before [N];
+    int ready_before [N];
+    longint from;
+    @(negedge clk);
+    for (int j = 0; j < N; j++) begin
+      valid_before[j] = valid_percent[j];
+      ready_before[j] = ready_percent[j];
+      ready_percent[j] = 100;
+      valid_percent[j] = 100;
+    end
+    run_for(40);
+    @(negedge clk);
+    shared_types = '{ref_model.key_type, key_type};
+    shared_only = 1;
+    from = cycle;
+    run_for(16);
+    write_ctrl(0, key_type);
+    $display("NOTE %s: key type %0d to %0d in traffic, CTRL bvalid at %0d, shared keys from tin edge %0d", test_name,
+             ref_model.key_type, key_type, bvalid_cycle, from + 1);
+    run_for(32);
+    @(negedge clk);
+    shared_only = 0;
+    ref_model.change_type(key_type, from, cycle);
+    for (int j = 0; j < N; j++) begin
+      valid_percent[j] = valid_before[j];
+      ready_percent[j] = ready_before[j];
+    end
+  endtask
+
+  // Binary64 keys at the images that release 1.3 joins and next to them: zeros, infinities, largest
+  // finite, denormals, NaNs with one fraction bit, keys with one bit set, and exponents one bit
+  // short of a NaN, of both signs
+  function automatic void float_special_keys(output logic [63:0] keys [$]);
+    logic sign;
+    keys.delete();
+    for (int s = 0; s < 2; s++) begin
+      sign = s[0];
+      keys.push_back({sign, 63'b0});
+      keys.push_back({sign, 11'h7FF, 52'b0});
+      keys.push_back({sign, 11'h7FE, {52{1'b1}}});
+      keys.push_back({sign, 11'h001, 52'b0});
+      keys.push_back({sign, 11'h000, {52{1'b1}}});
+      keys.push_back({sign, 11'h7FF, {52{1'b1}}});
+      keys.push_back({sign, 11'h7FF, 52'h8_0000_0000_ABCD});
+      for (int b = 0; b < 52; b++) keys.push_back({sign, 11'h7FF, 52'd1 << b});
+      for (int b = 0; b < 63; b++) keys.push_back({sign, 63'd1 << b});
+      for (int b = 0; b < 11; b++) begin
+        keys.push_back({sign, 11'h7FF & ~(11'd1 << b), 52'd1});
+        keys.push_back({sign, 11'h7FF & ~(11'd1 << b), {52{1'b1}}});
+      end
+    end
+  endfunction
+
+  task automatic float_traffic(logic [63:0] keys [$], int random_keys);
+    for (int j = 0; j < N; j++) begin
+      for (int i = 0; i < keys.size(); i++) key_queue[j].push_back(keys[(i + 41 * j) % keys.size()]);
+      for (int i = 0; i < random_keys; i++) key_queue[j].push_back(float_key());
+    end
+    start_traffic(100);
+    run_until_sent();
+  endtask
+
+  // Binary64 keys that compare equal, first on the uniform tree, whose level-0 splitter is the image
+  // of both zeros. The second tree has its flip-flop levels at and just above the images of the
+  // zeros and of the NaN, around the infinities and the largest finite values, and in ranges that
+  // no key reaches, so that under the uniform map a wrong image changes the partition. Its deeper
+  // splitters repeat the bound below them, so each range of the flip-flop levels is one leaf.
+  task automatic float_equality();
+    logic [63:0] keys [$];
+    logic [63:0] bounds [31];
+    logic [63:0] sorted [SPLITTERS];
+    set_key_type(2);
+    float_special_keys(keys);
+    if (ref_model.leaf_of(64'h8000_0000_0000_0000) != 256 || ref_model.leaf_of(64'h0) != 256 ||
+        ref_model.leaf_of(64'hFFF8_0000_0000_0000) != 511 || ref_model.leaf_of(QUIET_NAN) != 511) begin
+      fail("bench puts the zeros or the NaNs of the uniform tree in other leaves");
+    end
+    float_traffic(keys, 200);
+    checkpoint("binary64 equal keys, uniform tree");
+
+    bounds = '{64'h0004_0000_0000_0000, 64'h0008_0000_0000_0000, IMAGE_MINUS_INFINITY, 64'h0010_0000_0000_0000,
+               64'h0010_0000_0000_0001, 64'h1000_0000_0000_0000, 64'h3000_0000_0000_0000, 64'h4000_0000_0000_0000,
+               64'h5000_0000_0000_0000, 64'h7000_0000_0000_0000, 64'h7FEF_FFFF_FFFF_FFFF, 64'h7FF0_0000_0000_0000,
+               64'h7FFF_FFFF_FFFF_FFFD, IMAGE_MINUS_DENORMAL, 64'h7FFF_FFFF_FFFF_FFFF, IMAGE_ZERO,
+               64'h8000_0000_0000_0001, 64'h8000_0000_0000_0002, 64'h8010_0000_0000_0000, 64'hBFF0_0000_0000_0000,
+               64'hC000_0000_0000_0000, 64'hE000_0000_0000_0000, 64'hFFEF_FFFF_FFFF_FFFF, IMAGE_PLUS_INFINITY,
+               64'hFFF0_0000_0000_0001, 64'hFFF4_0000_0000_0000, IMAGE_NAN, 64'hFFF8_0000_0000_0001,
+               64'hFFFC_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFF};
+    for (int m = 0; m < 32; m++) begin
+      for (int r = 0; r < 15; r++) sorted[16 * m + r] = (m == 0) ? 64'h0 : bounds[m - 1];
+      if (m < 31) sorted[16 * m + 15] = bounds[m];
+    end
+    write_ctrl(1, 2);
+    wait_split_allowed();
+    for (int level = 0; level < 9; level++) begin
+      for (int node = 0; node < (1 << level); node++) begin
+        write_splitter(heap_index(level, node), sorted[((2 * node + 1) << (8 - level)) - 1], 1);
+      end
+    end
+    write_ctrl(0, 2);
+    float_traffic(keys, 600);
+    checkpoint("binary64 equal keys, splitters at their images", 1);
+    probe_map();
+    checkpoint("binary64 probe, splitters at their images");
+  endtask
+
   // LAST_TOTAL against the statistics of the same closed epoch, at a quiet point after its swap
   task automatic check_last_total(string tag);
     logic [31:0] low;
@@ -1042,6 +1210,7 @@
   // the current one alone
   task automatic boundary_keys(string tag, int first_level, int last_level, bit every_type);
     logic [63:0] value;
+    logic [63:0] key;
     int kt;
     for (int round = 0; round < (every_type ? 4 : 1); round++) begin
       kt = every_type ? round : ref_model.key_type;
@@ -1049,7 +1218,9 @@
       for (int h = heap_index(first_level, 0); h < heap_index(last_level + 1, 0); h++) begin
         for (int v = 0; v < BOUNDARY_KEYS; v++) begin
           value = boundary_value(ref_model.splitters[h], v);
-          for (int j = 0; j < N; j++) key_queue[j].push_back(denormalize(value, kt));
+          if (key_near(value, kt, v == 0 || v > 8, key)) begin
+            for (int j = 0; j < N; j++) key_queue[j].push_back(key);
+          end
         end
       end
       start_traffic(100);
@@ -1128,16 +1299,25 @@
     int leaf;
     int depth;
     int h;
+    int kt;
+    bit right_key;
+    bit left_key;
     logic [63:0] splitter;
     logic [63:0] value;
+    logic [63:0] key;
     for (int k = 0; k < 31; k++) begin
       leaf = boundary_leaf(level, k);
       depth = 0;
       while (((leaf >> depth) & 1) == 0) depth++;
       h = heap_index(8 - depth, leaf >> (depth + 1));
       splitter = ref_model.splitters[h];
-      if (ref_model.leaf_of(denormalize(splitter, ref_model.key_type)) != leaf ||
-          ref_model.leaf_of(denormalize(splitter - 1, ref_model.key_type)) != leaf - 1) begin
+
+      // A binary64 leaf may hold no key, and then has none to show
+      kt = ref_model.key_type;
+      right_key = (kt != 2) || ref_model.key_in_leaf(leaf, 0, key);
+      left_key = (kt != 2) || ref_model.key_in_leaf(leaf - 1, 0, key);
+      if ((right_key && (!key_near(splitter, kt, 1, key) || ref_model.leaf_of(key) != leaf)) ||
+          (left_key && (!key_near(splitter - 1, kt, 0, key) || ref_model.leaf_of(key) != leaf - 1))) begin
         fail($sformatf("%s: splitter %0d does not part leaves %0d and %0d", tag, h, leaf - 1, leaf));
       end
       if (ref_model.tables[ref_model.table_sel][leaf][4:0] == ref_model.tables[ref_model.table_sel][leaf - 1][4:0]) begin
@@ -1145,7 +1325,9 @@
       end
       for (int v = 0; v < BOUNDARY_KEYS; v++) begin
         value = boundary_value(splitter, v);
-        for (int j = 0; j < N; j++) key_queue[j].push_back(denormalize(value, ref_model.key_type));
+        if (key_near(value, kt, v == 0 || v > 8, key)) begin
+          for (int j = 0; j < N; j++) key_queue[j].push_back(key);
+        end
       end
     end
     start_traffic(100);
