// Activation broadcast registers

module activation_broadcast (
  input  logic              clk,
  input  logic              select_down,
  input  logic              select_second,
  input  logic              select_following,
  input  logic [263:0]      block_head,
  input  logic [263:0]      block_second,
  input  logic [263:0]      block_current,
  input  logic [263:0]      block_following,
  output logic [1:0][263:0] act_data
);

  // Pick the block of the beat that the next edge may take
  logic [263:0] block;

  always_comb begin
    if (select_down) begin
      block = select_following ? block_following : block_current;
    end else begin
      block = select_second ? block_second : block_head;
    end
  end

  // Register one copy for the west slices and one for the east slices
  // Copy 0 feeds slices 0 and 2 and copy 1 feeds slices 1 and 3, so each
  // register drives one half of the die.
  always_ff @(posedge clk) begin
    act_data[0] <= block;
    act_data[1] <= block;
  end

endmodule
