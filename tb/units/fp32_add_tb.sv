// FP32 adder unit test

module fp32_add_tb;

  localparam int LATENCY = 4;

  logic        clk;
  logic [31:0] augend;
  logic [31:0] addend;
  logic [31:0] sum;

  fp32_add dut (
    .clk    (clk),
    .augend (augend),
    .addend (addend),
    .sum    (sum)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Load the vectors
  string       folder;
  logic [63:0] operands [$];
  logic [31:0] expected [$];

  task automatic load(input string name, input int bits, ref logic [63:0] words [$]);
    int          file;
    logic [63:0] word;
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "fp32_add_tb: cannot open %s/%s", folder, name);
    end
    while ($fscanf(file, "%h", word) == 1) begin
      words.push_back(word);
    end
    $fclose(file);
    $display("fp32_add_tb: read %0d vectors of %0d bits from %s", words.size(), bits, name);
  endtask

  // Apply one pair a cycle and check each sum LATENCY cycles later
  int cycle;
  int checked;
  int mismatches;

  initial begin
    logic [63:0] results [$];
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_rtl/vectors";
    end
    load("fp32_add_in.hex", 64, operands);
    load("fp32_add_out.hex", 32, results);
    foreach (results[index]) begin
      expected.push_back(results[index][31:0]);
    end

    checked = 0;
    mismatches = 0;
    for (cycle = 0; cycle < operands.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (sum !== expected[cycle-LATENCY]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("fp32_add_tb: MISMATCH %08h + %08h gave %08h, expected %08h", operands[cycle-LATENCY][63:32], operands[cycle-LATENCY][31:0], sum, expected[cycle-LATENCY]);
          end
        end
        checked++;
        if (checked % 5000 == 0) begin
          $display("fp32_add_tb: %0d sums checked, %0d mismatches", checked, mismatches);
        end
      end
      if (cycle < operands.size()) begin
        {augend, addend} = operands[cycle];
      end
    end

    $display("fp32_add_tb: %0d sums checked, %0d mismatches", checked, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "fp32_add_tb: FAIL");
    end
    $display("fp32_add_tb: PASS");
    $finish;
  end

endmodule
