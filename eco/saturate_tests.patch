diff --git a/tb/README.rst b/tb/README.rst
index 14b718b..4f7aaee 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -106,6 +106,10 @@ Runs
        of one to four cycles before each token's last gate/up beat, random
        ``psum_ready``
      - every output
+   * - ``saturate``
+     - D = 128, I = 128, O = 32 on palette h, one token of each saturation
+       case and one of mixed cases (see Saturation cases)
+     - every output, each fixed sum of the cases, ``STORE_SATURATED`` met
 
 Checks in every run
 -------------------
@@ -230,6 +234,52 @@ stimulus breaks a rule or misses a value it was built to reach.
        every pair of special values in the stores, NaN and infinite gate
        and up rows, h above and below the BF16 range
      - every output, and each special case of the reference met once
+   * - ``saturate``
+     - chains of one to four block values on each output of every store,
+       14 of each saturation case in each store, nine outputs at a time
+     - every output, each fixed sum of the cases, ``STORE_SATURATED`` met
+
+Saturation cases
+----------------
+
+The saturation change's sources hold this section's runs and the
+reference's switch ``SATURATE_SUMS``, which gives the stores' rule of the
+Grimstad-MLP engine specification (section Saturating partial sums). A
+case is a chain of block values that one output takes in chunk order, a
+plain write then adds. The engine's run spells each chunk's h as a palette
+block and the down weights against it, and the slice's run spells the
+values on its own palette. An infinite block value takes the weight scale
+2^127.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - chains
+   * - ``overflow_positive``
+     - sums above 0x7F7FFFFF, from two largest values, a tie half a unit
+       above it, two random values above 2^127 and overflows on the third
+       and fourth add; a sum just below the tie, which rounds without
+       overflow
+   * - ``overflow_negative``
+     - the same with every sign turned
+   * - ``infinite_product``
+     - an infinite block value on chunk 0 and on later chunks, added to
+       finite sums, to a saturated sum of the other sign and to an
+       infinity of either sign
+   * - ``saturated_then_opposite``
+     - a saturated sum that then takes an addend of the other sign: minus
+       the largest value (+0), -2^126 (0x7F3FFFFF), one unit, random large
+       values, then random values
+   * - ``nan``
+     - NaN on chunk 0 and later, after a saturated sum, after and before
+       infinities
+
+Every case but ``nan`` gives a sum that differs under the frozen rule, so
+its run fails on the frozen store. The ``nan`` chains give NaN under both
+rules, and they catch a store that saturates a NaN. ``+saturate_case=NAME``
+limits a run to one case, so that each case can be run alone on the frozen
+store.
 
 Select a run with ``+test=NAME``. ``+period_ns=P`` sets the clock period
 (0.68 ns by default) and ``+seed=N`` changes the stimulus.
diff --git a/tb/engine_reference.sv b/tb/engine_reference.sv
index 327526e..51a59cb 100644
--- a/tb/engine_reference.sv
+++ b/tb/engine_reference.sv
@@ -5,6 +5,9 @@ package engine_reference;
   localparam bit [15:0] BF16_NAN = 16'h7FC0;
   localparam int E4M3_LARGEST = 229376;
 
+  // Stores write an infinite sum as the largest finite value of its sign
+  localparam bit SATURATE_SUMS = 1'b1;
+
   localparam int SIGMOID_TABLE [0:128] = '{
     32768, 34813, 36843, 38841, 40793, 42687, 44511, 46254,
     47911, 49474, 50941, 52310, 53581, 54754, 55834, 56822,
@@ -43,6 +46,7 @@ package engine_reference;
     REQUANT_NAN,
     REQUANT_CLAMPED,
     REQUANT_SUBNORMAL,
+    STORE_SATURATED,
     EVENT_KINDS
   } event_kind;
 
@@ -307,6 +311,18 @@ package engine_reference;
       return result;
     endfunction
 
