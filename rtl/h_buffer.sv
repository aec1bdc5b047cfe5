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

  // Count the row groups of the token by chunk
  // Row groups arrive at least two cycles apart, so the last-chunk flag is
  // compared in the cycle after the count moves and is ready for the next
  // group.
  logic [1:0] group_step;
  logic [6:0] chunk;
  logic       chunk_final;

  assign token_end = group_valid & (group_step == 2'd3) & chunk_final;
  assign group_chunk_first = group_step == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_step <= 2'd0;
      chunk <= 7'd0;
      chunk_final <= 1'b0;
    end else begin
      if (group_valid) begin
        group_step <= group_step + 2'd1;
        if (group_step == 2'd3) begin
          chunk <= token_end ? 7'd0 : chunk + 7'd1;
        end
      end
      chunk_final <= {1'b0, chunk} + 8'd1 == token_chunks;
    end
  end

  // Collect row groups 2w and 2w+1 of word w beside its bank pair
  // Banks 0 and 1 stand at the west end of the spine and banks 2 and 3 at
  // the east end, so each pair writes from a staging copy of its own.
  logic [1:0][1:0][127:0] staging;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (group_valid & (chunk[0] == pair[0])) begin
        staging[pair][group_step[0]] <= group_data;
      end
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
      write_request[bank] = group_valid & group_step[0] & ({chunk[0], group_step[1]} == bank[1:0]);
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
      bank_address[bank] <= write_request[bank] ? chunk[6:1] : bank_address[bank | 1];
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
      .write_data   (staging[bank / 2]),
      .read_data    (bank_read_data[bank])
    );
  end

  assign chunk_data = data_pair ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

  // Check that a chunk read never meets a write, and the row group spacing
  assert property (@(posedge clk) disable iff (!rst_n) (write_request & read_request) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) group_valid |=> !group_valid);

endmodule
