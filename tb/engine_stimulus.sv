// Seeded engine stimulus
package engine_stimulus;

  import engine_reference::*;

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
  endclass

endpackage
