// Partial-sum store of one lane

module psum_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        down_valid,
  input  logic        down_first,
  input  logic [7:0]  down_addr,
  input  logic [31:0] down_value,
  input  logic        drain_valid,
  input  logic [7:0]  drain_addr,
  output logic        psum_valid,
  output logic [31:0] psum_data
);

  localparam int ADD_LATENCY = 4;

  // Read the word of a down beat or a drain
  // A first-chunk beat writes without reading. The top never sends a reading
  // down beat and a drain in the same cycle.
  logic        read_down;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_down = down_valid & ~down_first;
  assign read_enable = read_down | drain_valid;
  assign read_address = drain_valid ? drain_addr[7:1] : down_addr[7:1];

  sram_128x64_1r1w u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Check that no drain meets a reading down beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_down & drain_valid));

  // Wait for the read data
  logic        update_valid;
  logic        drain_read;
  logic        read_high;
  logic        update_first;
  logic [31:0] update_value;
  logic [7:0]  update_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      drain_read <= 1'b0;
    end else begin
      update_valid <= down_valid;
      drain_read <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_high <= drain_valid ? drain_addr[0] : down_addr[0];
    update_first <= down_first;
    update_value <= down_value;
    update_addr <= down_addr;
  end

  // Select the half of the output
  logic        add_valid;
  logic        add_first;
  logic [31:0] add_value;
  logic [7:0]  add_addr;
  logic [31:0] stored_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      add_valid <= update_valid;
      psum_valid <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    stored_half <= read_high ? read_data[63:32] : read_data[31:0];
    add_first <= update_first;
    add_value <= update_value;
    add_addr <= update_addr;
  end

  assign psum_data = stored_half;

  // Add the block value to the stored sum
  // A first-chunk beat adds +0, which writes the block value unchanged.
  logic [31:0] add_operand;
  logic [31:0] new_sum;

  assign add_operand = add_first ? 32'd0 : stored_half;

  fp32_add u_add (
    .clk    (clk),
    .augend (add_value),
    .addend (add_operand),
    .sum    (new_sum)
  );

  logic [ADD_LATENCY-1:0]      write_valid;
  logic [ADD_LATENCY-1:0][7:0] write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[ADD_LATENCY-2:0], add_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {write_addr[ADD_LATENCY-2:0], add_addr};
  end

  // Write the new sum into its half alone
  assign write_enable = write_valid[ADD_LATENCY-1];
  assign write_address = write_addr[ADD_LATENCY-1][7:1];
  assign write_data = {new_sum, new_sum};
  assign write_mask = write_addr[ADD_LATENCY-1][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
