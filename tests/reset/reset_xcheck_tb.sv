// Reset unknown-state bench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 0.68;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int REPLY_LIMIT = 200;
  localparam int REPORT_LIMIT = 8;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_SHAPE_D = 16'h000C;
  localparam logic [15:0] REG_SHAPE_I = 16'h0010;
  localparam logic [15:0] REG_SHAPE_O = 16'h0014;
  localparam logic [15:0] REG_UNMAPPED = 16'h0100;

  // Smallest token, D = 64, I = 32 and O = 16
  // It takes two activation beats, GU(0) of eight beats, DN(0) of one
  // beat, and leaves one partial-sum beat.
  localparam int TOKEN_D = 64;
  localparam int TOKEN_I = 32;
  localparam int TOKEN_O = 16;
  localparam int TOKEN_ACTIVATION_BEATS = TOKEN_D / 32;
  localparam int TOKEN_WEIGHT_BEATS = 4 * (TOKEN_D / 32) + TOKEN_O / 16;
  localparam int TOKEN_PSUM_BEATS = TOKEN_O / 16;
  localparam int TOKEN_LIMIT = 3000;

  // Ports
  // Data inputs stay unknown while nothing qualifies them, so that no
  // output may rest on a value that the interface leaves open.
  logic          clk = 1'b0;
  logic          rst_n = 1'bx;
  logic          wt_valid = 1'b0;
  logic [2175:0] wt_data = 'x;
  wire           wt_ready;
  logic          act_valid = 1'b0;
  logic [263:0]  act_data = 'x;
  wire           act_ready;
  wire           psum_valid;
  wire  [511:0]  psum_data;
  logic          psum_ready = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'bx;
  logic [15:0]   reg_addr = 'x;
  logic [31:0]   reg_wdata = 'x;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [19:0]   scan_in = 'x;
  wire  [19:0]   scan_out;

  mlp_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .wt_ready   (wt_ready),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_ready  (act_ready),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .psum_ready (psum_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Check the outputs in the middle of every cycle
  bit    checking = 1'b0;
  string phase = "power-up";
  int    cycle = 0;
  int    checked = 0;
  int    unknowns = 0;
  int    qualified_cycles = 0;
  int    answered = 0;
  int    psum_beats = 0;

  task automatic expect_known(string name, logic [511:0] value, int width);
    logic [511:0] mask;
    mask = width == 512 ? '1 : (512'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      if (unknowns < REPORT_LIMIT) begin
        $display("RESET %s is unknown (%0h) in cycle %0d, %s", name, value & mask, cycle, phase);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      expect_known("wt_ready", wt_ready, 1);
      expect_known("act_ready", act_ready, 1);
      expect_known("psum_valid", psum_valid, 1);
      expect_known("reg_ack", reg_ack, 1);
      if (psum_valid === 1'b1) begin
        expect_known("psum_data", psum_data, 512);
        psum_beats += psum_ready;
      end
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", reg_rdata, 32);
        qualified_cycles++;
      end
    end
  end

  // Assert the reset a fraction of a period after an edge
  // The ports close at the first edge after the fall, so the outputs are
  // checked from the cycle after that edge on.
  task automatic reset_assert(real fraction);
    @(posedge clk);
    #(PERIOD_NS * fraction);
    rst_n = 1'b0;
    phase = "reset";
    @(posedge clk);
    checking = 1'b1;
  endtask

  task automatic reset_release(real fraction);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * fraction);
    rst_n = 1'b1;
    phase = "after release";
  endtask

  task automatic idle(int cycles, string name);
    phase = name;
    repeat (cycles) @(posedge clk);
    $display("RESET %0d cycles %s, %0d unknown so far", cycles, name, unknowns);
  endtask

  // Access a register with the four-phase handshake
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REPLY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      answered++;
    end else begin
      $error("RESET no reg_ack for address %h", address);
    end
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REPLY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Send beats with random data
  // Each starts at a falling edge. A ready seen there holds until the
  // next rising edge, where the beat is taken.
  task automatic send_activation(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      act_valid = 1'b1;
      for (int offset = 0; offset < 264; offset += 8) begin
        act_data[offset +: 8] = 8'($urandom);
      end
      while (act_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    act_valid = 1'b0;
    act_data = 'x;
  endtask

  task automatic send_weights(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      wt_valid = 1'b1;
      for (int offset = 0; offset < 2176; offset += 32) begin
        wt_data[offset +: 32] = $urandom;
      end
      while (wt_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    wt_valid = 1'b0;
    wt_data = 'x;
  endtask

  initial begin
    // Reset from the unknown state
    // The reset falls before the first edge, as at power-up, and the
    // ports close at that edge.
    $display("RESET power-up with every register unknown");
    #(PERIOD_NS / 10);
    rst_n = 1'b0;
    phase = "reset";
    @(posedge clk);
    checking = 1'b1;
    $display("RESET rst_n fell, checking from cycle %0d", cycle + 1);
    reset_release(0.4);
    idle(IDLE_CYCLES, "idle after the first reset");

    // Read every register and one unmapped address
    phase = "register reads";
    for (int index = 0; index < 10; index++) begin
      register_access(1'b0, 16'(4 * index), 'x);
    end
    register_access(1'b0, REG_UNMAPPED, 'x);
    $display("RESET %0d register accesses answered", answered);

    // Run one token so that psum_data is qualified
    phase = "token";
    register_access(1'b1, REG_SHAPE_D, 32'(TOKEN_D));
    register_access(1'b1, REG_SHAPE_I, 32'(TOKEN_I));
    register_access(1'b1, REG_SHAPE_O, 32'(TOKEN_O));
    send_activation(TOKEN_ACTIVATION_BEATS);
    send_weights(TOKEN_WEIGHT_BEATS);
    for (int waited = 0; waited < TOKEN_LIMIT && psum_beats < TOKEN_PSUM_BEATS; waited++) begin
      @(negedge clk);
    end
    $display("RESET token of %0d x %0d x %0d, %0d partial-sum beats, %0d unknown so far",
             TOKEN_D, TOKEN_I, TOKEN_O, psum_beats, unknowns);
    idle(IDLE_CYCLES, "idle after the token");

    // Abort and resume
    phase = "abort";
    register_access(1'b1, REG_CTRL, 32'd1);
    idle(20, "in abort");
    register_access(1'b1, REG_CTRL, 32'd0);
    idle(IDLE_CYCLES, "idle after abort");

    // Reset again with a register request open
    phase = "request before reset";
    @(negedge clk);
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    reset_assert(0.7);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reset_release(0.6);
    idle(IDLE_CYCLES, "idle after the second reset");

    // Report
    if (answered != 16) begin
      $error("RESET FAIL %0d of 16 register accesses answered", answered);
    end else if (psum_beats != TOKEN_PSUM_BEATS) begin
      $error("RESET FAIL %0d of %0d partial-sum beats", psum_beats, TOKEN_PSUM_BEATS);
    end else if (unknowns == 0) begin
      $display("RESET PASS %0d cycles checked, %0d with reg_rdata and %0d with psum_data qualified",
               checked, qualified_cycles, psum_beats);
    end else begin
      $error("RESET FAIL %0d unknown values in %0d cycles checked", unknowns, checked);
    end
    $finish;
  end

endmodule
