// Partial-sum collector

module psum_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_valid,
  input  logic [511:0] slice_data,
  input  logic         drain_issue,
  output logic         drain_space,
  output logic         drain_busy,
  input  logic         psum_taken,
  output logic         psum_valid,
  output logic [511:0] psum_data
);

  localparam int DEPTH = 4;
  localparam int CAPACITY = DEPTH + 1;

  // Reserve a place for every drain read until its beat leaves
  logic [2:0] reserved;

  assign drain_space = (reserved != 3'(CAPACITY)) | psum_taken;
  assign drain_busy = reserved != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'd0, drain_issue} - {2'd0, psum_taken};
    end
  end

  // Register the slice drains on arrival
  logic         arrival_valid;
  logic [511:0] arrival_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= slice_data;
  end

  // Queue behind the output register
  logic [3:0][511:0] entry;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  fifo_count;
  logic                    output_free;
  logic                    fifo_read;
  logic                    bypass;
  logic                    fifo_write;

  assign output_free = ~psum_valid | psum_taken;
  assign fifo_read = output_free & (fifo_count != '0);
  assign bypass = output_free & (fifo_count == '0) & arrival_valid;
  assign fifo_write = arrival_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_index <= write_index + 2'd1;
      end
      if (fifo_read) begin
        read_index <= read_index + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_read};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (fifo_write & (write_index == index[1:0])) begin
        entry[index] <= arrival_data;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else if (output_free) begin
      psum_valid <= (fifo_count != '0) | arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      psum_data <= entry[read_index];
    end else if (bypass) begin
      psum_data <= arrival_data;
    end
  end

  // Check the reservation
  assert property (@(posedge clk) disable iff (!rst_n) fifo_write |-> (fifo_count != 3'(DEPTH)) | fifo_read);
  assert property (@(posedge clk) disable iff (!rst_n) drain_issue |-> drain_space);

endmodule
