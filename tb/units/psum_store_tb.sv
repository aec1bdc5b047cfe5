// Partial-sum store unit test

module psum_store_tb;

  localparam int DRAIN_LATENCY = 2;

  logic        clk;
  logic        rst_n;
  logic        down_valid;
  logic        down_first;
  logic [7:0]  down_addr;
  logic [31:0] down_value;
  logic        drain_valid;
  logic [7:0]  drain_addr;
  logic        psum_valid;
  logic [31:0] psum_data;

  psum_store dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .down_valid  (down_valid),
    .down_first  (down_first),
    .down_addr   (down_addr),
    .down_value  (down_value),
    .drain_valid (drain_valid),
    .drain_addr  (drain_addr),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Load the vectors
  string       folder;
  logic [50:0] commands [$];
  logic [31:0] expected [$];

  task automatic open_file(input string name, output int file);
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "psum_store_tb: cannot open %s/%s", folder, name);
    end
  endtask

  task automatic load;
    int          file;
    logic [50:0] command;
    logic [31:0] value;
    open_file("store_in.hex", file);
    while ($fscanf(file, "%h", command) == 1) begin
      commands.push_back(command);
    end
    $fclose(file);
    open_file("store_out.hex", file);
    while ($fscanf(file, "%h", value) == 1) begin
      expected.push_back(value);
    end
    $fclose(file);
    $display("psum_store_tb: read %0d cycles and %0d drained values", commands.size(), expected.size());
  endtask

  // Apply one command a cycle and check each drain DRAIN_LATENCY cycles later
  int cycle;
  int checked;
  int mismatches;
  int drain_due [$];

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10) begin
      $display("psum_store_tb: MISMATCH in cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_rtl/vectors";
    end
    load();

    // Reset
    rst_n = 1'b0;
    {down_valid, down_first, drain_valid, down_addr, drain_addr, down_value} = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    checked = 0;
    mismatches = 0;
    for (cycle = 0; cycle < commands.size(); cycle++) begin
      @(negedge clk);
      if ($isunknown(psum_valid)) begin
        fail("psum_valid is unknown");
      end
      if (psum_valid) begin
        if (drain_due.size() == 0 || drain_due[0] != cycle) begin
          fail("unexpected drain data");
        end else begin
          void'(drain_due.pop_front());
          if (psum_data !== expected[checked]) begin
            fail($sformatf("drain %0d gave %08h, expected %08h", checked, psum_data, expected[checked]));
          end
          checked++;
          if (checked % 10 == 0) begin
            $display("psum_store_tb: %0d drained values checked, %0d mismatches", checked, mismatches);
          end
        end
      end else if (drain_due.size() != 0 && drain_due[0] == cycle) begin
        fail("missing drain data");
        void'(drain_due.pop_front());
        checked++;
      end
      {down_valid, down_first, drain_valid, down_addr, drain_addr, down_value} = commands[cycle];
      if (drain_valid) begin
        drain_due.push_back(cycle + DRAIN_LATENCY);
      end
    end

    if (drain_due.size() != 0 || checked != expected.size()) begin
      fail($sformatf("checked %0d of %0d drained values", checked, expected.size()));
    end
    $display("psum_store_tb: %0d drained values checked, %0d mismatches", checked, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "psum_store_tb: FAIL");
    end
    $display("psum_store_tb: PASS");
    $finish;
  end

endmodule
