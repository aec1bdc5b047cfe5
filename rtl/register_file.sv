// Register port and register map

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        port_open_next,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        token_running,
  input  logic [1:0]  buffers_loaded,
  input  logic        drain_active,
  input  logic [2:0]  live_tokens,
  input  logic        token_done,
  input  logic        stall_chunk,
  input  logic        stall_drain,
  input  logic        stall_load,
  output logic [7:0]  shape_blocks,
  output logic [7:0]  shape_chunks,
  output logic [8:0]  shape_beats,
  output logic        abort
);

  localparam logic [31:0] BLOCK_ID = 32'h4D4C_5031;

  localparam logic [13:0] INDEX_ID = 14'd0;
  localparam logic [13:0] INDEX_CTRL = 14'd1;
  localparam logic [13:0] INDEX_STATUS = 14'd2;
  localparam logic [13:0] INDEX_SHAPE_D = 14'd3;
  localparam logic [13:0] INDEX_SHAPE_I = 14'd4;
  localparam logic [13:0] INDEX_SHAPE_O = 14'd5;
  localparam logic [13:0] INDEX_TOKENS = 14'd6;
  localparam logic [13:0] INDEX_STALL_CHUNK = 14'd7;
  localparam logic [13:0] INDEX_STALL_DRAIN = 14'd8;
  localparam logic [13:0] INDEX_STALL_LOAD = 14'd9;

  // Register the request at the port
  // A misaligned address is taken as the last word, which no register
  // uses, so that it acts as an unmapped address.
  localparam logic [13:0] UNALIGNED_INDEX = 14'h3FFF;

  logic        request_q;
  logic        write_q;
  logic [13:0] index_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    request_q <= reg_req;
    write_q <= reg_we;
    index_q <= (reg_addr[1:0] == 2'b00) ? reg_addr[15:2] : UNALIGNED_INDEX;
    wdata_q <= reg_wdata;
  end

  // Perform each request once, then wait for it to fall
  // The acknowledge rises two cycles after the access, once the read word
  // has passed its select register.
  logic served;
  logic answered;
  logic answered_read;
  logic access;
  logic write_access;

  assign access = request_q & port_open & ~served;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      answered <= 1'b0;
      answered_read <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      served <= access | (served & request_q);
      answered <= access;
      answered_read <= access & ~write_q;
      reg_ack <= port_open_next & (answered | (reg_ack & request_q));
    end
  end

  // Check shape values
  logic upper_clear;
  logic shape_d_valid;
  logic shape_i_valid;
  logic shape_o_valid;

  assign upper_clear = wdata_q[31:13] == 19'd0;
  assign shape_d_valid = upper_clear & (wdata_q[4:0] == 5'd0) & (wdata_q[12] ? wdata_q[11:0] == 12'd0 : wdata_q[11:6] != 6'd0);
  assign shape_i_valid = upper_clear & (wdata_q[4:0] == 5'd0) & (wdata_q[12] ? wdata_q[11:0] == 12'd0 : wdata_q[11:5] != 7'd0);
  assign shape_o_valid = upper_clear & (wdata_q[3:0] == 4'd0) & (wdata_q[12] ? wdata_q[11:0] == 12'd0 : wdata_q[11:4] != 8'd0);

  // Write control and shapes, kept as D/32, I/32 and O/16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
      shape_blocks <= 8'd128;
      shape_chunks <= 8'd28;
      shape_beats <= 9'd256;
    end else begin
      if (write_access & (index_q == INDEX_CTRL)) begin
        abort <= wdata_q[0];
      end
      if (write_access & (index_q == INDEX_SHAPE_D) & shape_d_valid) begin
        shape_blocks <= wdata_q[12:5];
      end
      if (write_access & (index_q == INDEX_SHAPE_I) & shape_i_valid) begin
        shape_chunks <= wdata_q[12:5];
      end
      if (write_access & (index_q == INDEX_SHAPE_O) & shape_o_valid) begin
        shape_beats <= wdata_q[12:4];
      end
    end
  end

  // Register the counter events
  logic token_done_q;
  logic stall_chunk_q;
  logic stall_drain_q;
  logic stall_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_done_q <= 1'b0;
      stall_chunk_q <= 1'b0;
      stall_drain_q <= 1'b0;
      stall_load_q <= 1'b0;
    end else begin
      token_done_q <= token_done;
      stall_chunk_q <= stall_chunk;
      stall_drain_q <= stall_drain;
      stall_load_q <= stall_load;
    end
  end

  // Count with saturation, a write clears first
  logic [31:0] tokens;
  logic [31:0] stall_chunk_count;
  logic [31:0] stall_drain_count;
  logic [31:0] stall_load_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 32'd0;
      stall_chunk_count <= 32'd0;
      stall_drain_count <= 32'd0;
      stall_load_count <= 32'd0;
    end else begin
      if (write_access & (index_q == INDEX_TOKENS)) begin
        tokens <= 32'd0;
      end else if (token_done_q & ~&tokens) begin
        tokens <= tokens + 32'd1;
      end
      if (write_access & (index_q == INDEX_STALL_CHUNK)) begin
        stall_chunk_count <= 32'd0;
      end else if (stall_chunk_q & ~&stall_chunk_count) begin
        stall_chunk_count <= stall_chunk_count + 32'd1;
      end
      if (write_access & (index_q == INDEX_STALL_DRAIN)) begin
        stall_drain_count <= 32'd0;
      end else if (stall_drain_q & ~&stall_drain_count) begin
        stall_drain_count <= stall_drain_count + 32'd1;
      end
      if (write_access & (index_q == INDEX_STALL_LOAD)) begin
        stall_load_count <= 32'd0;
      end else if (stall_load_q & ~&stall_load_count) begin
        stall_load_count <= stall_load_count + 32'd1;
      end
    end
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    case (index_q)
      INDEX_ID:          read_value = BLOCK_ID;
      INDEX_CTRL:        read_value = {31'd0, abort};
      INDEX_STATUS:      read_value = {25'd0, live_tokens, drain_active, buffers_loaded, token_running};
      INDEX_SHAPE_D:     read_value = {19'd0, shape_blocks, 5'd0};
      INDEX_SHAPE_I:     read_value = {19'd0, shape_chunks, 5'd0};
      INDEX_SHAPE_O:     read_value = {19'd0, shape_beats, 4'd0};
      INDEX_TOKENS:      read_value = tokens;
      INDEX_STALL_CHUNK: read_value = stall_chunk_count;
      INDEX_STALL_DRAIN: read_value = stall_drain_count;
      INDEX_STALL_LOAD:  read_value = stall_load_count;
      default:           read_value = 32'd0;
    endcase
  end

  // Register the selected word, then the port
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    selected <= read_value;
    if (answered_read) begin
      reg_rdata <= selected;
    end
  end

  // Check the handshake
  assert property (@(posedge clk) disable iff (!rst_n) access |-> !answered & !reg_ack);

endmodule
