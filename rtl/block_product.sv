// MXFP4 by MXFP8 block product

module block_product (
  input  logic         clk,
  input  logic [135:0] weight_block,
  input  logic [263:0] activation_block,
  output logic [31:0]  value
);

  // Multiply the 32 element pairs
  logic [31:0]       element_negative;
  logic [31:0][21:0] element_magnitude;

  for (genvar element = 0; element < 32; element++) begin : g_element
    element_product u_element (
      .weight_code     (weight_block[4*element+3:4*element]),
      .activation_code (activation_block[8*element+7:8*element]),
      .negative        (element_negative[element]),
      .magnitude       (element_magnitude[element])
    );
  end

  // Encode each signed product for the tree
  // A negative product enters as its ones' complement, and the missing ones
  // are added back as a count of negative products. Bit 22 holds the inverted
  // sign, and the constant that completes the sign extension is 2^27, which
  // is applied to the sum by inverting its top bit.
  logic [31:0][22:0] product_term;

  for (genvar element = 0; element < 32; element++) begin : g_term
    assign product_term[element] = {~element_negative[element], element_magnitude[element] ^ {22{element_negative[element]}}};
  end

  // Count the negative products of each group of eight
  logic [3:0][3:0] group_negatives;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_negatives[group] = ((4'(element_negative[8*group]) + 4'(element_negative[8*group+1])) + (4'(element_negative[8*group+2]) + 4'(element_negative[8*group+3])))
                             + ((4'(element_negative[8*group+4]) + 4'(element_negative[8*group+5])) + (4'(element_negative[8*group+6]) + 4'(element_negative[8*group+7])));
    end
  end

  // Flag a NaN scale or element
  logic [31:0] element_nan;
  logic        block_nan;

  for (genvar element = 0; element < 32; element++) begin : g_nan
    assign element_nan[element] = &activation_block[8*element+6:8*element];
  end

  assign block_nan = (&weight_block[135:128]) | (&activation_block[263:256]) | (|element_nan);

  // Form the biased exponent of a sum whose top bit is bit 26
  logic signed [9:0] scale_exponent;

  assign scale_exponent = signed'(10'(weight_block[135:128]) + 10'(activation_block[263:256])) - 10'sd111;

  // Register stage 1
  logic [31:0][22:0] term_q;
  logic [3:0][3:0]   group_negatives_q;
  logic              nan_s1;
  logic signed [9:0] exponent_s1;

  always_ff @(posedge clk) begin
    term_q <= product_term;
    group_negatives_q <= group_negatives;
    nan_s1 <= block_nan;
    exponent_s1 <= scale_exponent;
  end

  // Reduce 32 terms to 16
  logic [7:0][23:0] level1_sum;
  logic [7:0][22:0] level1_carry;

  for (genvar row = 0; row < 8; row++) begin : g_level1
    compressor_4to2 #(.WIDTH(23)) u_compress (
      .in0   (term_q[4*row]),
      .in1   (term_q[4*row+1]),
      .in2   (term_q[4*row+2]),
      .in3   (term_q[4*row+3]),
      .sum   (level1_sum[row]),
      .carry (level1_carry[row])
    );
  end

  // Reduce 16 terms to 8
  // Each sum word goes in on in3, so that the live low bits of the two sums
  // meet in the second adder of a column and no output bit is constant.
  logic [3:0][24:0] level2_sum;
  logic [3:0][23:0] level2_carry;

  for (genvar row = 0; row < 4; row++) begin : g_level2
    compressor_4to2 #(.WIDTH(24)) u_compress (
      .in0   (level1_sum[2*row]),
      .in1   ({level1_carry[2*row], 1'b0}),
      .in2   ({level1_carry[2*row+1], 1'b0}),
      .in3   (level1_sum[2*row+1]),
      .sum   (level2_sum[row]),
      .carry (level2_carry[row])
    );
  end

  // Reduce 8 terms to 4
  logic [1:0][25:0] level3_sum;
  logic [1:0][24:0] level3_carry;

  for (genvar row = 0; row < 2; row++) begin : g_level3
    compressor_4to2 #(.WIDTH(25)) u_compress (
      .in0   (level2_sum[2*row]),
      .in1   ({level2_carry[2*row], 1'b0}),
      .in2   ({level2_carry[2*row+1], 1'b0}),
      .in3   (level2_sum[2*row+1]),
      .sum   (level3_sum[row]),
      .carry (level3_carry[row])
    );
  end

  // Total the negative products
  logic [5:0] negative_count;

  assign negative_count = (6'(group_negatives_q[0]) + 6'(group_negatives_q[1])) + (6'(group_negatives_q[2]) + 6'(group_negatives_q[3]));

  // Register stage 2
  logic [1:0][25:0]  level3_sum_q;
  logic [1:0][24:0]  level3_carry_q;
  logic [5:0]        negative_count_q;
  logic              nan_s2;
  logic signed [9:0] exponent_s2;

  always_ff @(posedge clk) begin
    level3_sum_q <= level3_sum;
    level3_carry_q <= level3_carry;
    negative_count_q <= negative_count;
    nan_s2 <= nan_s1;
    exponent_s2 <= exponent_s1;
  end

  // Reduce 4 terms to 2
  logic [26:0] level4_sum;
  logic [25:0] level4_carry;

  compressor_4to2 #(.WIDTH(26)) u_level4 (
    .in0   (level3_sum_q[0]),
    .in1   ({level3_carry_q[0], 1'b0}),
    .in2   ({level3_carry_q[1], 1'b0}),
    .in3   (level3_sum_q[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Add the negative count in a 3:2 level
  logic [26:0] count_term;
  logic [26:0] tree_level4_carry;
  logic [26:0] tree_sum;
  logic [26:0] tree_carry;

  assign count_term = 27'(negative_count_q);
  assign tree_level4_carry = {level4_carry, 1'b0};
  assign tree_sum = level4_sum ^ tree_level4_carry ^ count_term;
  assign tree_carry = (level4_sum & tree_level4_carry) | (level4_sum & count_term) | (tree_level4_carry & count_term);

  // Register stage 3
  logic [26:0]       tree_sum_q;
  logic [26:0]       tree_carry_q;
  logic              nan_s3;
  logic signed [9:0] exponent_s3;

  always_ff @(posedge clk) begin
    tree_sum_q <= tree_sum;
    tree_carry_q <= tree_carry;
    nan_s3 <= nan_s2;
    exponent_s3 <= exponent_s2;
  end

  // Add the two tree words
  logic [27:0] sum_word;
  logic [27:0] carry_word;
  logic [27:0] total;

  assign sum_word = {1'b0, tree_sum_q};
  assign carry_word = {tree_carry_q, 1'b0};
  assign total = sum_word + carry_word;

  // Add them with minus one through a 3:2 level
  logic [27:0] decrement_sum;
  logic [27:0] decrement_carry;
  logic [27:0] total_minus_one;

  assign decrement_sum = ~(sum_word ^ carry_word);
  assign decrement_carry = {(sum_word[26:0] | carry_word[26:0]), 1'b0};
  assign total_minus_one = decrement_sum + decrement_carry;

  // Register stage 4
  // Bit 27 of the total is inverted here, which adds the 2^27 of the sign
  // extension. Bit 0 of S - 1 is always the inverse of bit 0 of S, so only
  // bits 26 to 1 of S - 1 are kept.
  logic [27:0]       total_q;
  logic [26:1]       total_minus_one_q;
  logic              nan_s4;
  logic signed [9:0] exponent_s4;

  always_ff @(posedge clk) begin
    total_q <= {~total[27], total[26:0]};
    total_minus_one_q <= total_minus_one[26:1];
    nan_s4 <= nan_s3;
    exponent_s4 <= exponent_s3;
  end

  // Take the magnitude as S or the complement of S - 1
  logic        sum_negative;
  logic [26:0] sum_magnitude;

  assign sum_negative = total_q[27];
  assign sum_magnitude = sum_negative ? {~total_minus_one_q, total_q[0]} : total_q[26:0];

  // Shift the leading one to bit 26
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;

  leading_zero_count #(.WIDTH(27), .COUNT_WIDTH(5)) u_leading_zeros (
    .data  (sum_magnitude),
    .count (leading_zeros)
  );

  assign normalized = sum_magnitude << leading_zeros;

  // Register stage 5
  logic [26:0]       normalized_q;
  logic              negative_s5;
  logic              nan_s5;
  logic signed [9:0] exponent_s5;

  always_ff @(posedge clk) begin
    normalized_q <= normalized;
    negative_s5 <= sum_negative;
    nan_s5 <= nan_s4;
    exponent_s5 <= exponent_s4 - signed'(10'(leading_zeros));
  end

  // Round the 24-bit significand to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = normalized_q[2] & ((|normalized_q[1:0]) | normalized_q[3]);
  assign rounded = {1'b0, normalized_q[26:3]} + 25'(round_up);

  // Check the range after rounding
  logic signed [9:0] final_exponent;
  logic              overflow;
  logic              underflow;
  logic              zero;

  assign final_exponent = exponent_s5 + signed'(10'(rounded[24]));
  assign overflow = final_exponent >= 10'sd255;
  assign underflow = final_exponent <= 10'sd0;
  assign zero = ~normalized_q[26];

  // Pack the FP32 value
  logic [31:0] packed_value;

  always_comb begin
    if (nan_s5) begin
      packed_value = 32'h7FC0_0000;
    end else if (zero | underflow) begin
      packed_value = 32'h0000_0000;
    end else if (overflow) begin
      packed_value = {negative_s5, 8'hFF, 23'd0};
    end else begin
      packed_value = {negative_s5, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Register stage 6
  always_ff @(posedge clk) begin
    value <= packed_value;
  end

endmodule
