// Slice scan shift bench
`timescale 1ns/1ps

module slice_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // Hold shift mode with the functional inputs at zero
  mlp_slice dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .wt_data        (544'd0),
    .act_data       (264'd0),
    .cmd_valid      (1'b0),
    .cmd_down       (1'b0),
    .cmd_first      (1'b0),
    .cmd_last       (1'b0),
    .cmd_addr       (8'd0),
    .cmd_drain      (1'b0),
    .cmd_drain_addr (8'd0),
    .h_valid        (),
    .h_data         (),
    .psum_valid     (),
    .psum_data      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
