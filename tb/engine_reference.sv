// Engine arithmetic reference
package engine_reference;

  localparam bit [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam bit [15:0] BF16_NAN = 16'h7FC0;
  localparam int E4M3_LARGEST = 229376;

  localparam int SIGMOID_TABLE [0:128] = '{
    32768, 34813, 36843, 38841, 40793, 42687, 44511, 46254,
    47911, 49474, 50941, 52310, 53581, 54754, 55834, 56822,
    57724, 58544, 59287, 59959, 60565, 61109, 61598, 62036,
    62428, 62778, 63090, 63368, 63615, 63835, 64030, 64203,
    64357, 64494, 64614, 64721, 64816, 64900, 64974, 65039,
    65097, 65149, 65194, 65234, 65269, 65300, 65328, 65352,
    65374, 65393, 65410, 65425, 65438, 65449, 65459, 65468,
    65476, 65483, 65489, 65495, 65500, 65504, 65508, 65511,
    65514, 65517, 65519, 65521, 65523, 65524, 65526, 65527,
    65528, 65529, 65530, 65530, 65531, 65532, 65532, 65533,
    65533, 65533, 65534, 65534, 65534, 65534, 65535, 65535,
    65535, 65535, 65535, 65535, 65535, 65535, 65535, 65536,
    65536, 65536, 65536, 65536, 65536, 65536, 65536, 65536,
    65536, 65536, 65536, 65536, 65536, 65536, 65536, 65536,
    65536, 65536, 65536, 65536, 65536, 65536, 65536, 65536,
    65536, 65536, 65536, 65536, 65536, 65536, 65536, 65536,
    65536
  };

  localparam int E2M1_MAGNITUDE [0:7] = '{0, 1, 2, 3, 4, 6, 8, 12};

  // Special cases of the formats
  typedef enum int {
    BLOCK_NAN,
    BLOCK_INFINITE,
    BLOCK_FLUSHED,
    ADD_INFINITE,
    ADD_FLUSHED,
    ADD_CANCELLED,
    SILU_NAN,
    SILU_TABLE,
    SILU_SATURATED,
    SILU_INFINITE,
    SILU_FLUSHED,
    REQUANT_NAN,
    REQUANT_CLAMPED,
    REQUANT_SUBNORMAL,
    EVENT_KINDS
  } event_kind;

  // Number formats, with a count of the special cases met
  class mlp_arithmetic;

    static int unsigned event_count [EVENT_KINDS];

    static function void clear_events();
      for (int kind = 0; kind < EVENT_KINDS; kind++)
        event_count[kind] = 0;
    endfunction

    static function void note(event_kind kind);
      event_count[kind]++;
    endfunction

    static function bit fp32_is_nan(bit [31:0] value);
      return value[30:23] == 8'hFF && value[22:0] != 0;
    endfunction

    static function bit fp32_is_special(bit [31:0] value);
      return value[30:23] == 8'hFF;
    endfunction

    static function int leading_one(bit [127:0] value);
      for (int position = 127; position >= 0; position--)
        if (value[position])
          return position;
      return -1;
    endfunction

    static function int leading_one64(longint unsigned value);
      for (int position = 63; position >= 0; position--)
        if (value[position])
          return position;
      return -1;
    endfunction

    // Round magnitude * 2^lsb_exponent to a 24-bit significand. Overflow
    // gives the infinity and an exponent below -126 after rounding gives +0.
    static function bit [31:0] round_fp32(bit sign, longint unsigned magnitude, int lsb_exponent,
                                             output int status);
      int drop;
      int exponent;
      longint unsigned kept;
      longint unsigned rest;
      longint unsigned half;

      status = 0;
      if (magnitude == 0)
        return 32'h0;

      // keep the top 24 bits
      drop = leading_one64(magnitude) - 23;
      if (drop > 0) begin
        kept = magnitude >> drop;
        rest = magnitude & ((64'd1 << drop) - 1);
        half = 64'd1 << (drop - 1);
        if (rest > half || (rest == half && kept[0]))
          kept++;
        if (kept[24]) begin
          kept = kept >> 1;
          drop++;
        end
      end else begin
        kept = magnitude << (-drop);
      end

      // apply the range
      exponent = lsb_exponent + drop + 23;
      if (exponent > 127) begin
        status = 1;
        return {sign, 8'hFF, 23'h0};
      end
      if (exponent < -126) begin
        status = 2;
        return 32'h0;
      end
      return {sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    // Round magnitude * 2^lsb_exponent to an 8-bit significand
    static function bit [15:0] round_bf16(bit sign, bit [127:0] magnitude, int lsb_exponent,
                                             output int status);
      int drop;
      int exponent;
      bit [127:0] kept;
      bit [127:0] rest;
      bit [127:0] half;

      status = 0;
      if (magnitude == 0)
        return 16'h0;

      // keep the top 8 bits
      drop = leading_one(magnitude) - 7;
      if (drop > 0) begin
        kept = magnitude >> drop;
        rest = magnitude & ((128'd1 << drop) - 1);
        half = 128'd1 << (drop - 1);
        if (rest > half || (rest == half && kept[0]))
          kept++;
        if (kept[8]) begin
          kept = kept >> 1;
          drop++;
        end
      end else begin
        kept = magnitude << (-drop);
      end

      // apply the range
      exponent = lsb_exponent + drop + 7;
      if (exponent > 127) begin
        status = 1;
        return {sign, 8'hFF, 7'h0};
      end
      if (exponent < -126) begin
        status = 2;
        return 16'h0;
      end
      return {sign, 8'(exponent + 127), kept[6:0]};
    endfunction

    static function bit e4m3_is_nan(bit [7:0] code);
      return code[6:0] == 7'h7F;
    endfunction

    // Magnitude in units of 2^-9
    static function int e4m3_magnitude(bit [7:0] code);
      if (code[6:3] == 0)
        return int'(code[2:0]);
      return (8 + int'(code[2:0])) << (int'(code[6:3]) - 1);
    endfunction

    // E4M3 code of a magnitude already on the grid
    static function bit [7:0] e4m3_code(bit sign, int magnitude);
      int top;

      if (magnitude == 0)
        return 8'h00;
      if (magnitude < 8)
        return {sign, 4'd0, 3'(magnitude)};
      top = leading_one64(longint'(magnitude));
      return {sign, 4'(top - 2), 3'(magnitude >> (top - 3))};
    endfunction

    static function bit [31:0] block_product(bit [135:0] weight, bit [263:0] activation);
      int scale_weight;
      int scale_activation;
      int sum;
      int product;
      int status;
      bit not_a_number;
      bit [3:0] weight_code;
      bit [7:0] activation_code;
      bit [31:0] result;

      scale_weight = int'(weight[135:128]);
      scale_activation = int'(activation[263:256]);
      not_a_number = scale_weight == 255 || scale_activation == 255;

      // sum the 32 exact products
      sum = 0;
      for (int element = 0; element < 32; element++) begin
        weight_code = weight[4*element +: 4];
        activation_code = activation[8*element +: 8];
        if (e4m3_is_nan(activation_code))
          not_a_number = 1;
        product = E2M1_MAGNITUDE[weight_code[2:0]] * e4m3_magnitude(activation_code);
        if (weight_code[3] ^ activation_code[7])
          sum -= product;
        else
          sum += product;
      end

      // scale and round once
      if (not_a_number) begin
        note(BLOCK_NAN);
        return FP32_NAN;
      end
      if (sum == 0)
        return 32'h0;
      result = round_fp32(sum < 0, longint'(sum < 0 ? -sum : sum), scale_weight + scale_activation - 264, status);
      if (status == 1)
        note(BLOCK_INFINITE);
      if (status == 2)
        note(BLOCK_FLUSHED);
      return result;
    endfunction

    static function bit [31:0] fp32_add(bit [31:0] a, bit [31:0] b);
      int exponent_a;
      int exponent_b;
      int shift;
      int status;
      bit sign;
      longint unsigned significand_a;
      longint unsigned significand_b;
      longint unsigned magnitude;
      bit [31:0] larger;
      bit [31:0] smaller;
      bit [31:0] result;

      // handle special operands
      if (fp32_is_nan(a) || fp32_is_nan(b))
        return FP32_NAN;
      if (fp32_is_special(a) && fp32_is_special(b))
        return a[31] == b[31] ? a : FP32_NAN;
      if (fp32_is_special(a))
        return a;
      if (fp32_is_special(b))
        return b;
      if (a[30:23] == 0 && b[30:23] == 0)
        return 32'h0;
      if (a[30:23] == 0)
        return b;
      if (b[30:23] == 0)
        return a;

      // order by exponent
      if (a[30:23] >= b[30:23]) begin
        larger = a;
        smaller = b;
      end else begin
        larger = b;
        smaller = a;
      end
      exponent_a = int'(larger[30:23]);
      exponent_b = int'(smaller[30:23]);
      shift = exponent_a - exponent_b;

      // A smaller operand 26 or more binades down stays below half an ulp
      // of the larger one, even where the larger is a power of two.
      if (shift >= 26)
        return larger;

      // add exactly
      significand_a = {40'd1, larger[22:0]} << shift;
      significand_b = {40'd1, smaller[22:0]};
      if (larger[31] == smaller[31]) begin
        magnitude = significand_a + significand_b;
        sign = larger[31];
      end else if (significand_a >= significand_b) begin
        magnitude = significand_a - significand_b;
        sign = larger[31];
      end else begin
        magnitude = significand_b - significand_a;
        sign = smaller[31];
      end
      if (magnitude == 0) begin
        note(ADD_CANCELLED);
        return 32'h0;
      end

      // round once
      result = round_fp32(sign, magnitude, exponent_b - 150, status);
      if (status == 1)
        note(ADD_INFINITE);
      if (status == 2)
        note(ADD_FLUSHED);
      return result;
    endfunction

    // Sigmoid of g in units of 2^-16
    static function int sigmoid(bit [31:0] gate);
      int exponent;
      int index;
      int fraction;
      int positive;
      longint unsigned scaled;

      exponent = int'(gate[30:23]);
      if (exponent == 0) begin
        scaled = 0;
      end else if (exponent >= 131) begin
        scaled = 64'd16 << 13;
      end else begin
        scaled = {40'd1, gate[22:0]} >> (137 - exponent);
      end

      // interpolate the table
      if (scaled >= (64'd16 << 13)) begin
        positive = 65536;
      end else begin
        index = int'(scaled >> 10);
        fraction = int'(scaled & 1023);
        positive = SIGMOID_TABLE[index] + (((SIGMOID_TABLE[index + 1] - SIGMOID_TABLE[index]) * fraction) >> 10);
      end
      return gate[31] ? 65536 - positive : positive;
    endfunction

    static function bit [15:0] silu_product(bit [31:0] gate, bit [31:0] up);
      int s;
      int status;
      bit [127:0] magnitude;
      bit [15:0] result;

      if (fp32_is_special(gate) || fp32_is_special(up)) begin
        note(SILU_NAN);
        return BF16_NAN;
      end

      // look up the sigmoid
      if (gate[30:23] >= 131)
        note(SILU_SATURATED);
      else if (gate[30:23] != 0)
        note(SILU_TABLE);
      s = sigmoid(gate);
      if (gate[30:23] == 0 || up[30:23] == 0 || s == 0)
        return 16'h0;

      // round the exact product once
      magnitude = 128'({1'b1, gate[22:0]}) * 128'({1'b1, up[22:0]}) * 128'(s);
      result = round_bf16(gate[31] ^ up[31], magnitude,
                          int'(gate[30:23]) + int'(up[30:23]) - 316, status);
      if (status == 1)
        note(SILU_INFINITE);
      if (status == 2)
        note(SILU_FLUSHED);
      return result;
    endfunction

    // Element value is |b| * 2^(127 - scale) rounded onto the E4M3 grid
    static function bit [7:0] requantize_element(bit [15:0] value, int scale);
      int field;
      int unbiased;
      int drop;
      int shift;
      int kept;
      int rest;
      int half;
      int magnitude;

      field = int'(value[14:7]);
      if (field == 0)
        return 8'h00;

      // keep 4 significant bits above 2^-6, else steps of 2^-9
      unbiased = field - scale;
      if (unbiased >= -6) begin
        drop = 4;
        shift = unbiased + 6;
      end else begin
        drop = -(unbiased + 2);
        shift = 0;
        note(REQUANT_SUBNORMAL);
      end
      if (drop > 9) begin
        kept = 0;
      end else begin
        kept = int'({1'b1, value[6:0]}) >> drop;
        rest = int'({1'b1, value[6:0]}) & ((1 << drop) - 1);
        half = 1 << (drop - 1);
        if (rest > half || (rest == half && kept[0]))
          kept++;
      end
      magnitude = kept << shift;

      // clamp at 448
      if (magnitude > E4M3_LARGEST) begin
        magnitude = E4M3_LARGEST;
        note(REQUANT_CLAMPED);
      end
      return e4m3_code(value[15], magnitude);
    endfunction

    static function bit [263:0] requantize(bit [15:0] h [32]);
      int largest;
      int scale;
      bit [263:0] block;

      largest = 0;
      foreach (h[i]) begin
        if (h[i][14:7] == 8'hFF) begin
          note(REQUANT_NAN);
          return {8'd255, 256'd0};
        end
        if (int'(h[i][14:7]) > largest)
          largest = int'(h[i][14:7]);
      end

      scale = largest > 8 ? largest - 8 : 0;
      block = '0;
      block[263:256] = 8'(scale);
      foreach (h[i])
        block[8*i +: 8] = requantize_element(h[i], scale);
      return block;
    endfunction

  endclass

  // One token with its stream, its intermediate values and its sums
  class mlp_token extends mlp_arithmetic;
    int id;
    int d;
    int i;
    int o;
    bit regular;
    bit [263:0] activation [];
    bit [2175:0] beat [];
    bit [31:0] row_result [];
    bit [15:0] h [];
    bit [263:0] chunk_block [];
    bit [31:0] expected [];
    longint accept_cycle [];
    longint drain_cycle [];
    longint load_start;
    longint load_done;
    int pause_cycles [int];

    // Values that a hand-built token is made to reach
    bit [31:0] intended_row [int];
    bit [15:0] intended_h [int];
    bit [263:0] intended_block [int];
    bit [31:0] intended_sum [int];

    function new(int id, int d, int i, int o);
      this.id = id;
      this.d = d;
      this.i = i;
      this.o = o;
      regular = 1;
      activation = new[d / 32];
      beat = new[beat_count()];
      accept_cycle = new[beat_count()];
      drain_cycle = new[drain_beats()];
      load_start = -1;
      load_done = -1;
    endfunction

    function int blocks();
      return d / 32;
    endfunction

    function int chunks();
      return i / 32;
    endfunction

    function int drain_beats();
      return o / 16;
    endfunction

    function int beat_count();
      return chunks() * (4 * blocks() + drain_beats());
    endfunction

    // Stream position of the first beat of GU(j)
    function int gate_up_start(int chunk);
      if (chunk == 0)
        return 0;
      return 4 * blocks() + (chunk - 1) * (4 * blocks() + drain_beats());
    endfunction

    // Stream position of the first beat of DN(j)
    function int down_start(int chunk);
      if (chunk == chunks() - 1)
        return beat_count() - drain_beats();
      return gate_up_start(chunk + 2) - drain_beats();
    endfunction

    // Stream position of the last gate/up beat
    function int gate_up_last();
      return gate_up_start(chunks() - 1) + 4 * blocks() - 1;
    endfunction

    function int gate_up_beat(int chunk, int group, int block);
      return gate_up_start(chunk) + group * blocks() + block;
    endfunction

    function int down_beat(int chunk, int index);
      return down_start(chunk) + index;
    endfunction

    function void set_weight_scale(int position, int block, bit [7:0] code);
      bit [2175:0] data;
      data = beat[position];
      data[136*block + 128 +: 8] = code;
      beat[position] = data;
    endfunction

    function void set_weight_block(int position, int block, bit [135:0] code);
      bit [2175:0] data;
      data = beat[position];
      data[136*block +: 136] = code;
      beat[position] = data;
    endfunction

    // Byte 32 of an activation block is its scale
    function void set_activation_byte(int block, int index, bit [7:0] code);
      bit [263:0] data;
      data = activation[block];
      data[8*index +: 8] = code;
      activation[block] = data;
    endfunction

    function bit [511:0] expected_beat(int index);
      bit [511:0] data;
      for (int lane = 0; lane < 16; lane++)
        data[32*lane +: 32] = expected[16*index + lane];
      return data;
    endfunction

    // Sums that are finite and not zero
    function int usable_sums();
      int count;
      count = 0;
      foreach (expected[n])
        if (expected[n][30:23] != 8'hFF && expected[n] != 0)
          count++;
      return count;
    endfunction

    // Count the intended values that the computed token misses
    function int missed_aims(output string first);
      int missed;
      missed = 0;
      first = "";
      foreach (intended_row[n])
        if (row_result[n] != intended_row[n]) begin
          if (missed == 0)
            first = $sformatf("row result %0d is %h, intended %h", n, row_result[n], intended_row[n]);
          missed++;
        end
      foreach (intended_h[n])
        if (h[n] != intended_h[n]) begin
          if (missed == 0)
            first = $sformatf("h %0d is %h, intended %h", n, h[n], intended_h[n]);
          missed++;
        end
      foreach (intended_block[n])
        if (chunk_block[n] != intended_block[n]) begin
          if (missed == 0)
            first = $sformatf("chunk %0d block is %h, intended %h", n, chunk_block[n], intended_block[n]);
          missed++;
        end
      foreach (intended_sum[n])
        if (expected[n] != intended_sum[n]) begin
          if (missed == 0)
            first = $sformatf("sum %0d is %h, intended %h", n, expected[n], intended_sum[n]);
          missed++;
        end
      return missed;
    endfunction

    // Gate values inside the sigmoid table's range
    function int gates_in_table();
      int count;
      count = 0;
      for (int row = 0; row < i; row++)
        if (row_result[2*row][30:23] != 0 && row_result[2*row][30:23] < 131)
          count++;
      return count;
    endfunction

    // Sums that would change without the last chunk
    function int last_chunk_changes();
      bit [31:0] full [];
      int count;
      full = expected;
      compute(1);
      count = 0;
      foreach (full[n])
        if (full[n] != expected[n])
          count++;
      expected = full;
      return count;
    endfunction

    // Walk the work order. With leave_out the last chunk adds no down sums.
    function void compute(bit leave_out = 0);
      bit [31:0] partial [16][4];
      bit [31:0] value;
      bit [15:0] chunk_h [32];
      int position;

      row_result = new[2 * i];
      h = new[i];
      chunk_block = new[chunks()];
      expected = new[o];

      for (int chunk = 0; chunk < chunks(); chunk++) begin
        // sum the gate and up rows of four row groups
        for (int group = 0; group < 4; group++) begin
          for (int lane = 0; lane < 16; lane++)
            for (int r = 0; r < 4; r++)
              partial[lane][r] = 32'h0;
          for (int block = 0; block < blocks(); block++) begin
            position = gate_up_beat(chunk, group, block);
            for (int lane = 0; lane < 16; lane++) begin
              value = block_product(beat[position][136*lane +: 136], activation[block]);
              partial[lane][block % 4] = block < 4 ? value : fp32_add(partial[lane][block % 4], value);
            end
          end
          for (int lane = 0; lane < 16; lane++)
            row_result[2 * (32 * chunk + 8 * group) + lane] =
              fp32_add(fp32_add(partial[lane][0], partial[lane][1]), fp32_add(partial[lane][2], partial[lane][3]));
          for (int pair = 0; pair < 8; pair++)
            h[32 * chunk + 8 * group + pair] =
              silu_product(row_result[2 * (32 * chunk + 8 * group + pair)],
                           row_result[2 * (32 * chunk + 8 * group + pair) + 1]);
        end

        // requantize the chunk
        for (int row = 0; row < 32; row++)
          chunk_h[row] = h[32 * chunk + row];
        chunk_block[chunk] = requantize(chunk_h);

        // add the down sums
        if (leave_out && chunk == chunks() - 1 && chunk > 0)
          continue;
        for (int index = 0; index < drain_beats(); index++) begin
          position = down_beat(chunk, index);
          for (int lane = 0; lane < 16; lane++) begin
            value = block_product(beat[position][136*lane +: 136], chunk_block[chunk]);
            expected[16*index + lane] = chunk == 0 ? value : fp32_add(expected[16*index + lane], value);
          end
        end
      end
    endfunction
  endclass

endpackage
