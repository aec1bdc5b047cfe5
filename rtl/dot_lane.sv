// Dot-product lane

module dot_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_down,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_addr,
  input  logic [135:0] wt_block,
  input  logic [263:0] act_block,
  output logic         row_valid,
  output logic [31:0]  row_result,
  output logic         down_valid,
  output logic         down_first,
  output logic [7:0]   down_addr,
  output logic [31:0]  down_value
);

  localparam int PRODUCT_LATENCY = 6;
  localparam int ADD_LATENCY = 4;

  // Stages that hold the block value and the adder's sum
  localparam int BLOCK = PRODUCT_LATENCY - 1;
  localparam int NEXT_BLOCK = PRODUCT_LATENCY - 2;
  localparam int SUM = ADD_LATENCY - 1;
  localparam int NEXT_SUM = ADD_LATENCY - 2;

  // Assign each gate/up block to its partial sum
  // Block k of a row goes to partial sum k mod 4. A block is wrapped once
  // k reaches 4, so that its partial sum already holds a value.
  logic [1:0] next_phase;
  logic       next_wrapped;
  logic [1:0] in_phase;
  logic       in_wrapped;

  assign in_phase = in_first ? 2'd0 : next_phase;
  assign in_wrapped = ~in_first & next_wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_phase <= 2'd0;
      next_wrapped <= 1'b0;
    end else if (in_valid & ~in_down) begin
      next_phase <= in_phase + 2'd1;
      next_wrapped <= in_wrapped | (in_phase == 2'd3);
    end
  end

  // Compute the block value
  logic [31:0] block_value;

  block_product u_product (
    .clk              (clk),
    .weight_block     (wt_block),
    .activation_block (act_block),
    .value            (block_value)
  );

  // Carry the beat beside the block product
  logic [PRODUCT_LATENCY-1:0]      beat_valid;
  logic [PRODUCT_LATENCY-1:0]      beat_down;
  logic [PRODUCT_LATENCY-1:0]      beat_first;
  logic [PRODUCT_LATENCY-1:0]      beat_last;
  logic [PRODUCT_LATENCY-1:0]      beat_wrapped;
  logic [PRODUCT_LATENCY-1:0][1:0] beat_phase;
  logic [PRODUCT_LATENCY-1:0][7:0] beat_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[PRODUCT_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_down <= {beat_down[PRODUCT_LATENCY-2:0], in_down};
    beat_first <= {beat_first[PRODUCT_LATENCY-2:0], in_first};
    beat_last <= {beat_last[PRODUCT_LATENCY-2:0], in_last};
    beat_wrapped <= {beat_wrapped[PRODUCT_LATENCY-2:0], in_wrapped};
    beat_phase <= {beat_phase[PRODUCT_LATENCY-2:0], in_phase};
    beat_addr <= {beat_addr[PRODUCT_LATENCY-2:0], in_addr};
  end

  // Pass down-beat values to the store
  assign down_valid = beat_valid[BLOCK] & beat_down[BLOCK];
  assign down_first = beat_first[BLOCK];
  assign down_addr = beat_addr[BLOCK];
  assign down_value = block_value;

  // Accumulate gate/up blocks
  logic        accumulate_valid;
  logic [31:0] accumulate_operand;
  logic [31:0] accumulate_sum;

  assign accumulate_valid = beat_valid[BLOCK] & ~beat_down[BLOCK];

  fp32_add u_accumulate (
    .clk    (clk),
    .augend (block_value),
    .addend (accumulate_operand),
    .sum    (accumulate_sum)
  );

  // Carry the partial sum index beside the adder
  logic [ADD_LATENCY-1:0]      adder_valid;
  logic [ADD_LATENCY-1:0]      adder_last;
  logic [ADD_LATENCY-1:0]      adder_wrapped;
  logic [ADD_LATENCY-1:0][1:0] adder_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adder_valid <= '0;
    end else begin
      adder_valid <= {adder_valid[ADD_LATENCY-2:0], accumulate_valid};
    end
  end

  always_ff @(posedge clk) begin
    adder_last <= {adder_last[ADD_LATENCY-2:0], beat_last[BLOCK]};
    adder_wrapped <= {adder_wrapped[ADD_LATENCY-2:0], beat_wrapped[BLOCK]};
    adder_phase <= {adder_phase[ADD_LATENCY-2:0], beat_phase[BLOCK]};
  end

  // Store each new sum in its partial sum
  logic [3:0][31:0] partial_sum;

  always_ff @(posedge clk) begin
    if (adder_valid[SUM]) begin
      partial_sum[adder_phase[SUM]] <= accumulate_sum;
    end
  end

  // Prepare the operand of the next block a cycle early
  // The operand is +0 for the first four blocks of a row. Otherwise it is
  // read a cycle ahead, taking the sum that is written in that cycle, and a
  // sum that leaves the adder in the block's own cycle is forwarded around
  // the register, since back-to-back blocks of one partial sum are exactly
  // ADD_LATENCY cycles apart.
  logic        operand_forward;
  logic [31:0] operand_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_forward <= 1'b0;
    end else begin
      operand_forward <= beat_wrapped[NEXT_BLOCK] & adder_valid[NEXT_SUM] & (adder_phase[NEXT_SUM] == beat_phase[NEXT_BLOCK]);
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_wrapped[NEXT_BLOCK]) begin
      operand_held <= 32'd0;
    end else if (adder_valid[SUM] & (adder_phase[SUM] == beat_phase[NEXT_BLOCK])) begin
      operand_held <= accumulate_sum;
    end else begin
      operand_held <= partial_sum[beat_phase[NEXT_BLOCK]];
    end
  end

  assign accumulate_operand = operand_forward ? accumulate_sum : operand_held;

  // Take the four partial sums at the row end
  // A partial sum that received no block is +0.
  logic             row_end;
  logic [3:0][31:0] row_partial;

  assign row_end = adder_valid[SUM] & adder_last[SUM];

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if (!adder_wrapped[SUM] && (2'(phase) > adder_phase[SUM])) begin
        row_partial[phase] = 32'd0;
      end else if (2'(phase) == adder_phase[SUM]) begin
        row_partial[phase] = accumulate_sum;
      end else begin
        row_partial[phase] = partial_sum[phase];
      end
    end
  end

  // Feed the pairs to the combine adder on two cycles
  // Rows end at least two cycles apart, so the second pair is consumed
  // before the next row end overwrites it.
  logic        pair_start;
  logic [31:0] pair_augend;
  logic [31:0] pair_addend;
  logic [31:0] waiting_augend;
  logic [31:0] waiting_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_start <= 1'b0;
    end else begin
      pair_start <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      pair_augend <= row_partial[0];
      pair_addend <= row_partial[1];
      waiting_augend <= row_partial[2];
      waiting_addend <= row_partial[3];
    end else if (pair_start) begin
      pair_augend <= waiting_augend;
      pair_addend <= waiting_addend;
    end
  end

  // Add the pairs
  logic [31:0] pair_sum;

  fp32_add u_combine_pairs (
    .clk    (clk),
    .augend (pair_augend),
    .addend (pair_addend),
    .sum    (pair_sum)
  );

  logic [ADD_LATENCY-1:0] pair_first_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_first_out <= '0;
    end else begin
      pair_first_out <= {pair_first_out[ADD_LATENCY-2:0], pair_start};
    end
  end

  // Hold the first pair's sum for the second
  logic [31:0] first_pair_sum;
  logic        second_pair_ready;

  always_ff @(posedge clk) begin
    if (pair_first_out[SUM]) begin
      first_pair_sum <= pair_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pair_ready <= 1'b0;
    end else begin
      second_pair_ready <= pair_first_out[SUM];
    end
  end

  // Add the two pair sums
  logic [ADD_LATENCY-1:0] result_valid;

  fp32_add u_combine_row (
    .clk    (clk),
    .augend (first_pair_sum),
    .addend (pair_sum),
    .sum    (row_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[ADD_LATENCY-2:0], second_pair_ready};
    end
  end

  assign row_valid = result_valid[SUM];

endmodule
