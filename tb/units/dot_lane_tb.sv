// Dot-product lane unit test

module dot_lane_tb;

  localparam int ROW_LATENCY = 20;
  localparam int DOWN_LATENCY = 6;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_down;
  logic         in_first;
  logic         in_last;
  logic [7:0]   in_addr;
  logic [135:0] wt_block;
  logic [263:0] act_block;
  logic         row_valid;
  logic [31:0]  row_result;
  logic         down_valid;
  logic         down_first;
  logic [7:0]   down_addr;
  logic [31:0]  down_value;

  dot_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_down    (in_down),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_addr    (in_addr),
    .wt_block   (wt_block),
    .act_block  (act_block),
    .row_valid  (row_valid),
    .row_result (row_result),
    .down_valid (down_valid),
    .down_first (down_first),
    .down_addr  (down_addr),
    .down_value (down_value)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Load the vectors
  string        folder;
  logic [411:0] beats [$];
  logic [31:0]  expected_rows [$];
  logic [40:0]  expected_downs [$];

  task automatic open_file(input string name, output int file);
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "dot_lane_tb: cannot open %s/%s", folder, name);
    end
  endtask

  task automatic load;
    int           file;
    logic [411:0] beat;
    logic [31:0]  row;
    logic [40:0]  down;
    open_file("lane_in.hex", file);
    while ($fscanf(file, "%h", beat) == 1) begin
      beats.push_back(beat);
    end
    $fclose(file);
    open_file("lane_row.hex", file);
    while ($fscanf(file, "%h", row) == 1) begin
      expected_rows.push_back(row);
    end
    $fclose(file);
    open_file("lane_down.hex", file);
    while ($fscanf(file, "%h", down) == 1) begin
      expected_downs.push_back(down);
    end
    $fclose(file);
    $display("dot_lane_tb: read %0d cycles, %0d row results and %0d down values", beats.size(), expected_rows.size(), expected_downs.size());
  endtask

  // Check outputs and apply one beat a cycle
  // Outputs are sampled at the falling edge, where the cycle's beat is also
  // applied. A row result is due ROW_LATENCY cycles after its last block and
  // a down value DOWN_LATENCY cycles after its beat.
  int cycle;
  int rows_checked;
  int downs_checked;
  int mismatches;
  int row_due [$];
  int down_due [$];

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10) begin
      $display("dot_lane_tb: MISMATCH in cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_outputs;
    if ($isunknown({row_valid, down_valid})) begin
      fail("a valid output is unknown");
    end

    if (row_valid) begin
      if (row_due.size() == 0 || row_due[0] != cycle) begin
        fail("unexpected row result");
      end else begin
        void'(row_due.pop_front());
        if (row_result !== expected_rows[rows_checked]) begin
          fail($sformatf("row %0d gave %08h, expected %08h", rows_checked, row_result, expected_rows[rows_checked]));
        end
        rows_checked++;
        if (rows_checked % 100 == 0) begin
          $display("dot_lane_tb: %0d rows and %0d down values checked, %0d mismatches", rows_checked, downs_checked, mismatches);
        end
      end
    end else if (row_due.size() != 0 && row_due[0] == cycle) begin
      fail("missing row result");
      void'(row_due.pop_front());
      rows_checked++;
    end

    if (down_valid) begin
      if (down_due.size() == 0 || down_due[0] != cycle) begin
        fail("unexpected down value");
      end else begin
        void'(down_due.pop_front());
        if ({down_first, down_addr, down_value} !== expected_downs[downs_checked]) begin
          fail($sformatf("down beat %0d gave %h, expected %h", downs_checked, {down_first, down_addr, down_value}, expected_downs[downs_checked]));
        end
        downs_checked++;
      end
    end else if (down_due.size() != 0 && down_due[0] == cycle) begin
      fail("missing down value");
      void'(down_due.pop_front());
      downs_checked++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_rtl/vectors";
    end
    load();

    // Reset
    rst_n = 1'b0;
    {in_valid, in_down, in_first, in_last, in_addr, wt_block, act_block} = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    rows_checked = 0;
    downs_checked = 0;
    mismatches = 0;
    for (cycle = 0; cycle < beats.size(); cycle++) begin
      @(negedge clk);
      check_outputs();
      {in_valid, in_down, in_first, in_last, in_addr, wt_block, act_block} = beats[cycle];
      if (in_valid & ~in_down & in_last) begin
        row_due.push_back(cycle + ROW_LATENCY);
      end
      if (in_valid & in_down) begin
        down_due.push_back(cycle + DOWN_LATENCY);
      end
    end

    if (row_due.size() != 0 || down_due.size() != 0) begin
      fail($sformatf("%0d row results and %0d down values still due at the end", row_due.size(), down_due.size()));
    end
    if (rows_checked != expected_rows.size() || downs_checked != expected_downs.size()) begin
      fail($sformatf("checked %0d rows and %0d down values of %0d and %0d", rows_checked, downs_checked, expected_rows.size(), expected_downs.size()));
    end
    $display("dot_lane_tb: %0d rows and %0d down values checked, %0d mismatches", rows_checked, downs_checked, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "dot_lane_tb: FAIL");
    end
    $display("dot_lane_tb: PASS");
    $finish;
  end

endmodule
