// Leading zero counter

module leading_zero_count #(
  parameter int WIDTH = 27,
  parameter int COUNT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = COUNT_WIDTH;
  localparam int PADDED = 1 << LEVELS;

  // Pad the low end with ones
  // WIDTH must stay below 2^COUNT_WIDTH. The padding then stops the count at
  // WIDTH for an all-zero input.
  logic [PADDED-1:0] padded;

  assign padded = {data, {(PADDED - WIDTH){1'b1}}};

  // Merge the halves of each group level by level
  logic [LEVELS:0][PADDED-1:0]             group_zero;
  logic [LEVELS:0][PADDED-1:0][LEVELS-1:0] group_count;

  always_comb begin
    group_zero = '0;
    group_count = '0;
    for (int bit_index = 0; bit_index < PADDED; bit_index++) begin
      group_zero[0][bit_index] = ~padded[bit_index];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int group = 0; group < (PADDED >> level); group++) begin
        group_zero[level][group] = group_zero[level-1][2*group+1] & group_zero[level-1][2*group];
        if (group_zero[level-1][2*group+1]) begin
          group_count[level][group] = group_count[level-1][2*group] | LEVELS'(1 << (level - 1));
        end else begin
          group_count[level][group] = group_count[level-1][2*group+1];
        end
      end
    end
  end

  assign count = group_count[LEVELS][0];

endmodule
