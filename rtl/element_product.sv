// E2M1 by E4M3 element product

module element_product (
  input  logic [3:0]  weight_code,
  input  logic [7:0]  activation_code,
  output logic        negative,
  output logic [21:0] magnitude
);

  // Decode the weight as significand and shift
  logic [1:0] weight_exponent;
  logic [1:0] weight_significand;
  logic [1:0] weight_shift;

  assign weight_exponent = weight_code[2:1];
  assign weight_significand = {weight_exponent != 2'd0, weight_code[0]};
  assign weight_shift = (weight_exponent == 2'd0) ? 2'd0 : weight_exponent - 2'd1;

  // Decode the activation as significand and shift
  logic [3:0] activation_exponent;
  logic [3:0] activation_significand;
  logic [3:0] activation_shift;

  assign activation_exponent = activation_code[6:3];
  assign activation_significand = {activation_exponent != 4'd0, activation_code[2:0]};
  assign activation_shift = (activation_exponent == 4'd0) ? 4'd0 : activation_exponent - 4'd1;

  // Multiply the significands
  logic [5:0] significand_product;

  assign significand_product = weight_significand * activation_significand;

  // Align the product in units of 2^-10
  logic [7:0] weighted_product;

  assign weighted_product = {2'b00, significand_product} << weight_shift;
  assign magnitude = {14'd0, weighted_product} << activation_shift;

  assign negative = weight_code[3] ^ activation_code[7];

endmodule
