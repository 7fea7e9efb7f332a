// Write side of the stream restart handshake and the write counter.
// Both stream memories use this module, so that with equal clocks and resets
// released together the two write sides start index 0 on the same edge.
// After reset the side raises request and writes nothing. When the core's hold
// arrives it clears its index and answers with ack, and it runs once hold falls.
`default_nettype none

module stream_restart (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  output logic        request,
  output logic        ack,
  output logic        run,
  output logic [15:0] write_index,
  output logic [15:0] write_count_gray
);

  logic        hold_sync;
  logic [15:0] next_index;

  sync_2ff #(.WIDTH(1)) u_hold_sync (
    .clk(clk),
    .rst(rst),
    .d(hold),
    .q(hold_sync)
  );

  assign next_index = write_index + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
      ack <= 1'b0;
      run <= 1'b0;
      write_index <= '0;
      write_count_gray <= '0;
    end else begin
      // waiting after reset
      if (request && hold_sync) begin
        request <= 1'b0;
        ack <= 1'b1;
      end

      // held by the core
      if (ack && !hold_sync) begin
        ack <= 1'b0;
        run <= 1'b1;
      end

      // writing
      if (run) begin
        if (hold_sync) begin
          run <= 1'b0;
          ack <= 1'b1;
          write_index <= '0;
          write_count_gray <= '0;
        end else begin
          write_index <= next_index;
          write_count_gray <= next_index ^ (next_index >> 1);
        end
      end
    end
  end

endmodule

`default_nettype wire
