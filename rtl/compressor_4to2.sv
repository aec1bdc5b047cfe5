// Row of 4:2 compressors

module compressor_4to2 #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH-1:0] carry
);

  // Compress each column
  // carry[j] weighs 2^(j+1). The lateral carry of a column depends on in0 to
  // in2 alone, so it never ripples along the row.
  logic [WIDTH:0]   lateral;
  logic [WIDTH-1:0] partial;

  assign lateral[0] = 1'b0;

  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    assign partial[column] = in0[column] ^ in1[column] ^ in2[column];
    assign lateral[column+1] = (in0[column] & in1[column]) | (in0[column] & in2[column]) | (in1[column] & in2[column]);
    assign sum[column] = partial[column] ^ in3[column] ^ lateral[column];
    assign carry[column] = (partial[column] & in3[column]) | (partial[column] & lateral[column]) | (in3[column] & lateral[column]);
  end

  assign sum[WIDTH] = lateral[WIDTH];

endmodule
