// Slice unit test

module mlp_slice_tb;

  localparam int LAT_H = 30;
  localparam int LAT_DRAIN = 10;

  logic         clk;
  logic         rst_n;
  logic [543:0] wt_data;
  logic [263:0] act_data;
  logic         cmd_valid;
  logic         cmd_down;
  logic         cmd_first;
  logic         cmd_last;
  logic [7:0]   cmd_addr;
  logic         cmd_drain;
  logic [7:0]   cmd_drain_addr;
  logic         h_valid;
  logic [31:0]  h_data;
  logic         psum_valid;
  logic [127:0] psum_data;
  logic [3:0]   scan_out;

  mlp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wt_data        (wt_data),
    .act_data       (act_data),
    .cmd_valid      (cmd_valid),
    .cmd_down       (cmd_down),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_addr       (cmd_addr),
    .cmd_drain      (cmd_drain),
    .cmd_drain_addr (cmd_drain_addr),
    .h_valid        (h_valid),
    .h_data         (h_data),
    .psum_valid     (psum_valid),
    .psum_data      (psum_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Load the vectors
  string        folder;
  logic [828:0] commands [$];
  logic [31:0]  expected_h [$];
  logic [127:0] expected_psum [$];

  task automatic open_file(input string name, output int file);
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "mlp_slice_tb: cannot open %s/%s", folder, name);
    end
  endtask

  task automatic load;
    int           file;
    logic [828:0] command;
    logic [31:0]  h_word;
    logic [127:0] psum_word;
    open_file("slice_in.hex", file);
    while ($fscanf(file, "%h", command) == 1) begin
      commands.push_back(command);
    end
    $fclose(file);
    open_file("slice_h.hex", file);
    while ($fscanf(file, "%h", h_word) == 1) begin
      expected_h.push_back(h_word);
    end
    $fclose(file);
    open_file("slice_psum.hex", file);
    while ($fscanf(file, "%h", psum_word) == 1) begin
      expected_psum.push_back(psum_word);
    end
    $fclose(file);
    $display("mlp_slice_tb: read %0d cycles, %0d h words and %0d drain words", commands.size(), expected_h.size(), expected_psum.size());
  endtask

  // Check outputs and apply one command a cycle
  int cycle;
  int h_checked;
  int psum_checked;
  int mismatches;
  int h_due [$];
  int psum_due [$];

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10) begin
      $display("mlp_slice_tb: MISMATCH in cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_outputs;
    if ($isunknown({h_valid, psum_valid})) begin
      fail("a valid output is unknown");
    end

    if (scan_out !== 4'd0) begin
      fail("scan_out is not tied low");
    end

    if (h_valid) begin
      if (h_due.size() == 0 || h_due[0] != cycle) begin
        fail("unexpected h word");
      end else begin
        void'(h_due.pop_front());
        if (h_data !== expected_h[h_checked]) begin
          fail($sformatf("row group %0d gave h %08h, expected %08h", h_checked, h_data, expected_h[h_checked]));
        end
        h_checked++;
        $display("mlp_slice_tb: row group %0d checked, %0d mismatches", h_checked, mismatches);
      end
    end else if (h_due.size() != 0 && h_due[0] == cycle) begin
      fail("missing h word");
      void'(h_due.pop_front());
      h_checked++;
    end

    if (psum_valid) begin
      if (psum_due.size() == 0 || psum_due[0] != cycle) begin
        fail("unexpected drain word");
      end else begin
        void'(psum_due.pop_front());
        if (psum_data !== expected_psum[psum_checked]) begin
          fail($sformatf("drain %0d gave %h, expected %h", psum_checked, psum_data, expected_psum[psum_checked]));
        end
        psum_checked++;
        $display("mlp_slice_tb: drain word %0d checked, %0d mismatches", psum_checked, mismatches);
      end
    end else if (psum_due.size() != 0 && psum_due[0] == cycle) begin
      fail("missing drain word");
      void'(psum_due.pop_front());
      psum_checked++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_rtl/vectors";
    end
    load();

    // Reset
    rst_n = 1'b0;
    {cmd_valid, cmd_down, cmd_first, cmd_last, cmd_addr, cmd_drain, cmd_drain_addr, wt_data, act_data} = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (2) begin
      @(negedge clk);
    end

    h_checked = 0;
    psum_checked = 0;
    mismatches = 0;
    for (cycle = 0; cycle < commands.size(); cycle++) begin
      @(negedge clk);
      check_outputs();
      {cmd_valid, cmd_down, cmd_first, cmd_last, cmd_addr, cmd_drain, cmd_drain_addr, wt_data, act_data} = commands[cycle];
      if (cmd_valid & ~cmd_down & cmd_last) begin
        h_due.push_back(cycle + LAT_H);
      end
      if (cmd_drain) begin
        psum_due.push_back(cycle + LAT_DRAIN);
      end
    end

    if (h_due.size() != 0 || psum_due.size() != 0 || h_checked != expected_h.size() || psum_checked != expected_psum.size()) begin
      fail($sformatf("checked %0d of %0d h words and %0d of %0d drain words", h_checked, expected_h.size(), psum_checked, expected_psum.size()));
    end
    $display("mlp_slice_tb: %0d h words and %0d drain words checked, %0d mismatches", h_checked, psum_checked, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "mlp_slice_tb: FAIL");
    end
    $display("mlp_slice_tb: PASS");
    $finish;
  end

endmodule
