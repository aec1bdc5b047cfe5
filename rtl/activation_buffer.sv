// Activation buffers and block prefetch

module activation_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_write,
  input  logic         load_buffer,
  input  logic [6:0]   load_address,
  input  logic [263:0] load_data,
  input  logic         fetch_valid,
  input  logic         fetch_buffer,
  input  logic [6:0]   fetch_address,
  output logic         fetch_issue,
  input  logic         block_pop,
  output logic [1:0]   block_count,
  output logic [263:0] block_data
);

  // Blocks held, read or being read
  logic [1:0] held_count;
  logic       read_pending;
  logic       read_buffer;
  logic       data_valid;
  logic       data_buffer;

  assign block_count = held_count + {1'b0, data_valid} + {1'b0, read_pending};
  assign fetch_issue = fetch_valid & ((block_count != 2'd2) | block_pop);

  // Register the macro controls
  logic [1:0]      code_enable;
  logic [1:0]      code_write;
  logic [1:0][6:0] code_address;
  logic [255:0]    code_write_data;
  logic            scale_write;
  logic [6:0]      scale_write_address;
  logic [7:0]      scale_write_data;
  logic            scale_write_lane;
  logic [6:0]      scale_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_enable <= 2'b00;
      code_write <= 2'b00;
      scale_write <= 1'b0;
      read_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        code_enable[buffer] <= (load_write & (load_buffer == buffer[0])) | (fetch_issue & (fetch_buffer == buffer[0]));
        code_write[buffer] <= load_write & (load_buffer == buffer[0]);
      end
      scale_write <= load_write;
      read_pending <= fetch_issue;
      data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      code_address[buffer] <= (load_write & (load_buffer == buffer[0])) ? load_address : fetch_address;
    end
    code_write_data <= load_data[255:0];
    scale_write_address <= load_address;
    scale_write_data <= load_data[263:256];
    scale_write_lane <= load_buffer;
    scale_read_address <= fetch_address;
    read_buffer <= fetch_buffer;
    data_buffer <= read_buffer;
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
        .write_data   (code_write_data[64*part+63:64*part]),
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
    .write_enable  (scale_write),
    .write_address (scale_write_address),
    .write_data    ({48'd0, scale_write_data, scale_write_data}),
    .write_mask    ({48'd0, {8{scale_write_lane}}, {8{~scale_write_lane}}})
  );

  // Assemble the block that left the macros
  logic [263:0] read_block;

  assign read_block = data_buffer ? {scale_read_data[15:8], code_read_data[1]} : {scale_read_data[7:0], code_read_data[0]};

  // Keep up to two blocks ahead of the stream
  // Blocks are read before their beats are accepted, so the broadcast
  // register takes a block at the same edge as the ingress takes its beat.
  logic [263:0] held_first;
  logic [263:0] held_second;

  assign block_data = (held_count != 2'd0) ? held_first : read_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count + {1'b0, data_valid} - {1'b0, block_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop & (held_count == 2'd2)) begin
      held_first <= held_second;
    end else if ((block_pop & (held_count == 2'd1)) | (~block_pop & (held_count == 2'd0))) begin
      held_first <= read_block;
    end
    if (~block_pop & (held_count == 2'd1) & data_valid) begin
      held_second <= read_block;
    end
  end

  // Check the buffer ownership and the holding space
  assert property (@(posedge clk) disable iff (!rst_n) !(load_write & fetch_issue & (load_buffer == fetch_buffer)));
  assert property (@(posedge clk) disable iff (!rst_n) block_pop |-> (held_count != 2'd0) | data_valid);
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, held_count} + {2'd0, data_valid} + {2'd0, read_pending} <= 3'd2);

endmodule
