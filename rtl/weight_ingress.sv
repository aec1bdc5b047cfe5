// Weight ingress registers

module weight_ingress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wt_valid,
  input  logic [2175:0]      wt_data,
  input  logic               wt_ready,
  input  logic               stream_open,
  output logic [3:0][543:0]  slice_weight,
  output logic               beat_accept,
  output logic               beat_stall,
  output logic               cmd_valid
);

  // Register the beat once, blocks 4s to 4s+3 for slice s
  always_ff @(posedge clk) begin
    slice_weight <= wt_data;
  end

  // Register the valid and keep the ready that was shown with it
  // A beat is known to be taken one cycle after the edge that took it, so
  // the port's ready and open state are copied alongside the valid.
  logic beat_valid;
  logic ready_shown;
  logic open_shown;

  always_ff @(posedge clk) begin
    beat_valid <= wt_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
      open_shown <= 1'b0;
    end else begin
      ready_shown <= wt_ready;
      open_shown <= stream_open;
    end
  end

  assign beat_accept = beat_valid & ready_shown;
  assign beat_stall = beat_valid & ~ready_shown & open_shown;

  // Keep a twin pair for the slices' command valid
  // beat_accept fans out across the spine, so the slice pins take the same
  // transfer from flops of their own.
  logic command_valid;
  logic command_shown;

  always_ff @(posedge clk) begin
    command_valid <= wt_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_shown <= 1'b0;
    end else begin
      command_shown <= wt_ready;
    end
  end

  assign cmd_valid = command_valid & command_shown;

endmodule
