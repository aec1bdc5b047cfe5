// h buffer banks and staging

module h_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_valid,
  input  logic [127:0] slice_data,
  input  logic [7:0]   token_chunks,
  output logic         token_end,
  output logic         group_valid,
  output logic         group_chunk_first,
  output logic [127:0] group_data,
  output logic         chunk_valid,
  output logic [511:0] chunk_data
);

  // Register the row group on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_data <= slice_data;
  end

  // Count the row groups of the token
  logic [8:0] group;

  assign token_end = group_valid & (group[1:0] == 2'd3) & ({1'b0, group[8:2]} + 8'd1 == token_chunks);
  assign group_chunk_first = group[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 9'd0;
    end else if (group_valid) begin
      group <= token_end ? 9'd0 : group + 9'd1;
    end
  end

  // Collect row groups 2w and 2w+1 of word w
  logic [1:0][127:0] staging;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      staging[group[0]] <= group_data;
    end
  end

  // Write word w after its odd row group, then read the chunk after an odd word
  logic [3:0]      write_request;
  logic [3:0]      read_request;
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][5:0] bank_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_request[bank] = group_valid & group[0] & (group[2:1] == bank[1:0]);
      read_request[bank] = bank_write[bank | 1];
    end
  end

  // Register the bank controls
  logic read_pending;
  logic read_pair;
  logic data_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      read_pending <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      bank_enable <= write_request | read_request;
      bank_write <= write_request;
      read_pending <= |read_request;
      chunk_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] <= write_request[bank] ? group[8:3] : bank_address[bank | 1];
    end
    read_pair <= bank_write[3];
    data_pair <= read_pair;
  end

  // Banks, word w in bank w mod 4 at address w/4
  logic [3:0][255:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_64x256_1rw u_bank (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (staging),
      .read_data    (bank_read_data[bank])
    );
  end

  assign chunk_data = data_pair ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

  // Check that a chunk read never meets a write
  assert property (@(posedge clk) disable iff (!rst_n) (write_request & read_request) == 4'd0);

endmodule
