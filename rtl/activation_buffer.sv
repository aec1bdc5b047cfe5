// Activation buffers and block prefetch

module activation_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  input  logic [263:0] act_data,
  input  logic         act_ready,
  output logic         load_accept,
  input  logic         load_buffer,
  input  logic [6:0]   load_address,
  input  logic         fetch_valid,
  input  logic         fetch_buffer,
  input  logic [6:0]   fetch_address,
  output logic         fetch_issue,
  input  logic         block_pop,
  output logic [2:0]   block_count,
  output logic [263:0] block_head,
  output logic [263:0] block_second
);

  // Register the load beat, one code copy beside each buffer
  // The two buffers stand on either side of the scale file, so a shared
  // write register would drive both across the spine.
  logic              load_valid;
  logic              load_shown;
  logic [1:0][255:0] code_write_data;
  logic [7:0]        scale_write_data;

  always_ff @(posedge clk) begin
    load_valid <= act_valid;
    code_write_data[0] <= act_data[255:0];
    code_write_data[1] <= act_data[255:0];
    scale_write_data <= act_data[263:256];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_shown <= 1'b0;
    end else begin
      load_shown <= act_ready;
    end
  end

  assign load_accept = load_valid & load_shown;

  // Blocks held, read or being read
  logic [2:0] held_count;
  logic       read_pending;
  logic       read_buffer;
  logic       data_valid;
  logic       data_buffer;

  assign block_count = held_count + {2'd0, data_valid} + {2'd0, read_pending};
  assign fetch_issue = fetch_valid & ((block_count != 3'd4) | block_pop);

  // Register the fetch controls
  logic [1:0]      fetch_enable;
  logic [1:0][6:0] fetch_read_address;
  logic [6:0]      scale_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_enable <= 2'b00;
      read_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        fetch_enable[buffer] <= fetch_issue & (fetch_buffer == buffer[0]);
      end
      read_pending <= fetch_issue;
      data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    fetch_read_address[0] <= fetch_address;
    fetch_read_address[1] <= fetch_address;
    scale_read_address <= fetch_address;
    read_buffer <= fetch_buffer;
    data_buffer <= read_buffer;
  end

  // Write the load beat in the cycle after its port edge
  logic [1:0]      code_write;
  logic [1:0]      code_enable;
  logic [1:0][6:0] code_address;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      code_write[buffer] = load_accept & (load_buffer == buffer[0]);
      code_enable[buffer] = code_write[buffer] | fetch_enable[buffer];
      code_address[buffer] = code_write[buffer] ? load_address : fetch_read_address[buffer];
    end
  end

  // Code macros, word k holds block k
  logic [1:0][255:0] code_read_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar part = 0; part < 4; part++) begin : g_part
      sram_128x64_1rw u_codes (
        .clk          (clk),
        .enable       (code_enable[buffer]),
        .write_enable (code_write[buffer]),
        .address      (code_address[buffer]),
        .write_data   (code_write_data[buffer][64*part+63:64*part]),
        .read_data    (code_read_data[buffer][64*part+63:64*part])
      );
    end
  end

  // Scale file, buffer t in byte lane t
  logic [63:0] scale_read_data;

  sram_128x64_1r1w u_scales (
    .clk           (clk),
    .read_enable   (read_pending),
    .read_address  (scale_read_address),
    .read_data     (scale_read_data),
    .write_enable  (load_accept),
    .write_address (load_address),
    .write_data    ({48'd0, scale_write_data, scale_write_data}),
    .write_mask    ({48'd0, {8{load_buffer}}, {8{~load_buffer}}})
  );

  // Assemble the block that left the macros
  logic [263:0] read_block;

  assign read_block = data_buffer ? {scale_read_data[15:8], code_read_data[1]} : {scale_read_data[7:0], code_read_data[0]};

  // Hold up to four blocks ahead of the stream
  // A block counts toward ready three edges before its beat can reach the
  // broadcast register, so a block whose read is still pending is held by
  // then.
  logic [3:0][263:0] held;
  logic [1:0]        held_write;
  logic [1:0]        held_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
      held_write <= 2'd0;
      held_read <= 2'd0;
    end else begin
      held_count <= held_count + {2'd0, data_valid} - {2'd0, block_pop};
      held_write <= held_write + {1'b0, data_valid};
      held_read <= held_read + {1'b0, block_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      held[held_write] <= read_block;
    end
  end

  assign block_head = held[held_read];
  assign block_second = held[held_read + 2'd1];

  // Check the buffer ownership and the holding space
  assert property (@(posedge clk) disable iff (!rst_n) (code_write & fetch_enable) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) block_pop |-> held_count != 3'd0);

endmodule
