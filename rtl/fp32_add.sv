// Pipelined FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // Unpack the operands
  // A zero exponent field reads as zero, so subnormal inputs become +0.
  logic        augend_sign;
  logic        addend_sign;
  logic [7:0]  augend_exponent;
  logic [7:0]  addend_exponent;
  logic        augend_zero;
  logic        addend_zero;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;

  assign augend_sign = augend[31];
  assign addend_sign = addend[31];
  assign augend_exponent = augend[30:23];
  assign addend_exponent = addend[30:23];
  assign augend_zero = augend_exponent == 8'd0;
  assign addend_zero = addend_exponent == 8'd0;
  assign augend_significand = {~augend_zero, augend[22:0] & {23{~augend_zero}}};
  assign addend_significand = {~addend_zero, addend[22:0] & {23{~addend_zero}}};

  // Classify infinities and NaNs
  logic augend_special;
  logic addend_special;
  logic augend_infinite;
  logic addend_infinite;
  logic result_nan;
  logic result_infinite;
  logic infinite_sign;

  assign augend_special = augend_exponent == 8'hFF;
  assign addend_special = addend_exponent == 8'hFF;
  assign augend_infinite = augend_special & (augend[22:0] == 23'd0);
  assign addend_infinite = addend_special & (addend[22:0] == 23'd0);
  assign result_nan = (augend_special & ~augend_infinite) | (addend_special & ~addend_infinite) | (augend_infinite & addend_infinite & (augend_sign ^ addend_sign));
  assign result_infinite = augend_infinite | addend_infinite;
  assign infinite_sign = augend_infinite ? augend_sign : addend_sign;

  // Order the operands by exponent
  logic [8:0]  exponent_difference;
  logic [7:0]  reverse_difference;
  logic        addend_above;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  shift;

  assign exponent_difference = {1'b0, augend_exponent} - {1'b0, addend_exponent};
  assign reverse_difference = addend_exponent - augend_exponent;
  assign addend_above = exponent_difference[8];
  assign large_exponent = addend_above ? addend_exponent : augend_exponent;
  assign large_significand = addend_above ? addend_significand : augend_significand;
  assign small_significand = addend_above ? augend_significand : addend_significand;
  assign shift = addend_above ? reverse_difference : exponent_difference[7:0];

  // Count trailing zeros of both significands for the sticky bit
  logic [4:0] augend_trailing;
  logic [4:0] addend_trailing;
  logic [4:0] small_trailing;

  leading_zero_count #(.WIDTH(24), .COUNT_WIDTH(5)) u_augend_trailing (
    .data  ({<<{augend_significand}}),
    .count (augend_trailing)
  );

  leading_zero_count #(.WIDTH(24), .COUNT_WIDTH(5)) u_addend_trailing (
    .data  ({<<{addend_significand}}),
    .count (addend_trailing)
  );

  assign small_trailing = addend_above ? augend_trailing : addend_trailing;

  // Align the smaller significand with guard, round and sticky bits
  // The sticky bit is set when the shift passes the lowest one of the
  // significand, which sits three places above the frame's bottom.
  logic [26:0] small_frame;
  logic [26:0] small_shifted;
  logic        sticky;
  logic [26:0] small_aligned;

  assign small_frame = {small_significand, 3'b000};
  assign small_shifted = (shift[7:5] != 3'd0) ? 27'd0 : small_frame >> shift[4:0];
  assign sticky = small_significand[23] & ({3'b000, small_trailing} + 8'd3 < shift);
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};

  // Compare significands for equal exponents
  // With equal exponents and a larger addend significand the operands swap
  // in stage 2, so that a subtraction never goes negative.
  logic swap_equal;
  logic effective_subtract;
  logic result_sign;

  assign swap_equal = (augend_exponent == addend_exponent) & (addend_significand > augend_significand);
  assign effective_subtract = augend_sign ^ addend_sign;

  always_comb begin
    if (result_infinite) begin
      result_sign = infinite_sign;
    end else if (addend_above | swap_equal) begin
      result_sign = addend_sign;
    end else begin
      result_sign = augend_sign;
    end
  end

  // Register stage 1
  logic [23:0] large_significand_s1;
  logic [26:0] small_aligned_s1;
  logic [7:0]  large_exponent_s1;
  logic        swap_s1;
  logic        subtract_s1;
  logic        sign_s1;
  logic        nan_s1;
  logic        infinite_s1;

  always_ff @(posedge clk) begin
    large_significand_s1 <= large_significand;
    small_aligned_s1 <= small_aligned;
    large_exponent_s1 <= large_exponent;
    swap_s1 <= swap_equal;
    subtract_s1 <= effective_subtract;
    sign_s1 <= result_sign;
    nan_s1 <= result_nan;
    infinite_s1 <= result_infinite;
  end

  // Put the larger magnitude first
  logic [26:0] large_frame;
  logic [26:0] first_operand;
  logic [26:0] second_operand;

  assign large_frame = {large_significand_s1, 3'b000};
  assign first_operand = swap_s1 ? small_aligned_s1 : large_frame;
  assign second_operand = swap_s1 ? large_frame : small_aligned_s1;

  // Add or subtract
  logic [27:0] raw_sum;

  assign raw_sum = {1'b0, first_operand} + ({1'b0, second_operand} ^ {28{subtract_s1}}) + 28'(subtract_s1);

  // Register stage 2
  logic [27:0] raw_sum_s2;
  logic [7:0]  large_exponent_s2;
  logic        sign_s2;
  logic        nan_s2;
  logic        infinite_s2;

  always_ff @(posedge clk) begin
    raw_sum_s2 <= raw_sum;
    large_exponent_s2 <= large_exponent_s1;
    sign_s2 <= sign_s1;
    nan_s2 <= nan_s1;
    infinite_s2 <= infinite_s1;
  end

  // Shift the leading one to bit 27
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;

  leading_zero_count #(.WIDTH(28), .COUNT_WIDTH(5)) u_leading_zeros (
    .data  (raw_sum_s2),
    .count (leading_zeros)
  );

  assign normalized = raw_sum_s2 << leading_zeros;

  // Adjust the exponent
  // Bit 26 of the raw sum carries the larger operand's exponent, so bit 27
  // is one above it.
  logic signed [8:0] adjusted_exponent;

  assign adjusted_exponent = signed'(9'(large_exponent_s2) + 9'd1 - 9'(leading_zeros));

  // Register stage 3
  logic [27:0]       normalized_s3;
  logic signed [8:0] exponent_s3;
  logic              sign_s3;
  logic              nan_s3;
  logic              infinite_s3;

  always_ff @(posedge clk) begin
    normalized_s3 <= normalized;
    exponent_s3 <= adjusted_exponent;
    sign_s3 <= sign_s2;
    nan_s3 <= nan_s2;
    infinite_s3 <= infinite_s2;
  end

  // Round the 24-bit significand to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = normalized_s3[3] & ((|normalized_s3[2:0]) | normalized_s3[4]);
  assign rounded = {1'b0, normalized_s3[27:4]} + 25'(round_up);

  // Check the range after rounding
  logic signed [9:0] final_exponent;
  logic              overflow;
  logic              underflow;
  logic              zero;

  assign final_exponent = {exponent_s3[8], exponent_s3} + signed'(10'(rounded[24]));
  assign overflow = final_exponent >= 10'sd255;
  assign underflow = final_exponent <= 10'sd0;
  assign zero = ~normalized_s3[27];

  // Pack the FP32 sum
  logic [31:0] packed_sum;

  always_comb begin
    if (nan_s3) begin
      packed_sum = 32'h7FC0_0000;
    end else if (infinite_s3) begin
      packed_sum = {sign_s3, 8'hFF, 23'd0};
    end else if (zero | underflow) begin
      packed_sum = 32'h0000_0000;
    end else if (overflow) begin
      packed_sum = {sign_s3, 8'hFF, 23'd0};
    end else begin
      packed_sum = {sign_s3, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Register stage 4
  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
