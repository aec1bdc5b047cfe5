// Seeded engine stimulus
package engine_stimulus;

  import engine_reference::*;

  function automatic void stimulus_fatal(string message);
    $display("BENCH FAIL stimulus: %s", message);
    $finish;
  endfunction

  // Random source that gives the same sequence in every simulator
  class stimulus_source;
    bit [63:0] state;
    int activation_exponent_low;
    int activation_exponent_high;
    int zero_percent;
    int activation_scale_spread;
    int weight_scale_spread;
    int gate_up_scale_shift;
    int down_scale_shift;

    function new(bit [63:0] seed);
      state = seed;
      activation_exponent_low = 4;
      activation_exponent_high = 9;
      zero_percent = 3;
      activation_scale_spread = 1;
      weight_scale_spread = 2;
      gate_up_scale_shift = 0;
      down_scale_shift = 0;
    endfunction

    function bit [63:0] next();
      bit [63:0] mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [7:0] scale_code(int center, int spread);
      int code;
      code = center + between(-spread, spread);
      if (code < 1)
        code = 1;
      if (code > 254)
        code = 254;
      return 8'(code);
    endfunction

    function bit [7:0] activation_code();
      int exponent;
      int mantissa;
      if (chance(zero_percent))
        return chance(50) ? 8'h80 : 8'h00;
      exponent = between(activation_exponent_low, activation_exponent_high);
      mantissa = below(8);
      if (exponent == 15 && mantissa == 7)
        mantissa = 6;
      return {chance(50), 4'(exponent), 3'(mantissa)};
    endfunction

    function bit [263:0] activation_block();
      bit [263:0] block;
      for (int element = 0; element < 32; element++)
        block[8*element +: 8] = activation_code();
      block[263:256] = scale_code(127, activation_scale_spread);
      return block;
    endfunction

    function bit [2175:0] weight_beat(int center);
      bit [2175:0] data;
      for (int block = 0; block < 16; block++) begin
        data[136*block +: 64] = next();
        data[136*block + 64 +: 64] = next();
        data[136*block + 128 +: 8] = scale_code(center, weight_scale_spread);
      end
      return data;
    endfunction

    // Gate and up scales fall with the row length so that most gate
    // values land inside the sigmoid table.
    function int gate_up_center(int d);
      int log_blocks;
      log_blocks = 0;
      while ((2 << log_blocks) <= d / 32)
        log_blocks++;
      return 124 - (log_blocks + 1) / 2 + gate_up_scale_shift;
    endfunction

    function mlp_token make_token(int id, int d, int i, int o);
      mlp_token token;
      int center;

      token = new(id, d, i, o);
      for (int block = 0; block < token.blocks(); block++)
        token.activation[block] = activation_block();

      // fill the gate/up beats, then the down beats
      center = gate_up_center(d);
      for (int chunk = 0; chunk < token.chunks(); chunk++)
        for (int position = 0; position < 4 * token.blocks(); position++)
          token.beat[token.gate_up_start(chunk) + position] = weight_beat(center);
      for (int chunk = 0; chunk < token.chunks(); chunk++)
        for (int index = 0; index < token.drain_beats(); index++)
          token.beat[token.down_beat(chunk, index)] = weight_beat(123 + down_scale_shift);
      return token;
    endfunction

    // Hand-built values
    // Elements 0 to 17 of a palette block are 2^0 to 2^17 in units of 2^-9
    // and elements 18 to 31 are 448. Weight codes can then spell any sum
    // below 155 x 448 exactly, so a weight block can carry any FP32 value
    // to a lane, one block value at a time.
    function bit [7:0] palette_code(int element);
      if (element >= 18)
        return 8'h7E;
      if (element < 3)
        return 8'(1 << element);
      return {1'b0, 4'(element - 2), 3'd0};
    endfunction

    function bit [263:0] palette_block(int scale);
      bit [263:0] block;
      for (int element = 0; element < 32; element++)
        block[8*element +: 8] = palette_code(element);
      block[263:256] = 8'(scale);
      return block;
    endfunction

    // Weight codes whose products with a palette block add up to magnitude
    function bit [127:0] palette_weights(longint unsigned magnitude, bit negative);
      int weight [7] = '{12, 8, 6, 4, 3, 2, 1};
      bit [2:0] weight_code [7] = '{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1};
      bit [127:0] codes;
      longint unsigned multiple;
      longint unsigned rest;

      codes = '0;
      multiple = magnitude / longint'(E4M3_LARGEST);
      rest = magnitude % longint'(E4M3_LARGEST);

      // spend the multiples of 448 on the large elements
      for (int element = 18; element < 32; element++)
        foreach (weight[n])
          if (multiple >= longint'(weight[n])) begin
            codes[4*element +: 4] = {negative, weight_code[n]};
            multiple -= longint'(weight[n]);
            break;
          end
      if (multiple != 0)
        stimulus_fatal($sformatf("no palette weights for the magnitude %0d", magnitude));

      // spell the rest in binary
      for (int element = 0; element < 18; element++)
        if (rest[element])
          codes[4*element +: 4] = {negative, 3'd1};
      return codes;
    endfunction

    // Weight block whose product with a palette block of the given scale is value
    function bit [135:0] value_block(bit [31:0] value, int palette_scale);
      longint unsigned significand;
      int lsb_exponent;
      int scale;

      if (value[30:23] == 0)
        return {8'd127, 128'd0};
      significand = {40'd1, value[22:0]};
      lsb_exponent = int'(value[30:23]) - 150;
      while (!significand[0]) begin
        significand >>= 1;
        lsb_exponent++;
      end
      scale = lsb_exponent + 264 - palette_scale;
      if (scale < 1 || scale > 254)
        stimulus_fatal($sformatf("the value %h needs the weight scale %0d", value, scale));
      return {8'(scale), palette_weights(significand, value[31])};
    endfunction

    // FP32 value of magnitude * 2^lsb_exponent, which must be exact
    function bit [31:0] exact_fp32(bit negative, longint unsigned magnitude, int lsb_exponent);
      if (magnitude == 0)
        return 32'h0;
      while (magnitude >= (64'd1 << 24)) begin
        if (magnitude[0])
          stimulus_fatal($sformatf("%0d x 2^%0d has more than 24 significant bits", magnitude, lsb_exponent));
        magnitude >>= 1;
        lsb_exponent++;
      end
      while (magnitude < (64'd1 << 23)) begin
        magnitude <<= 1;
        lsb_exponent--;
      end
      if (lsb_exponent + 150 < 1 || lsb_exponent + 150 > 254)
        stimulus_fatal($sformatf("2^%0d is outside the FP32 range", lsb_exponent + 23));
      return {negative, 8'(lsb_exponent + 150), magnitude[22:0]};
    endfunction

    // Set the block values of one gate or up row of a palette token
    function void set_row(mlp_token token, int chunk, int group, int lane, bit [31:0] values [8]);
      for (int block = 0; block < token.blocks(); block++)
        token.set_weight_block(token.gate_up_beat(chunk, group, block), lane, value_block(values[block], 127));
    endfunction

    // Give a row one value in its first block
    function void set_row_value(mlp_token token, int chunk, int group, int lane, bit [31:0] value);
      set_row(token, chunk, group, lane, '{value, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
    endfunction

    // Random token of D = 128 or 256 on palette activations
    function mlp_token palette_token(int id, int d, int i, int o);
      mlp_token token;
      token = make_token(id, d, i, o);
      token.regular = 1'b0;
      for (int block = 0; block < token.blocks(); block++)
        token.activation[block] = palette_block(127);
      return token;
    endfunction

    // Gate rows that cancel to a few units of their last place, between
    // the two pair sums, inside the first pair or in the first partial
    // sum, with up rows of eight random values
    function mlp_token cancellation_token(int id);
      mlp_token token;
      bit [31:0] values [8];
      int kind;
      bit negative;
      int exponent;
      int offset;
      int difference;
      int row;
      longint unsigned low;

      token = palette_token(id, 256, 64, 32);
      for (int chunk = 0; chunk < 2; chunk++)
        for (int group = 0; group < 4; group++)
          for (int pair = 0; pair < 8; pair++) begin
            row = 32 * chunk + 8 * group + pair;
            negative = chance(50);
            exponent = between(-1, 1);
            offset = chance(50) ? 22 : between(6, 22);
            difference = between(1, 3);
            low = next() % (64'd1 << offset);
            kind = below(4);

            // build the gate row
            values = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
            if (kind < 2) begin
              values[0] = exact_fp32(negative, 1, exponent + offset);
              values[1] = exact_fp32(negative, low, exponent);
              values[2] = exact_fp32(!negative, 1, exponent + offset);
              values[3] = exact_fp32(!negative, low + 64'(difference), exponent);
              token.intended_row[2 * row] = exact_fp32(!negative, 64'(difference), exponent);
            end else begin
              values[0] = exact_fp32(negative, (64'd1 << offset) + low, exponent);
              values[kind == 2 ? 1 : 4] = exact_fp32(!negative, (64'd1 << offset) + low - 64'(difference), exponent);
              token.intended_row[2 * row] = exact_fp32(negative, 64'(difference), exponent);
            end
            set_row(token, chunk, group, 2 * pair, values);

            // build the up row
            for (int block = 0; block < 8; block++)
              values[block] = exact_fp32(chance(30), (64'd1 << 23) | 64'(below(1 << 23)), between(-25, -23));
            set_row(token, chunk, group, 2 * pair + 1, values);
          end
      return token;
    endfunction

    // Rows whose h hangs on one rounding decision. Every gate value is at
    // least 16, where the sigmoid is exactly 1, so h is g * u rounded once.
    // In chunks 0 to 2, u is T = 1.ab010001 x 2^x or one unit above it,
    // and an exact tie or a sticky bit in one of the lane's three adders
    // decides which. 16T lies on a BF16 tie whose even side lies on an
    // E4M3 tie, so one unit of u moves an element of the requantized block.
    // In chunks 3 to 11, g * u lies above such a BF16 tie by less than 2^33
    // units of the product of the two significands, so a small loss in the
    // exact product moves an element too.
    function mlp_token tie_token(int id);
      mlp_token token;
      bit [31:0] values [8];
      bit [31:0] gate;
      bit [31:0] tie;
      bit [31:0] half;
      bit [31:0] over;
      bit negative;
      bit up_round;
      int exponent;
      int kind;
      int row;
      int lead;
      longint unsigned pattern;
      longint unsigned gate_significand;
      longint unsigned up_significand;
      longint unsigned midpoint;
      bit [7:0] kept;

      token = palette_token(id, 256, 384, 32);
      for (int chunk = 0; chunk < 12; chunk++)
        for (int group = 0; group < 4; group++)
          for (int pair = 0; pair < 8; pair++) begin
            row = 32 * chunk + 8 * group + pair;
            negative = chance(50);
            exponent = between(-3, 0);
            kept = {1'b1, 1'(below(2)), 1'(below(2)), 5'b01000};

            if (chunk < 3) begin
              // place a tie in one adder of the up row
              pattern = {40'd0, kept, 16'h8000};
              tie = exact_fp32(negative, pattern, exponent - 23);
              half = exact_fp32(negative, 1, exponent - 24);
              over = exact_fp32(negative, (64'd1 << 23) + 1, exponent - 47);
              gate = exact_fp32(1'b0, 1, 4);
              kind = below(14);
              values = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
              case (kind)
                0: values[0:1] = '{tie, half};
                1: values[0:1] = '{half, tie};
                2: values[2:3] = '{tie, half};
                3: values[2:3] = '{half, tie};
                4: values[0:3] = '{tie, 32'h0, half, 32'h0};
                5: values[0:3] = '{32'h0, half, 32'h0, tie};
                6: values[0:1] = '{tie, over};
                7: values[0:1] = '{over, tie};
                8: values[2:3] = '{over, tie};
                9: values[0:3] = '{tie, 32'h0, over, 32'h0};
                10: values[0:4] = '{tie, 32'h0, 32'h0, 32'h0, half};
                11: values[0:4] = '{half, 32'h0, 32'h0, 32'h0, tie};
                12: values[1:5] = '{tie, 32'h0, 32'h0, 32'h0, over};
                default: values[2:6] = '{over, 32'h0, 32'h0, 32'h0, tie};
              endcase
              up_round = (kind >= 6 && kind <= 9) || kind >= 12;
              token.intended_row[2 * row + 1] = exact_fp32(negative, pattern + 64'(up_round), exponent - 23);
              token.intended_h[row] = {negative, 8'(exponent + 131), 7'(kept + 8'(up_round))};
            end else begin
              // put g * u just above a BF16 tie
              do begin
                gate_significand = (64'd1 << 23) | 64'(below(1 << 23));
                lead = 47;
                midpoint = {55'd0, kept, 1'b1} << 39;
                up_significand = (midpoint + gate_significand - 1) / gate_significand;
                if (up_significand >= (64'd1 << 24)) begin
                  lead = 46;
                  midpoint >>= 1;
                  up_significand = (midpoint + gate_significand - 1) / gate_significand;
                end
                up_significand += 64'(below(int'(((64'd1 << 33) - (up_significand * gate_significand - midpoint))
                                                 / gate_significand)));
              end while (up_significand < (64'd1 << 23) || up_significand >= (64'd1 << 24)
                         || up_significand * gate_significand == midpoint);
              gate = exact_fp32(1'b0, gate_significand, -19);
              values = '{exact_fp32(negative, up_significand, exponent - 23), 32'h0, 32'h0, 32'h0,
                         32'h0, 32'h0, 32'h0, 32'h0};
              token.intended_h[row] = {negative, 8'(lead + exponent + 85), 7'(kept + 8'd1)};
            end

            set_row_value(token, chunk, group, 2 * pair, gate);
            set_row(token, chunk, group, 2 * pair + 1, values);
            token.intended_row[2 * row] = gate;
          end
      return token;
    endfunction

    // Down sums whose second chunk decides a rounding through the sticky
    // bit alone. The h values of each chunk requantize to a palette block,
    // so that the down weights can spell any block value. In three beats
    // of four, the first block value of an output is even in its last
    // place, and the second lies 4 to 24 binades below it, with a one at
    // the guard position and another below the adder's frame. The fourth
    // beat adds a random value.
    function mlp_token store_rounding_token(int id);
      mlp_token token;
      bit [31:0] first;
      bit [31:0] second;
      bit negative;
      int magnitude_exponent [2];
      int exponent;
      int distance;
      int step;
      int index;
      longint unsigned significand;
      longint unsigned margin;

      token = palette_token(id, 128, 64, 128);
      magnitude_exponent[0] = between(-1, 1);
      magnitude_exponent[1] = magnitude_exponent[0] + between(1, 3);

      // make each chunk's h a palette
      for (int chunk = 0; chunk < 2; chunk++) begin
        for (int group = 0; group < 4; group++)
          for (int pair = 0; pair < 8; pair++) begin
            index = 8 * group + pair;
            set_row_value(token, chunk, group, 2 * pair, exact_fp32(1'b0, 1, 4));
            if (index < 18) begin
              set_row_value(token, chunk, group, 2 * pair + 1, exact_fp32(1'b0, 1, magnitude_exponent[chunk] + index - 21));
              token.intended_h[32 * chunk + index] = {1'b0, 8'(magnitude_exponent[chunk] + index + 110), 7'h00};
            end else begin
              set_row_value(token, chunk, group, 2 * pair + 1, exact_fp32(1'b0, 7, magnitude_exponent[chunk] - 6));
              token.intended_h[32 * chunk + index] = {1'b0, 8'(magnitude_exponent[chunk] + 127), 7'h60};
            end
          end
        token.intended_block[chunk] = palette_block(119 + magnitude_exponent[chunk]);
      end

      // build each output from two block values
      for (int beat_index = 0; beat_index < token.drain_beats(); beat_index++)
        for (int lane = 0; lane < 16; lane++) begin
          index = 16 * beat_index + lane;
          negative = chance(50);
          exponent = between(-3, 3);
          distance = beat_index % 4 == 0 ? 24 : (chance(25) ? 24 : between(4, 22));
          step = distance == 24 ? 0 : 1 << (23 - distance);
          margin = distance == 24 ? 2 : 64'd1 << (24 - distance);
          significand = (64'd1 << 23) + margin + 2 + 64'(below(int'((64'd1 << 23) - 2 * margin - 4)));
          significand[0] = 1'b0;
          first = exact_fp32(negative, significand, exponent - 23);
          case (beat_index % 4)
            0, 1: begin
              second = exact_fp32(negative, (64'd1 << 23) + (distance == 24 ? 0 : 64'd1 << (distance - 1)) + 1,
                                  exponent - distance - 23);
              token.intended_sum[index] = exact_fp32(negative, significand + 64'(step) + 1, exponent - 23);
            end
            2: begin
              second = exact_fp32(!negative, (64'd1 << 23) + (distance == 24 ? 0 : 64'd1 << (distance - 1)) + 1,
                                  exponent - distance - 23);
              token.intended_sum[index] = exact_fp32(negative, significand - 64'(step) - 1, exponent - 23);
            end
            default:
              second = exact_fp32(chance(50), (64'd1 << 23) | 64'(below(1 << 23)), exponent - 23 - between(0, 30));
          endcase
          token.set_weight_block(token.down_beat(0, beat_index), lane, value_block(first, 119 + magnitude_exponent[0]));
          token.set_weight_block(token.down_beat(1, beat_index), lane, value_block(second, 119 + magnitude_exponent[1]));
        end
      return token;
    endfunction
  endclass

endpackage
