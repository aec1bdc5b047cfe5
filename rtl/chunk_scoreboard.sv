// Work order, token descriptors and drain issue

module chunk_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  shape_blocks,
  input  logic [7:0]  shape_chunks,
  input  logic [8:0]  shape_beats,
  input  logic        stream_open,
  input  logic        wt_valid,
  input  logic        wt_accept,
  output logic        wt_ready,
  input  logic        act_accept,
  output logic        act_ready,
  output logic        load_buffer,
  output logic [6:0]  load_address,
  output logic        fetch_valid,
  output logic        fetch_buffer,
  output logic [6:0]  fetch_address,
  input  logic        fetch_issue,
  output logic        block_pop,
  input  logic [1:0]  block_count,
  input  logic        chunk_ready_current,
  input  logic        chunk_ready_following,
  output logic        chunk_release,
  output logic [7:0]  h_token_chunks,
  input  logic        h_token_end,
  output logic        drain_issue,
  input  logic        drain_space,
  input  logic        drain_busy,
  input  logic        psum_taken,
  output logic        broadcast_down,
  output logic        cmd_valid,
  output logic        cmd_down,
  output logic        cmd_first,
  output logic        cmd_last,
  output logic [7:0]  cmd_addr,
  output logic        cmd_drain,
  output logic [7:0]  cmd_drain_addr,
  output logic        token_running,
  output logic [1:0]  buffers_loaded,
  output logic        drain_active,
  output logic [2:0]  live_tokens,
  output logic        token_done,
  output logic        stall_chunk,
  output logic        stall_drain,
  output logic        stall_load
);

  // Token descriptors, K, C and O/16 of each live token
  logic [3:0][7:0] token_blocks;
  logic [3:0][7:0] token_chunks;
  logic [3:0][8:0] token_beats;

  // Activation load
  logic [1:0] load_pointer;
  logic [6:0] load_block;
  logic       loading;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_loaded;
  logic [2:0] live_count;
  logic       load_last;
  logic       descriptor_free;
  logic       allocate;

  assign load_last = loading & ({1'b0, load_block} + 8'd1 == token_blocks[load_pointer]);
  assign descriptor_free = live_count != 3'd4;
  assign allocate = act_accept & ~loading;
  assign load_buffer = load_pointer[0];
  assign load_address = load_block;

  // Stream position of the offered beat
  logic [1:0] stream_pointer;
  logic       stream_down;
  logic [6:0] stream_block;
  logic [8:0] stream_group;
  logic [6:0] stream_chunk;
  logic [7:0] stream_beat;
  logic       stream_started;
  logic [7:0] stream_blocks;
  logic [7:0] stream_chunks;
  logic [8:0] stream_beats;
  logic [8:0] previous_beats;

  // Decode the position
  logic [7:0] block_next;
  logic       block_last;
  logic       chunk_end;
  logic       group_first_chunk;
  logic       group_last_chunk;
  logic       single_chunk;
  logic [8:0] beat_next;
  logic       beat_last;
  logic [7:0] chunk_next;
  logic       chunk_last;
  logic       chunk_second_last;
  logic       gate_up_last;
  logic       token_last;

  assign block_next = {1'b0, stream_block} + 8'd1;
  assign block_last = block_next == stream_blocks;
  assign chunk_end = block_last & (stream_group[1:0] == 2'd3);
  assign group_first_chunk = stream_group[8:2] == 7'd0;
  assign group_last_chunk = {1'b0, stream_group[8:2]} + 8'd1 == stream_chunks;
  assign single_chunk = stream_chunks == 8'd1;
  assign beat_next = {1'b0, stream_beat} + 9'd1;
  assign beat_last = beat_next == stream_beats;
  assign chunk_next = {1'b0, stream_chunk} + 8'd1;
  assign chunk_last = chunk_next == stream_chunks;
  assign chunk_second_last = chunk_next + 8'd1 == stream_chunks;
  assign gate_up_last = ~stream_down & chunk_end & group_last_chunk;
  assign token_last = stream_down & beat_last & chunk_last;

  // Find the beat that follows in the work order
  logic [1:0] next_pointer;
  logic       next_down;
  logic [6:0] next_block;
  logic [8:0] next_group;
  logic [6:0] next_chunk;
  logic [7:0] next_beat;

  always_comb begin
    next_pointer = stream_pointer;
    next_down = stream_down;
    next_block = stream_block;
    next_group = stream_group;
    next_chunk = stream_chunk;
    next_beat = stream_beat;
    if (!stream_down) begin
      if (!block_last) begin
        next_block = block_next[6:0];
      end else begin
        next_block = 7'd0;
        next_group = stream_group + 9'd1;
        next_down = chunk_end & ~(group_first_chunk & ~single_chunk);
      end
    end else begin
      if (!beat_last) begin
        next_beat = beat_next[7:0];
      end else if (chunk_last) begin
        next_pointer = stream_pointer + 2'd1;
        next_down = 1'b0;
        next_group = 9'd0;
        next_chunk = 7'd0;
        next_beat = 8'd0;
      end else begin
        next_chunk = chunk_next[6:0];
        next_down = chunk_second_last;
        next_beat = 8'd0;
      end
    end
  end

  // Drain and retire positions
  logic [1:0] drain_pointer;
  logic [7:0] drain_beat;
  logic [7:0] drain_delay;
  logic [9:0] drain_credit;
  logic [1:0] retire_pointer;
  logic [7:0] retire_count;
  logic       retire_last;

  assign retire_last = {1'b0, retire_count} + 9'd1 == token_beats[retire_pointer];
  assign token_done = psum_taken & retire_last;

  // Hold DN(0, n) until the previous token's beat n has left
  logic       older_live;
  logic       retire_previous;
  logic       drain_clear_stay;
  logic       drain_clear_move;

  assign older_live = retire_pointer != stream_pointer;
  assign retire_previous = retire_pointer == stream_pointer - 2'd1;
  assign drain_clear_stay = ~older_live | ({1'b0, stream_beat} >= previous_beats) | (retire_previous & (stream_beat < retire_count));
  assign drain_clear_move = ~older_live | ({1'b0, next_beat} >= previous_beats) | (retire_previous & (next_beat < retire_count));

  // Space DN(j) nine cycles after DN(j-1) when O/16 is below 9
  logic [2:0] down_gap;
  logic       few_beats;
  logic       spacing_stay;
  logic       spacing_move;

  assign few_beats = stream_beats < 9'd9;
  assign spacing_stay = ~few_beats | (stream_chunk == 7'd0) | (stream_beat != 8'd0) | (down_gap == 3'd7);
  assign spacing_move = ~few_beats | (next_chunk == 7'd0) | (next_beat != 8'd0) | (~stream_down & (down_gap == 3'd7));

  // Hold DN(j, 0) until chunk j is requantized
  logic chunk_clear_stay;
  logic chunk_clear_move;

  assign chunk_clear_stay = (stream_beat != 8'd0) | chunk_ready_current;
  assign chunk_clear_move = (next_beat != 8'd0) | (stream_down ? chunk_ready_following : chunk_ready_current);

  // Decide readiness one cycle ahead, for the beat offered now and the next
  logic ready_stay;
  logic ready_move;
  logic waiting_chunk;

  assign ready_stay = stream_down ? chunk_clear_stay & ((stream_chunk != 7'd0) | drain_clear_stay) & spacing_stay : block_count != 2'd0;
  assign ready_move = next_down ? chunk_clear_move & ((next_chunk != 7'd0) | drain_clear_move) & spacing_move : (stream_down ? block_count != 2'd0 : block_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_ready <= 1'b0;
      waiting_chunk <= 1'b0;
    end else begin
      wt_ready <= wt_accept ? ready_move : ready_stay;
      waiting_chunk <= wt_accept ? ~chunk_clear_move : ~chunk_clear_stay;
    end
  end

  // Count the stalls by cause
  logic stall;

  assign stall = wt_valid & stream_open & ~wt_ready;
  assign stall_load = stall & ~stream_down;
  assign stall_chunk = stall & stream_down & waiting_chunk;
  assign stall_drain = stall & stream_down & ~waiting_chunk;

  // Advance the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_pointer <= 2'd0;
      stream_down <= 1'b0;
      stream_block <= 7'd0;
      stream_group <= 9'd0;
      stream_chunk <= 7'd0;
      stream_beat <= 8'd0;
      stream_started <= 1'b0;
      down_gap <= 3'd0;
    end else begin
      if (wt_accept) begin
        stream_pointer <= next_pointer;
        stream_down <= next_down;
        stream_block <= next_block;
        stream_group <= next_group;
        stream_chunk <= next_chunk;
        stream_beat <= next_beat;
        stream_started <= ~token_last;
      end
      if (wt_accept & stream_down & beat_last) begin
        down_gap <= 3'd0;
      end else if (down_gap != 3'd7) begin
        down_gap <= down_gap + 3'd1;
      end
    end
  end

  // Copy the shapes of the stream token and its predecessor
  // A token's first beat comes at least K cycles after its descriptor is
  // written, so a copy taken every cycle is current whenever it is used.
  logic [1:0] stream_pointer_next;

  assign stream_pointer_next = wt_accept ? next_pointer : stream_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_blocks <= 8'd0;
      stream_chunks <= 8'd0;
      stream_beats <= 9'd0;
      previous_beats <= 9'd0;
    end else begin
      stream_blocks <= token_blocks[stream_pointer_next];
      stream_chunks <= token_chunks[stream_pointer_next];
      stream_beats <= token_beats[stream_pointer_next];
      previous_beats <= token_beats[stream_pointer_next - 2'd1];
    end
  end

  assign broadcast_down = stream_down;
  assign block_pop = wt_accept & ~stream_down;
  assign chunk_release = wt_accept & stream_down & beat_last;

  // Register the beat for the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= wt_accept;
    end
  end

  always_ff @(posedge clk) begin
    cmd_down <= stream_down;
    cmd_first <= stream_down ? stream_chunk == 7'd0 : stream_block == 7'd0;
    cmd_last <= stream_down ? chunk_last : block_last;
    cmd_addr <= stream_beat;
  end

  // Take loads while a buffer and a descriptor are free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
    end else if (act_accept) begin
      act_ready <= ~load_last | (~buffer_busy[~load_pointer[0]] & descriptor_free);
    end else begin
      act_ready <= loading | (~buffer_busy[load_pointer[0]] & descriptor_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer <= 2'd0;
      load_block <= 7'd0;
      loading <= 1'b0;
      buffer_busy <= 2'b00;
      buffer_loaded <= 2'b00;
      live_count <= 3'd0;
    end else begin
      if (allocate) begin
        loading <= 1'b1;
        load_block <= 7'd1;
        buffer_busy[load_pointer[0]] <= 1'b1;
      end else if (act_accept & load_last) begin
        loading <= 1'b0;
        load_block <= 7'd0;
        load_pointer <= load_pointer + 2'd1;
        buffer_loaded[load_pointer[0]] <= 1'b1;
      end else if (act_accept) begin
        load_block <= load_block + 7'd1;
      end
      if (wt_accept & gate_up_last) begin
        buffer_busy[stream_pointer[0]] <= 1'b0;
        buffer_loaded[stream_pointer[0]] <= 1'b0;
      end
      live_count <= live_count + {2'd0, allocate} - {2'd0, token_done};
    end
  end

  // Copy the shape into the descriptor at the first activation beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_blocks <= '0;
      token_chunks <= '0;
      token_beats <= '0;
    end else if (allocate) begin
      token_blocks[load_pointer] <= shape_blocks;
      token_chunks[load_pointer] <= shape_chunks;
      token_beats[load_pointer] <= shape_beats;
    end
  end

  // Prefetch activation blocks in gate/up order
  logic [1:0] fetch_pointer;
  logic [6:0] fetch_block;
  logic [8:0] fetch_group;
  logic [7:0] fetch_blocks;
  logic [7:0] fetch_chunks;
  logic       fetch_block_last;
  logic       fetch_group_last;
  logic       fetch_token_last;
  logic [1:0] fetch_pointer_next;

  assign fetch_block_last = {1'b0, fetch_block} + 8'd1 == fetch_blocks;
  assign fetch_group_last = (fetch_group[1:0] == 2'd3) & ({1'b0, fetch_group[8:2]} + 8'd1 == fetch_chunks);
  assign fetch_token_last = fetch_issue & fetch_block_last & fetch_group_last;
  assign fetch_pointer_next = fetch_token_last ? fetch_pointer + 2'd1 : fetch_pointer;
  assign fetch_valid = buffer_loaded[fetch_pointer[0]];
  assign fetch_buffer = fetch_pointer[0];
  assign fetch_address = fetch_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 2'd0;
      fetch_block <= 7'd0;
      fetch_group <= 9'd0;
    end else if (fetch_issue) begin
      fetch_pointer <= fetch_pointer_next;
      if (!fetch_block_last) begin
        fetch_block <= fetch_block + 7'd1;
      end else begin
        fetch_block <= 7'd0;
        if (fetch_group_last) begin
          fetch_group <= 9'd0;
        end else begin
          fetch_group <= fetch_group + 9'd1;
        end
      end
    end
  end

  // Copy the shape of the fetch token the same way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_blocks <= 8'd0;
      fetch_chunks <= 8'd0;
    end else begin
      fetch_blocks <= token_blocks[fetch_pointer_next];
      fetch_chunks <= token_chunks[fetch_pointer_next];
    end
  end

  // Follow the token whose h rows arrive
  logic [1:0] h_pointer;

  assign h_token_chunks = token_chunks[h_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_pointer <= 2'd0;
    end else if (h_token_end) begin
      h_pointer <= h_pointer + 2'd1;
    end
  end

  // Issue drain reads nine cycles after DN(C-1, n), never beside a reading down beat
  logic last_chunk_beat;
  logic reading_beat;

  assign last_chunk_beat = wt_accept & stream_down & chunk_last;
  assign reading_beat = wt_accept & stream_down & (stream_chunk != 7'd0);
  assign drain_issue = (drain_credit != 10'd0) & drain_space & ~reading_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_delay <= 8'd0;
      drain_credit <= 10'd0;
      drain_pointer <= 2'd0;
      drain_beat <= 8'd0;
      cmd_drain <= 1'b0;
    end else begin
      drain_delay <= {drain_delay[6:0], last_chunk_beat};
      drain_credit <= drain_credit + {9'd0, drain_delay[7]} - {9'd0, drain_issue};
      cmd_drain <= drain_issue;
      if (drain_issue) begin
        if ({1'b0, drain_beat} + 9'd1 == token_beats[drain_pointer]) begin
          drain_beat <= 8'd0;
          drain_pointer <= drain_pointer + 2'd1;
        end else begin
          drain_beat <= drain_beat + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_drain_addr <= drain_beat;
  end

  // Retire tokens as their last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pointer <= 2'd0;
      retire_count <= 8'd0;
    end else if (psum_taken) begin
      if (retire_last) begin
        retire_count <= 8'd0;
        retire_pointer <= retire_pointer + 2'd1;
      end else begin
        retire_count <= retire_count + 8'd1;
      end
    end
  end

  // Status
  assign token_running = stream_started;
  assign buffers_loaded = buffer_loaded;
  assign drain_active = drain_busy | (drain_credit != 10'd0) | (drain_delay != 8'd0) | (drain_beat != 8'd0) | (drain_pointer != retire_pointer);
  assign live_tokens = live_count;

  // Check the slice contract
  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_drain & cmd_valid & cmd_down & ~cmd_first));
  assert property (@(posedge clk) disable iff (!rst_n) act_accept & ~loading |-> descriptor_free & ~buffer_busy[load_pointer[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) chunk_release |-> chunk_ready_current);

endmodule
