// Grimstad-MLP engine top level

module mlp_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wt_valid,
  input  logic [2175:0] wt_data,
  output logic          wt_ready,
  input  logic          act_valid,
  input  logic [263:0]  act_data,
  output logic          act_ready,
  output logic          psum_valid,
  output logic [511:0]  psum_data,
  input  logic          psum_ready,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // Synchronize the reset
  logic sync_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sync_rst_n)
  );

  // Release the units, then the slices, then the ports
  logic abort_next;
  logic unit_rst_n;
  logic unit_settled;
  logic token_rst_n;
  logic slice_rst_n;
  logic port_open;
  logic stream_open;

  always_ff @(posedge clk) begin
    unit_rst_n <= sync_rst_n;
    unit_settled <= sync_rst_n & unit_rst_n;
    token_rst_n <= sync_rst_n & ~abort_next;
    slice_rst_n <= sync_rst_n & token_rst_n;
    port_open <= sync_rst_n & unit_settled;
    stream_open <= sync_rst_n & slice_rst_n & ~abort_next;
  end

  // Gate the ports with registered flags
  // Gating with the reset itself would change the outputs between edges.
  logic wt_ready_early;
  logic act_ready_early;
  logic psum_valid_early;
  logic reg_ack_early;
  logic wt_accept;
  logic act_accept;
  logic psum_taken;

  assign wt_ready = wt_ready_early & stream_open;
  assign act_ready = act_ready_early & stream_open;
  assign psum_valid = psum_valid_early & stream_open;
  assign reg_ack = reg_ack_early & port_open;
  assign wt_accept = wt_valid & wt_ready;
  assign act_accept = act_valid & act_ready;
  assign psum_taken = psum_valid & psum_ready;

  // Registers
  logic       token_running;
  logic [1:0] buffers_loaded;
  logic       drain_active;
  logic [2:0] live_tokens;
  logic       token_done;
  logic       stall_chunk;
  logic       stall_drain;
  logic       stall_load;
  logic [7:0] shape_blocks;
  logic [7:0] shape_chunks;
  logic [8:0] shape_beats;

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .port_open      (port_open),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_early),
    .reg_rdata      (reg_rdata),
    .token_running  (token_running),
    .buffers_loaded (buffers_loaded),
    .drain_active   (drain_active),
    .live_tokens    (live_tokens),
    .token_done     (token_done),
    .stall_chunk    (stall_chunk),
    .stall_drain    (stall_drain),
    .stall_load     (stall_load),
    .shape_blocks   (shape_blocks),
    .shape_chunks   (shape_chunks),
    .shape_beats    (shape_beats),
    .abort_next     (abort_next)
  );

  // Scoreboard
  logic       load_buffer;
  logic [6:0] load_address;
  logic       fetch_valid;
  logic       fetch_buffer;
  logic [6:0] fetch_address;
  logic       fetch_issue;
  logic       block_pop;
  logic [1:0] block_count;
  logic       chunk_ready_current;
  logic       chunk_ready_following;
  logic       chunk_release;
  logic [7:0] h_token_chunks;
  logic       h_token_end;
  logic       drain_issue;
  logic       drain_space;
  logic       drain_busy;
  logic       broadcast_down;
  logic       cmd_valid;
  logic       cmd_down;
  logic       cmd_first;
  logic       cmd_last;
  logic [7:0] cmd_addr;
  logic       cmd_drain;
  logic [7:0] cmd_drain_addr;

  chunk_scoreboard u_scoreboard (
    .clk                   (clk),
    .rst_n                 (token_rst_n),
    .shape_blocks          (shape_blocks),
    .shape_chunks          (shape_chunks),
    .shape_beats           (shape_beats),
    .stream_open           (stream_open),
    .wt_valid              (wt_valid),
    .wt_accept             (wt_accept),
    .wt_ready              (wt_ready_early),
    .act_accept            (act_accept),
    .act_ready             (act_ready_early),
    .load_buffer           (load_buffer),
    .load_address          (load_address),
    .fetch_valid           (fetch_valid),
    .fetch_buffer          (fetch_buffer),
    .fetch_address         (fetch_address),
    .fetch_issue           (fetch_issue),
    .block_pop             (block_pop),
    .block_count           (block_count),
    .chunk_ready_current   (chunk_ready_current),
    .chunk_ready_following (chunk_ready_following),
    .chunk_release         (chunk_release),
    .h_token_chunks        (h_token_chunks),
    .h_token_end           (h_token_end),
    .drain_issue           (drain_issue),
    .drain_space           (drain_space),
    .drain_busy            (drain_busy),
    .psum_taken            (psum_taken),
    .broadcast_down        (broadcast_down),
    .cmd_valid             (cmd_valid),
    .cmd_down              (cmd_down),
    .cmd_first             (cmd_first),
    .cmd_last              (cmd_last),
    .cmd_addr              (cmd_addr),
    .cmd_drain             (cmd_drain),
    .cmd_drain_addr        (cmd_drain_addr),
    .token_running         (token_running),
    .buffers_loaded        (buffers_loaded),
    .drain_active          (drain_active),
    .live_tokens           (live_tokens),
    .token_done            (token_done),
    .stall_chunk           (stall_chunk),
    .stall_drain           (stall_drain),
    .stall_load            (stall_load)
  );

  // Weight ingress
  logic [3:0][543:0] slice_weight;

  weight_ingress u_weight_ingress (
    .clk          (clk),
    .wt_data      (wt_data),
    .slice_weight (slice_weight)
  );

  // Activation buffers
  logic [263:0] buffer_block;

  activation_buffer u_activation_buffer (
    .clk           (clk),
    .rst_n         (token_rst_n),
    .load_write    (act_accept),
    .load_buffer   (load_buffer),
    .load_address  (load_address),
    .load_data     (act_data),
    .fetch_valid   (fetch_valid),
    .fetch_buffer  (fetch_buffer),
    .fetch_address (fetch_address),
    .fetch_issue   (fetch_issue),
    .block_pop     (block_pop),
    .block_count   (block_count),
    .block_data    (buffer_block)
  );

  // h buffer
  logic [3:0]        slice_h_valid;
  logic [3:0][31:0]  slice_h_data;
  logic              group_valid;
  logic              group_chunk_first;
  logic [127:0]      group_data;
  logic              chunk_valid;
  logic [511:0]      chunk_data;

  h_buffer u_h_buffer (
    .clk               (clk),
    .rst_n             (token_rst_n),
    .slice_valid       (slice_h_valid[0]),
    .slice_data        (slice_h_data),
    .token_chunks      (h_token_chunks),
    .token_end         (h_token_end),
    .group_valid       (group_valid),
    .group_chunk_first (group_chunk_first),
    .group_data        (group_data),
    .chunk_valid       (chunk_valid),
    .chunk_data        (chunk_data)
  );

  // Requantizer
  logic [263:0] requantized_block;

  requantizer u_requantizer (
    .clk               (clk),
    .rst_n             (token_rst_n),
    .group_valid       (group_valid),
    .group_chunk_first (group_chunk_first),
    .group_data        (group_data),
    .chunk_valid       (chunk_valid),
    .chunk_data        (chunk_data),
    .block_release     (chunk_release),
    .ready_current     (chunk_ready_current),
    .ready_following   (chunk_ready_following),
    .block_current     (requantized_block)
  );

  // Broadcast
  logic [263:0] broadcast_block;

  activation_broadcast u_activation_broadcast (
    .clk               (clk),
    .select_down       (broadcast_down),
    .buffer_block      (buffer_block),
    .requantized_block (requantized_block),
    .act_data          (broadcast_block)
  );

  // Collector
  logic [3:0]        slice_psum_valid;
  logic [3:0][127:0] slice_psum_data;

  psum_collector u_psum_collector (
    .clk         (clk),
    .rst_n       (token_rst_n),
    .slice_valid (slice_psum_valid[0]),
    .slice_data  (slice_psum_data),
    .drain_issue (drain_issue),
    .drain_space (drain_space),
    .drain_busy  (drain_busy),
    .psum_taken  (psum_taken),
    .psum_valid  (psum_valid_early),
    .psum_data   (psum_data)
  );

  // Slices
  mlp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .wt_data        (slice_weight[0]),
    .act_data       (broadcast_block),
    .cmd_valid      (cmd_valid),
    .cmd_down       (cmd_down),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_addr       (cmd_addr),
    .cmd_drain      (cmd_drain),
    .cmd_drain_addr (cmd_drain_addr),
    .h_valid        (slice_h_valid[0]),
    .h_data         (slice_h_data[0]),
    .psum_valid     (slice_psum_valid[0]),
    .psum_data      (slice_psum_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  mlp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .wt_data        (slice_weight[1]),
    .act_data       (broadcast_block),
    .cmd_valid      (cmd_valid),
    .cmd_down       (cmd_down),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_addr       (cmd_addr),
    .cmd_drain      (cmd_drain),
    .cmd_drain_addr (cmd_drain_addr),
    .h_valid        (slice_h_valid[1]),
    .h_data         (slice_h_data[1]),
    .psum_valid     (slice_psum_valid[1]),
    .psum_data      (slice_psum_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mlp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .wt_data        (slice_weight[2]),
    .act_data       (broadcast_block),
    .cmd_valid      (cmd_valid),
    .cmd_down       (cmd_down),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_addr       (cmd_addr),
    .cmd_drain      (cmd_drain),
    .cmd_drain_addr (cmd_drain_addr),
    .h_valid        (slice_h_valid[2]),
    .h_data         (slice_h_data[2]),
    .psum_valid     (slice_psum_valid[2]),
    .psum_data      (slice_psum_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mlp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .wt_data        (slice_weight[3]),
    .act_data       (broadcast_block),
    .cmd_valid      (cmd_valid),
    .cmd_down       (cmd_down),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_addr       (cmd_addr),
    .cmd_drain      (cmd_drain),
    .cmd_drain_addr (cmd_drain_addr),
    .h_valid        (slice_h_valid[3]),
    .h_data         (slice_h_data[3]),
    .psum_valid     (slice_psum_valid[3]),
    .psum_data      (slice_psum_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Chains 16 to 19 of the top are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // Check that the slices answer together
  assert property (@(posedge clk) disable iff (!token_rst_n) slice_h_valid == {4{slice_h_valid[0]}});
  assert property (@(posedge clk) disable iff (!token_rst_n) slice_psum_valid == {4{slice_psum_valid[0]}});

  // Bound the chunk hand-off
  // A chunk whose last h word is written while the stream waits at its
  // DN(j, 0) must see that beat leave the command register within 12 cycles,
  // as long as wt_valid stays high and no drain rule holds the beat.
  logic handoff_start;
  logic handoff_wait;

  assign handoff_start = chunk_valid & u_scoreboard.stream_down & (u_scoreboard.stream_beat == 8'd0) & ~chunk_ready_current & wt_valid;
  assign handoff_wait = stream_open & wt_valid & u_scoreboard.stream_down & (u_scoreboard.stream_beat == 8'd0) & (wt_ready_early | u_scoreboard.waiting_chunk) & ~(cmd_valid & cmd_down & (cmd_addr == 8'd0));

  assert property (@(posedge clk) disable iff (!token_rst_n)
    !($past($past(handoff_start, 6), 5) &
      $past($past(handoff_wait, 6), 5) &
      $past(handoff_wait, 10) &
      $past(handoff_wait, 9) &
      $past(handoff_wait, 8) &
      $past(handoff_wait, 7) &
      $past(handoff_wait, 6) &
      $past(handoff_wait, 5) &
      $past(handoff_wait, 4) &
      $past(handoff_wait, 3) &
      $past(handoff_wait, 2) &
      $past(handoff_wait, 1) &
      handoff_wait));

endmodule
