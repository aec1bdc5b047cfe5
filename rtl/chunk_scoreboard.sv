// Work order, token descriptors and drain issue

module chunk_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  shape_blocks,
  input  logic [7:0]  shape_chunks,
  input  logic [8:0]  shape_beats,
  input  logic        open_next,
  input  logic        beat_accept,
  input  logic        beat_stall,
  output logic        wt_ready,
  output logic        wt_ready_copy,
  input  logic        load_accept,
  output logic        act_ready,
  output logic        act_ready_copy,
  output logic        load_buffer,
  output logic [6:0]  load_address,
  output logic        fetch_valid,
  output logic        fetch_buffer,
  output logic [6:0]  fetch_address,
  input  logic        fetch_issue,
  output logic        block_pop,
  input  logic [2:0]  block_count,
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
  output logic        broadcast_second,
  output logic        broadcast_following,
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
  logic [7:0] load_remaining;
  logic       loading;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_loaded;
  logic [2:0] live_count;
  logic       allocate;
  logic       load_last;
  logic       load_finish;

  assign allocate = load_accept & ~loading;
  assign load_last = loading & (load_remaining == 8'd1);
  assign load_finish = load_accept & load_last;
  assign load_buffer = load_pointer[0];
  assign load_address = load_block;

  // Find the load beat offered next and whether it ends its token
  logic offered_loading;
  logic offered_last;
  logic offered_buffer;

  assign offered_loading = loading ? ~load_finish : load_accept;
  assign offered_buffer = load_pointer[0] ^ load_finish;

  always_comb begin
    if (!load_accept) begin
      offered_last = load_last;
    end else if (!loading) begin
      offered_last = shape_blocks == 8'd2;
    end else begin
      offered_last = load_remaining == 8'd2;
    end
  end

  // Decide act_ready one cycle ahead
  // A load beat shown ready may be taken at the coming edge without the
  // logic knowing it until a cycle later, so a ready port must also cover
  // the beat after the offered one. Only the offered beat itself takes a
  // buffer or a descriptor, so a beat once covered stays covered.
  logic descriptor_free;
  logic descriptor_free_after;
  logic load_clear_offered;
  logic load_clear_following;

  assign descriptor_free = live_count != 3'd4;
  assign descriptor_free_after = allocate ? live_count < 3'd3 : live_count != 3'd4;
  assign load_clear_offered = offered_loading | (~buffer_busy[offered_buffer] & descriptor_free);
  assign load_clear_following = ~offered_last | (~buffer_busy[~offered_buffer] & descriptor_free_after);

  // Keep one ready register for the port and a twin for the logic
  // The port register then has no load in the spine and can stand by the
  // north pins.
  logic act_ready_next;

  assign act_ready_next = open_next & (act_ready_copy ? load_clear_following : load_clear_offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
      act_ready_copy <= 1'b0;
    end else begin
      act_ready <= act_ready_next;
      act_ready_copy <= act_ready_next;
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

  // Count the tokens described but not yet entered by the cursor
  logic       allocated;
  logic [2:0] tokens_ahead;
  logic       cursor_enter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      tokens_ahead <= 3'd0;
    end else begin
      allocated <= allocate;
      tokens_ahead <= tokens_ahead + {2'd0, allocated} - {2'd0, cursor_enter};
    end
  end

  // Cursor of the work order, one position past the window
  logic       cursor_active;
  logic [1:0] cursor_pointer;
  logic       cursor_down;
  logic [6:0] cursor_block;
  logic [8:0] cursor_group;
  logic [6:0] cursor_chunk;
  logic [7:0] cursor_beat;
  logic [7:0] cursor_blocks;
  logic [7:0] cursor_chunks;
  logic [8:0] cursor_beats;
  logic [8:0] cursor_previous_beats;

  // Decode the cursor position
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
  logic       token_last;

  assign block_next = {1'b0, cursor_block} + 8'd1;
  assign block_last = block_next == cursor_blocks;
  assign chunk_end = block_last & (cursor_group[1:0] == 2'd3);
  assign group_first_chunk = cursor_group[8:2] == 7'd0;
  assign group_last_chunk = {1'b0, cursor_group[8:2]} + 8'd1 == cursor_chunks;
  assign single_chunk = cursor_chunks == 8'd1;
  assign beat_next = {1'b0, cursor_beat} + 9'd1;
  assign beat_last = beat_next == cursor_beats;
  assign chunk_next = {1'b0, cursor_chunk} + 8'd1;
  assign chunk_last = chunk_next == cursor_chunks;
  assign chunk_second_last = chunk_next + 8'd1 == cursor_chunks;
  assign token_last = cursor_down & beat_last & chunk_last;

  // Describe the cursor position for the window
  logic       position_down;
  logic       position_first;
  logic       position_last;
  logic [7:0] position_addr;
  logic       position_beat_zero;
  logic       position_beat_last;
  logic       position_gate_up_last;
  logic       position_few;
  logic       position_drain_free;

  assign position_down = cursor_down;
  assign position_first = cursor_down ? cursor_chunk == 7'd0 : cursor_block == 7'd0;
  assign position_last = cursor_down ? chunk_last : block_last;
  assign position_addr = cursor_beat;
  assign position_beat_zero = cursor_down & (cursor_beat == 8'd0);
  assign position_beat_last = cursor_down & beat_last;
  assign position_gate_up_last = ~cursor_down & chunk_end & group_last_chunk;
  assign position_few = cursor_beats < 9'd9;
  assign position_drain_free = {1'b0, cursor_beat} >= cursor_previous_beats;

  // Append the cursor position to the window while it has room
  logic [2:0] window_count;
  logic       append;
  logic       cursor_continue;
  logic [1:0] cursor_pointer_next;

  assign append = cursor_active & ((window_count != 3'd4) | beat_accept);
  assign cursor_continue = append & token_last & (tokens_ahead != 3'd0);
  assign cursor_enter = (~cursor_active & (tokens_ahead != 3'd0)) | cursor_continue;
  assign cursor_pointer_next = (append & token_last) ? cursor_pointer + 2'd1 : cursor_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_active <= 1'b0;
      cursor_pointer <= 2'd0;
      cursor_down <= 1'b0;
      cursor_block <= 7'd0;
      cursor_group <= 9'd0;
      cursor_chunk <= 7'd0;
      cursor_beat <= 8'd0;
    end else begin
      if (append & token_last) begin
        cursor_active <= cursor_continue;
      end else if (cursor_enter) begin
        cursor_active <= 1'b1;
      end
      if (append) begin
        cursor_pointer <= cursor_pointer_next;
        if (!cursor_down) begin
          if (!block_last) begin
            cursor_block <= block_next[6:0];
          end else begin
            cursor_block <= 7'd0;
            cursor_group <= cursor_group + 9'd1;
            cursor_down <= chunk_end & ~(group_first_chunk & ~single_chunk);
          end
        end else if (!beat_last) begin
          cursor_beat <= beat_next[7:0];
        end else if (chunk_last) begin
          cursor_down <= 1'b0;
          cursor_group <= 9'd0;
          cursor_chunk <= 7'd0;
          cursor_beat <= 8'd0;
        end else begin
          cursor_chunk <= chunk_next[6:0];
          cursor_down <= chunk_second_last;
          cursor_beat <= 8'd0;
        end
      end
    end
  end

  // Copy the shapes of the cursor token and its predecessor
  // The cursor enters a token two cycles after its descriptor is written,
  // so a copy taken every cycle is current whenever it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_blocks <= 8'd0;
      cursor_chunks <= 8'd0;
      cursor_beats <= 9'd0;
      cursor_previous_beats <= 9'd0;
    end else begin
      cursor_blocks <= token_blocks[cursor_pointer_next];
      cursor_chunks <= token_chunks[cursor_pointer_next];
      cursor_beats <= token_beats[cursor_pointer_next];
      cursor_previous_beats <= token_beats[cursor_pointer_next - 2'd1];
    end
  end

  // Window of the next four beats, entry 0 offered first
  logic [3:0]      entry_down;
  logic [3:0]      entry_first;
  logic [3:0]      entry_last;
  logic [3:0][7:0] entry_addr;
  logic [3:0]      entry_beat_zero;
  logic [3:0]      entry_beat_last;
  logic [3:0]      entry_gate_up_last;
  logic [3:0]      entry_few;
  logic [3:0]      entry_drain_free;
  logic [3:0][1:0] entry_pointer;
  logic [2:0]      fill_index;

  assign fill_index = window_count - {2'd0, beat_accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 3'd0;
    end else begin
      window_count <= fill_index + {2'd0, append};
    end
  end

  // Shift out the taken beat, then append the cursor position behind the rest
  always_ff @(posedge clk) begin
    if (beat_accept) begin
      for (int index = 0; index < 3; index++) begin
        entry_down[index] <= entry_down[index + 1];
        entry_first[index] <= entry_first[index + 1];
        entry_last[index] <= entry_last[index + 1];
        entry_addr[index] <= entry_addr[index + 1];
        entry_beat_zero[index] <= entry_beat_zero[index + 1];
        entry_beat_last[index] <= entry_beat_last[index + 1];
        entry_gate_up_last[index] <= entry_gate_up_last[index + 1];
        entry_few[index] <= entry_few[index + 1];
        entry_drain_free[index] <= entry_drain_free[index + 1];
        entry_pointer[index] <= entry_pointer[index + 1];
      end
    end
    if (append) begin
      entry_down[fill_index[1:0]] <= position_down;
      entry_first[fill_index[1:0]] <= position_first;
      entry_last[fill_index[1:0]] <= position_last;
      entry_addr[fill_index[1:0]] <= position_addr;
      entry_beat_zero[fill_index[1:0]] <= position_beat_zero;
      entry_beat_last[fill_index[1:0]] <= position_beat_last;
      entry_gate_up_last[fill_index[1:0]] <= position_gate_up_last;
      entry_few[fill_index[1:0]] <= position_few;
      entry_drain_free[fill_index[1:0]] <= position_drain_free;
      entry_pointer[fill_index[1:0]] <= cursor_pointer;
    end
  end

  // Drain and retire positions
  logic [1:0] drain_pointer;
  logic [7:0] drain_beat;
  logic [6:0] drain_delay;
  logic [9:0] drain_credit;
  logic [1:0] retire_pointer;
  logic [7:0] retire_count;
  logic       retire_last;

  assign retire_last = {1'b0, retire_count} + 9'd1 == token_beats[retire_pointer];
  assign token_done = psum_taken & retire_last;

  // Count cycles since the last down beat of a chunk, saturating at 5
  // A beat cleared here reaches the port three edges later, so 5 gives
  // DN(j, 0) exactly nine cycles after DN(j-1)'s last beat.
  logic [2:0] down_gap;
  logic       gap_done;

  assign gap_done = down_gap == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_gap <= 3'd0;
    end else if (beat_accept & entry_down[0] & entry_beat_last[0]) begin
      down_gap <= 3'd0;
    end else if (!gap_done) begin
      down_gap <= down_gap + 3'd1;
    end
  end

  // Check each window entry against the scoreboard rules
  logic [3:0] entry_valid;
  logic [3:0] chunk_end_before;
  logic [3:0] entry_clear;
  logic [3:0] entry_chunk_wait;
  logic [3:0] entry_drain_wait;

  always_comb begin
    logic [2:0] gate_up_before;
    logic       chunk_clear;
    logic       older_live;
    logic       retire_previous;
    logic       drain_clear;
    logic       spacing_clear;

    gate_up_before = 3'd0;
    chunk_end_before = 4'd0;
    for (int index = 0; index < 4; index++) begin
      if (index > 0) begin
        gate_up_before = gate_up_before + {2'd0, ~entry_down[index - 1]};
        chunk_end_before[index] = chunk_end_before[index - 1] | (entry_down[index - 1] & entry_beat_last[index - 1]);
      end
      entry_valid[index] = window_count > index[2:0];
      chunk_clear = ~entry_beat_zero[index] | (chunk_end_before[index] ? chunk_ready_following : chunk_ready_current);
      older_live = retire_pointer != entry_pointer[index];
      retire_previous = retire_pointer == entry_pointer[index] - 2'd1;
      drain_clear = ~entry_first[index] | ~older_live | entry_drain_free[index] | (retire_previous & (entry_addr[index] < retire_count));
      spacing_clear = ~(entry_few[index] & entry_beat_zero[index] & ~entry_first[index]) | (~chunk_end_before[index] & gap_done);
      if (entry_down[index]) begin
        entry_clear[index] = entry_valid[index] & chunk_clear & drain_clear & spacing_clear;
      end else begin
        entry_clear[index] = entry_valid[index] & (block_count > gate_up_before);
      end
      entry_chunk_wait[index] = entry_valid[index] & entry_down[index] & ~chunk_clear;
      entry_drain_wait[index] = entry_valid[index] & entry_down[index] & chunk_clear;
    end
  end

  // Register the checks for the window as it will stand
  logic [2:0] clear;
  logic [2:0] chunk_wait;
  logic [2:0] drain_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 3'd0;
      chunk_wait <= 3'd0;
      drain_wait <= 3'd0;
    end else begin
      clear <= beat_accept ? entry_clear[3:1] : entry_clear[2:0];
      chunk_wait <= beat_accept ? entry_chunk_wait[3:1] : entry_chunk_wait[2:0];
      drain_wait <= beat_accept ? entry_drain_wait[3:1] : entry_drain_wait[2:0];
    end
  end

  // Decide wt_ready one cycle ahead
  // A beat shown ready may be taken at the coming edge and is only known a
  // cycle later, so ready looks past it to the beat that the source would
  // offer next. The rules only relax while a beat waits, so a beat covered
  // once stays covered.
  logic offered_clear;
  logic offered_chunk_wait;
  logic offered_drain_wait;
  logic wt_ready_next;
  logic waiting_chunk;
  logic waiting_drain;
  logic chunk_cause;
  logic drain_cause;

  always_comb begin
    if (beat_accept & wt_ready_copy) begin
      offered_clear = clear[2];
      offered_chunk_wait = chunk_wait[2];
      offered_drain_wait = drain_wait[2];
    end else if (beat_accept | wt_ready_copy) begin
      offered_clear = clear[1];
      offered_chunk_wait = chunk_wait[1];
      offered_drain_wait = drain_wait[1];
    end else begin
      offered_clear = clear[0];
      offered_chunk_wait = chunk_wait[0];
      offered_drain_wait = drain_wait[0];
    end
  end

  assign wt_ready_next = open_next & offered_clear;

  // Keep one ready register for the port and a twin for the logic, with the cause
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_ready <= 1'b0;
      wt_ready_copy <= 1'b0;
      waiting_chunk <= 1'b0;
      waiting_drain <= 1'b0;
      chunk_cause <= 1'b0;
      drain_cause <= 1'b0;
    end else begin
      wt_ready <= wt_ready_next;
      wt_ready_copy <= wt_ready_next;
      waiting_chunk <= offered_chunk_wait;
      waiting_drain <= offered_drain_wait;
      chunk_cause <= waiting_chunk;
      drain_cause <= waiting_drain;
    end
  end

  // Count the stalls by cause
  assign stall_chunk = beat_stall & chunk_cause;
  assign stall_drain = beat_stall & drain_cause;
  assign stall_load = beat_stall & ~chunk_cause & ~drain_cause;

  // Act on the beat taken at the last edge
  logic       select_down;
  logic       select_first;
  logic       select_last;
  logic [7:0] select_addr;
  logic       gate_up_finish;

  assign select_down = beat_accept ? entry_down[1] : entry_down[0];
  assign select_first = beat_accept ? entry_first[1] : entry_first[0];
  assign select_last = beat_accept ? entry_last[1] : entry_last[0];
  assign select_addr = beat_accept ? entry_addr[1] : entry_addr[0];
  assign block_pop = beat_accept & ~entry_down[0];
  assign chunk_release = beat_accept & entry_down[0] & entry_beat_last[0];
  assign gate_up_finish = beat_accept & entry_gate_up_last[0];
  assign broadcast_down = select_down;
  assign broadcast_second = block_pop;
  assign broadcast_following = chunk_release;

  // Register the beat that the next edge may take for the slices
  always_ff @(posedge clk) begin
    cmd_down <= select_down;
    cmd_first <= select_first;
    cmd_last <= select_last;
    cmd_addr <= select_addr;
  end

  // Show a token as running from its first beat to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_running <= 1'b0;
    end else if (beat_accept) begin
      token_running <= ~(entry_down[0] & entry_beat_last[0] & entry_last[0]);
    end
  end

  // Follow the load
  // The flag gets a value in every cycle, because a branch that left it
  // unassigned gave the equivalence reference an open value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= allocate | (loading & ~load_finish);
    end
  end

  // Follow the buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer <= 2'd0;
      load_block <= 7'd0;
      load_remaining <= 8'd0;
      buffer_busy <= 2'b00;
      buffer_loaded <= 2'b00;
      live_count <= 3'd0;
    end else begin
      if (allocate) begin
        load_block <= 7'd1;
        load_remaining <= shape_blocks - 8'd1;
        buffer_busy[load_pointer[0]] <= 1'b1;
      end else if (load_finish) begin
        load_block <= 7'd0;
        load_pointer <= load_pointer + 2'd1;
        buffer_loaded[load_pointer[0]] <= 1'b1;
      end else if (load_accept) begin
        load_block <= load_block + 7'd1;
        load_remaining <= load_remaining - 8'd1;
      end
      if (gate_up_finish) begin
        buffer_busy[entry_pointer[0][0]] <= 1'b0;
        buffer_loaded[entry_pointer[0][0]] <= 1'b0;
      end
      live_count <= live_count + {2'd0, allocate} - {2'd0, token_done};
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
  logic [1:0] h_pointer_next;

  assign h_pointer_next = h_token_end ? h_pointer + 2'd1 : h_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_pointer <= 2'd0;
      h_token_chunks <= 8'd0;
    end else begin
      h_pointer <= h_pointer_next;
      h_token_chunks <= token_chunks[h_pointer_next];
    end
  end

  // Issue drain reads nine cycles after DN(C-1, n), never beside a reading down beat
  // The slices see a beat in the cycle after its port edge, so a drain read
  // is held back whenever the beat that ready lets in next would read.
  logic last_chunk_beat;
  logic reading_offered;

  assign last_chunk_beat = beat_accept & entry_down[0] & entry_last[0];
  assign reading_offered = wt_ready_copy & select_down & ~select_first;
  assign drain_issue = (drain_credit != 10'd0) & drain_space & ~reading_offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_delay <= 7'd0;
      drain_credit <= 10'd0;
      drain_pointer <= 2'd0;
      drain_beat <= 8'd0;
      cmd_drain <= 1'b0;
    end else begin
      drain_delay <= {drain_delay[5:0], last_chunk_beat};
      drain_credit <= drain_credit + {9'd0, drain_delay[6]} - {9'd0, drain_issue};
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
  assign buffers_loaded = buffer_loaded;
  assign drain_active = drain_busy | (drain_credit != 10'd0) | (drain_delay != 7'd0) | (drain_beat != 8'd0) | (drain_pointer != retire_pointer);
  assign live_tokens = live_count;

  // Check the slice contract and the taken beats
  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_drain & beat_accept & cmd_down & ~cmd_first));
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> descriptor_free & ~buffer_busy[load_pointer[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) chunk_release |-> chunk_ready_current);
  assert property (@(posedge clk) disable iff (!rst_n) beat_accept |-> entry_clear[0]);

endmodule