+    // Value that a store writes for a block value or a sum
+    static function bit [31:0] store_value(bit [31:0] value);
+      if (!SATURATE_SUMS || value[30:0] != 31'h7F80_0000)
+        return value;
+      note(STORE_SATURATED);
+      return {value[31], 31'h7F7F_FFFF};
+    endfunction
+
+    static function bit [31:0] store_add(bit [31:0] stored, bit [31:0] value);
+      return store_value(fp32_add(stored, value));
+    endfunction
+
     // Sigmoid of g in units of 2^-16
     static function int sigmoid(bit [31:0] gate);
       int exponent;
@@ -658,7 +674,7 @@ package engine_reference;
           position = down_beat(chunk, index);
           for (int lane = 0; lane < 16; lane++) begin
             value = block_product(beat[position][136*lane +: 136], chunk_block[chunk]);
-            expected[16*index + lane] = chunk == 0 ? value : fp32_add(expected[16*index + lane], value);
+            expected[16*index + lane] = chunk == 0 ? store_value(value) : store_add(expected[16*index + lane], value);
           end
         end
       end
diff --git a/tb/engine_stimulus.sv b/tb/engine_stimulus.sv
index a5396db..e909d23 100644
--- a/tb/engine_stimulus.sv
+++ b/tb/engine_stimulus.sv
@@ -8,6 +8,32 @@ package engine_stimulus;
     $finish;
   endfunction
 
+  // Saturation cases of the stores
+  typedef enum int {
+    SATURATION_POSITIVE,
+    SATURATION_NEGATIVE,
+    SATURATION_INFINITE_PRODUCT,
+    SATURATION_OPPOSITE,
+    SATURATION_NAN,
+    SATURATION_KINDS
+  } saturation_kind;
+
+  localparam string SATURATION_NAME [SATURATION_KINDS] = '{"overflow_positive", "overflow_negative",
+                                                           "infinite_product", "saturated_then_opposite", "nan"};
+  localparam int SATURATION_VARIANTS = 7;
+  localparam bit [31:0] LARGEST_FINITE = 32'h7F7F_FFFF;
+  localparam bit [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
+
+  // Block values of one output in chunk order, with the sum they must give
+  // where it is fixed by hand
+  typedef struct {
+    saturation_kind kind;
+    bit [3:0][31:0] values;
+    int length;
+    bit fixed;
+    bit [31:0] intended;
+  } saturation_chain;
+
   // Random source that gives the same sequence in every simulator
   class stimulus_source;
     bit [63:0] state;
@@ -374,6 +400,212 @@ package engine_stimulus;
       return token;
     endfunction
 
+    // Saturation chains
+    // An infinity in a chain is an infinite block value, which each bench
+    // spells with the largest weight scale.
+    function bit [31:0] large_fp32(bit negative);
+      return exact_fp32(negative, (64'd1 << 23) | 64'(below(1 << 23)), between(126, 127) - 23);
+    endfunction
+
+    function bit [31:0] moderate_fp32(bit negative);
+      return exact_fp32(negative, (64'd1 << 23) | 64'(below(1 << 23)), between(-40, 100) - 23);
+    endfunction
+
+    function bit [3:0][31:0] chain_values(bit [31:0] first, bit [31:0] second = 32'h0, bit [31:0] third = 32'h0,
+                                          bit [31:0] fourth = 32'h0);
+      return {fourth, third, second, first};
+    endfunction
+
+    function saturation_chain saturation_case(saturation_kind kind, int variant);
+      saturation_chain chain;
+      bit [31:0] big [2];
+      bit [31:0] moderate [3];
+      bit [31:0] top [2];
+      bit [31:0] below_tie;
+      bit mirror;
+
+      // draw the random operands
+      big[0] = large_fp32(1'b0);
+      big[1] = large_fp32(chance(50));
+      for (int n = 0; n < 3; n++)
+        moderate[n] = moderate_fp32(chance(50));
+      for (int n = 0; n < 2; n++)
+        top[n] = exact_fp32(1'b0, (64'd1 << 23) | 64'(below(1 << 23)), 127 - 23);
+      below_tie = exact_fp32(1'b0, (64'd1 << 23) | 64'(below(1 << 23)), 102 - 23);
+
+      chain.kind = kind;
+      chain.values = '0;
+      chain.fixed = 1'b1;
+      chain.intended = LARGEST_FINITE;
+      mirror = chance(50);
+      case (kind)
+        SATURATION_POSITIVE, SATURATION_NEGATIVE: begin
+          mirror = kind == SATURATION_NEGATIVE;
+          case (variant)
+            0: chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE);
+            // a tie above the largest value, which rounds to 2^128
+            1: chain.values = chain_values(LARGEST_FINITE, 32'h7300_0000);
+            // just below that tie, which rounds to the largest value
+            2: chain.values = chain_values(LARGEST_FINITE, below_tie);
+            3: chain.values = chain_values(top[0], top[1]);
+            4: chain.values = chain_values(big[0], LARGEST_FINITE, {1'b0, big[1][30:0]});
+            // overflow on the third and on the fourth add
+            5: chain.values = chain_values(32'h7F40_0000, 32'hFE80_0000, LARGEST_FINITE);
+            default: chain.values = chain_values(32'h7E80_0000, 32'h7E80_0000, 32'h7E80_0000, LARGEST_FINITE);
+          endcase
+        end
+        SATURATION_INFINITE_PRODUCT: begin
+          case (variant)
+            0: chain.values = chain_values(POSITIVE_INFINITY);
+            1: chain.values = chain_values(POSITIVE_INFINITY, {1'b1, moderate[0][30:0]});
+            2: chain.values = chain_values(moderate[0], POSITIVE_INFINITY);
+            3: begin
+              chain.values = chain_values(POSITIVE_INFINITY, {1'b1, POSITIVE_INFINITY[30:0]});
+              chain.intended = {1'b1, LARGEST_FINITE[30:0]};
+            end
+            4: begin
+              chain.values = chain_values(LARGEST_FINITE, big[0], {1'b1, POSITIVE_INFINITY[30:0]});
+              chain.intended = {1'b1, LARGEST_FINITE[30:0]};
+            end
+            5: chain.values = chain_values(POSITIVE_INFINITY, POSITIVE_INFINITY);
+            default: chain.values = chain_values(moderate[0], moderate[1], POSITIVE_INFINITY,
+                                                 {1'b0, moderate[2][30:0]});
+          endcase
+        end
+        SATURATION_OPPOSITE: begin
+          case (variant)
+            0: begin
+              chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, {1'b1, LARGEST_FINITE[30:0]});
+              chain.intended = 32'h0;
+            end
+            1: begin
+              chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, 32'hFE80_0000);
+              chain.intended = 32'h7F3F_FFFF;
+            end
+            2: begin
+              chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, 32'hF380_0000);
+              chain.intended = 32'h7F7F_FFFE;
+            end
+            3: begin
+              chain.values = chain_values(big[0], LARGEST_FINITE, {1'b1, big[1][30:0]});
+              chain.fixed = 1'b0;
+            end
+            4: begin
+              chain.values = chain_values(LARGEST_FINITE, big[0], {1'b1, big[1][30:0]}, moderate[1]);
+              chain.fixed = 1'b0;
+            end
+            5: begin
+              chain.values = chain_values(POSITIVE_INFINITY, 32'hFE80_0000);
+              chain.intended = 32'h7F3F_FFFF;
+            end
+            default: begin
+              chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, {1'b1, LARGEST_FINITE[30:0]},
+                                          {1'b1, LARGEST_FINITE[30:0]});
+              chain.intended = {1'b1, LARGEST_FINITE[30:0]};
+            end
+          endcase
+        end
+        default: begin
+          chain.intended = FP32_NAN;
+          case (variant)
+            0: chain.values = chain_values(FP32_NAN);
+            1: chain.values = chain_values(FP32_NAN, LARGEST_FINITE);
+            2: chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, FP32_NAN);
+            3: chain.values = chain_values(POSITIVE_INFINITY, FP32_NAN);
+            4: chain.values = chain_values(FP32_NAN, POSITIVE_INFINITY, {1'b1, POSITIVE_INFINITY[30:0]});
+            5: chain.values = chain_values(LARGEST_FINITE, LARGEST_FINITE, FP32_NAN, {1'b1, LARGEST_FINITE[30:0]});
+            default: chain.values = chain_values(moderate[0], FP32_NAN, moderate[1]);
+          endcase
+        end
+      endcase
+
+      // count the values and mirror the signs
+      chain.length = 1;
+      for (int position = 1; position < 4; position++)
+        if (chain.values[position] != 0)
+          chain.length = position + 1;
+      if (mirror && kind != SATURATION_NAN) begin
+        for (int position = 0; position < 4; position++)
+          if (chain.values[position] != 0)
+            chain.values[position][31] = ~chain.values[position][31];
+        if (chain.intended != 0)
+          chain.intended[31] = ~chain.intended[31];
+      end
+      return chain;
+    endfunction
+
+    // Kind chosen by +saturate_case=NAME, or -1 for every kind
+    function int saturation_selection();
+      string name;
+      if (!$value$plusargs("saturate_case=%s", name))
+        return -1;
+      for (int kind = 0; kind < SATURATION_KINDS; kind++)
+        if (name == SATURATION_NAME[kind])
+          return kind;
+      stimulus_fatal($sformatf("no saturation case named %s", name));
+      return -1;
+    endfunction
+
+    // Down weight block whose product with a palette block is value. The
+    // codes spell the whole significand, since a short one would need a
+    // weight scale above 254 near the top of the range. An infinity takes
+    // the weight scale 2^127 and a sum of 2^22 or more.
+    function bit [135:0] down_block(bit [31:0] value, int palette_scale);
+      int scale;
+      if (value[30:23] == 8'hFF && value[22:0] != 0)
+        return {8'hFF, next(), next()};
+      if (value[30:23] == 8'hFF)
+        return {8'd254, palette_weights((64'd1 << 22) | (next() % (64'd1 << 22)), value[31])};
+      scale = int'(value[30:23]) - 150 + 264 - palette_scale;
+      if (value[30:23] == 0 || scale < 1 || scale > 254)
+        return value_block(value, palette_scale);
+      return {8'(scale), palette_weights({40'd1, value[22:0]}, value[31])};
+    endfunction
+
+    // Give chunk j the h of a palette block times 2^shift
+    function void palette_chunk(mlp_token token, int chunk, int shift);
+      int index;
+      for (int group = 0; group < 4; group++)
+        for (int pair = 0; pair < 8; pair++) begin
+          index = 8 * group + pair;
+          set_row_value(token, chunk, group, 2 * pair, exact_fp32(1'b0, 1, 4));
+          if (index < 18) begin
+            set_row_value(token, chunk, group, 2 * pair + 1, exact_fp32(1'b0, 1, shift + index - 21));
+            token.intended_h[32 * chunk + index] = {1'b0, 8'(shift + index + 110), 7'h00};
+          end else begin
+            set_row_value(token, chunk, group, 2 * pair + 1, exact_fp32(1'b0, 7, shift - 6));
+            token.intended_h[32 * chunk + index] = {1'b0, 8'(shift + 127), 7'h60};
+          end
+        end
+      token.intended_block[chunk] = palette_block(119 + shift);
+    endfunction
+
+    // Down sums of four chunks, each output one saturation chain of the
+    // given kind, or of a random kind when kind is negative
+    function mlp_token saturation_token(int id, int kind);
+      mlp_token token;
+      saturation_chain chain;
+      bit [31:0] value;
+      int shift [4];
+
+      token = palette_token(id, 128, 128, 32);
+      for (int chunk = 0; chunk < 4; chunk++) begin
+        shift[chunk] = between(-1, 1);
+        palette_chunk(token, chunk, shift[chunk]);
+      end
+      for (int index = 0; index < token.o; index++) begin
+        chain = saturation_case(saturation_kind'(kind < 0 ? below(SATURATION_KINDS) : kind),
+                                index % SATURATION_VARIANTS);
+        for (int chunk = 0; chunk < 4; chunk++) begin
+          value = chunk < chain.length ? chain.values[chunk] : 32'h0;
+          token.set_weight_block(token.down_beat(chunk, index / 16), index % 16, down_block(value, 119 + shift[chunk]));
+        end
+        if (chain.fixed)
+          token.intended_sum[index] = chain.intended;
+      end
+      return token;
+    endfunction
+
     // Down sums whose second chunk decides a rounding through the sticky
     // bit alone. The h values of each chunk requantize to a palette block,
     // so that the down weights can spell any block value. In three beats
diff --git a/tb/mlp_engine_tb.sv b/tb/mlp_engine_tb.sv
index 18e59bf..26d1499 100644
--- a/tb/mlp_engine_tb.sv
+++ b/tb/mlp_engine_tb.sv
@@ -1541,6 +1541,32 @@ module mlp_engine_tb;
     expect_token_count();
   endtask
 
+  // Down sums that overflow, take an infinite block value, leave the range
+  // and come back, or meet NaN, one token of each kind and one of mixed
+  // kinds, or two tokens of the kind that +saturate_case names
+  task automatic run_saturate();
+    mlp_token batch [$];
+    int selected;
+
+    mlp_arithmetic::clear_events();
+    selected = source.saturation_selection();
+    for (int kind = 0; kind < SATURATION_KINDS; kind++)
+      if (selected < 0 || selected == kind) begin
+        batch.push_back(source.saturation_token(token_count, kind));
+        token_count++;
+      end
+    batch.push_back(source.saturation_token(token_count, selected));
+    token_count++;
+    progress($sformatf("%0d tokens of four chunks", batch.size()));
+    run_tokens(batch);
+    wait_drained(10000);
+
+    progress($sformatf("STORE_SATURATED met %0d times", mlp_arithmetic::event_count[STORE_SATURATED]));
+    if (selected != SATURATION_NAN && mlp_arithmetic::event_count[STORE_SATURATED] == 0)
+      fail("the stimulus never saturated a store write");
+    expect_token_count();
+  endtask
+
   task automatic run_random();
     mlp_token batch [$];
     int d;
@@ -1608,6 +1634,7 @@ module mlp_engine_tb;
       "registers": run_registers();
       "extremes": run_extremes();
       "random": run_random();
+      "saturate": run_saturate();
       default: fatal($sformatf("no run named %s", test_name));
     endcase
 
diff --git a/tb/mlp_slice_pins_tb.sv b/tb/mlp_slice_pins_tb.sv
index 7b41f9c..d07d649 100644
--- a/tb/mlp_slice_pins_tb.sv
+++ b/tb/mlp_slice_pins_tb.sv
@@ -182,6 +182,11 @@ module mlp_slice_pins_tb;
     return mlp_arithmetic::block_product(weight, activation);
   endfunction
 
+  // Sum that a store holds after a plain write of x and an add of y
+  function automatic bit [31:0] store_sum(bit [31:0] x, bit [31:0] y);
+    return mlp_arithmetic::store_add(mlp_arithmetic::store_value(x), y);
+  endfunction
+
   // Binades between the larger operand's leading one and the exact sum's
   function automatic int sum_drop(bit [31:0] a, bit [31:0] b);
     bit [31:0] larger;
@@ -293,10 +298,10 @@ module mlp_slice_pins_tb;
     for (int lane = 0; lane < 4; lane++) begin
       value = block_value(command.block[lane], command.activation);
       if (command.first) begin
-        stored[index][lane] = value;
+        stored[index][lane] = mlp_arithmetic::store_value(value);
       end else begin
         note_add(lane, ADD_STORE, value, stored[index][lane]);
-        stored[index][lane] = add(value, stored[index][lane]);
+        stored[index][lane] = mlp_arithmetic::store_add(stored[index][lane], value);
       end
     end
     stored_known[index] = 1'b1;
@@ -1129,18 +1134,18 @@ module mlp_slice_pins_tb;
           entry.kind = ADD_STORE;
           entry.x = special[(a + lane) % 10];
           entry.y = special[b];
-          entry.sum = add(entry.x, entry.y);
+          entry.sum = store_sum(entry.x, entry.y);
           cases[lane].push_back(entry);
         end
     for (lane = 0; lane < 4; lane++) begin
       // a tie that rounds up to 2^128, and a sum below 2^-126
       entry.x = FP32_LARGEST;
       entry.y = 32'h7300_0000;
-      entry.sum = add(entry.x, entry.y);
+      entry.sum = store_sum(entry.x, entry.y);
       cases[lane].push_back(entry);
       entry.x = 32'h00C0_0000;
       entry.y = 32'h8080_0000;
-      entry.sum = add(entry.x, entry.y);
+      entry.sum = store_sum(entry.x, entry.y);
       cases[lane].push_back(entry);
     end
     run_store_cases(cases);
@@ -1199,6 +1204,74 @@ module mlp_slice_pins_tb;
         fail($sformatf("stimulus: the reference never met %s", wanted[n].name()));
   endtask
 
+  // Chains of block values on one output: a plain write, adds nine cycles
+  // apart and a drain nine cycles after the last add. Every output of a
+  // batch takes as many adds as the longest chain, the shorter ones adding
+  // +0.
+  task automatic run_saturate();
+    saturation_chain chains [4][$];
+    saturation_chain batch [9][4];
+    saturation_chain chain;
+    bit [3:0][135:0] block;
+    bit [31:0] value;
+    int selected;
+    int count;
+    int steps;
+    int base;
+
+    // gather the chosen kinds in every lane
+    selected = source.saturation_selection();
+    mlp_arithmetic::clear_events();
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int kind = 0; kind < SATURATION_KINDS; kind++)
+        if (selected < 0 || selected == kind)
+          for (int variant = 0; variant < 2 * SATURATION_VARIANTS; variant++)
+            chains[lane].push_back(source.saturation_case(saturation_kind'(kind), variant % SATURATION_VARIANTS));
+      chains[lane].shuffle();
+    end
+    progress($sformatf("%0d chains in each store", chains[0].size()));
+
+    base = 0;
+    while (chains[0].size() != 0) begin
+      count = chains[0].size() < 9 ? chains[0].size() : 9;
+      steps = 1;
+      for (int slot = 0; slot < count; slot++)
+        for (int lane = 0; lane < 4; lane++) begin
+          batch[slot][lane] = chains[lane].pop_front();
+          steps = max_int(steps, batch[slot][lane].length);
+        end
+
+      // write, add and drain
+      for (int position = 0; position < steps; position++)
+        for (int slot = 0; slot < 9; slot++) begin
+          if (slot >= count) begin
+            step(idle_command());
+            continue;
+          end
+          for (int lane = 0; lane < 4; lane++) begin
+            chain = batch[slot][lane];
+            value = position < chain.length ? chain.values[position] : 32'h0;
+            block[lane] = operand_block(value);
+          end
+          step(down_command(block, palette(), base + slot, position == 0));
+        end
+      for (int slot = 0; slot < count; slot++) begin
+        for (int lane = 0; lane < 4; lane++)
+          if (batch[slot][lane].fixed && stored[base + slot][lane] != batch[slot][lane].intended)
+            fatal($sformatf("stimulus: %s chain on output %0d lane %0d holds %h, intended %h",
+                            SATURATION_NAME[batch[slot][lane].kind], base + slot, lane, stored[base + slot][lane],
+                            batch[slot][lane].intended));
+        step(with_drain_of(idle_command(), base + slot));
+      end
+      base = (base + 9) % 243;
+    end
+    drain_outputs(10);
+
+    if (selected != SATURATION_NAN && mlp_arithmetic::event_count[STORE_SATURATED] == 0)
+      fail("stimulus: no store write saturated");
+    progress($sformatf("%0d store writes saturated", mlp_arithmetic::event_count[STORE_SATURATED]));
+  endtask
+
   // Run selection
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
@@ -1224,6 +1297,7 @@ module mlp_slice_pins_tb;
       "reset": run_reset();
       "normalise": run_normalise();
       "specials": run_specials();
+      "saturate": run_saturate();
       default: fatal($sformatf("no run named %s", test_name));
     endcase
 
