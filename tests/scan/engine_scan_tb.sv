// Engine scan shift bench
`timescale 1ns/1ps

module engine_scan_tb;

  logic        clk;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // Hold shift mode with the functional inputs at zero
  mlp_engine dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .wt_valid   (1'b0),
    .wt_data    (2176'd0),
    .wt_ready   (),
    .act_valid  (1'b0),
    .act_data   (264'd0),
    .act_ready  (),
    .psum_valid (),
    .psum_data  (),
    .psum_ready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(20)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
