// Weight ingress register

module weight_ingress (
  input  logic               clk,
  input  logic [2175:0]      wt_data,
  output logic [3:0][543:0]  slice_weight
);

  // Register the beat once, blocks 4s to 4s+3 for slice s
  always_ff @(posedge clk) begin
    slice_weight <= wt_data;
  end

endmodule
