// Activation broadcast register

module activation_broadcast (
  input  logic         clk,
  input  logic         select_down,
  input  logic [263:0] buffer_block,
  input  logic [263:0] requantized_block,
  output logic [263:0] act_data
);

  // Take the buffer block on gate/up beats and the chunk block on down beats
  always_ff @(posedge clk) begin
    act_data <= select_down ? requantized_block : buffer_block;
  end

endmodule
