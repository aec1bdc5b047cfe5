// Carry-save adder tree

module carry_save_tree #(
  parameter int WIDTH = 8,
  parameter int ROWS = 3
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Count the rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int first_row_of(int level);
    int total;
    total = 0;
    for (int step = 0; step < level; step++) begin
      total += rows_at(step);
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = first_row_of(LEVELS + 1);

  logic [WIDTH-1:0] node [NODES];

  // Load the input rows
  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign node[row] = rows[row];
  end

  // Compress three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int FIRST = first_row_of(level);
    localparam int NEXT = first_row_of(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[FIRST + 3 * group];
      assign b = node[FIRST + 3 * group + 1];
      assign c = node[FIRST + 3 * group + 2];
      assign node[NEXT + 2 * group] = a ^ b ^ c;
      assign node[NEXT + 2 * group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign node[NEXT + 2 * GROUPS + rest] = node[FIRST + 3 * GROUPS + rest];
    end
  end

  assign sum = node[NODES - 2];
  assign carry = node[NODES - 1];

endmodule
