// Core side of the stream restart.
// The core raises hold after its own reset or when a write side requests a
// restart, waits until both write sides acknowledge, then releases them and
// runs once both acknowledges have fallen. Write counts that come apart, when
// one sample clock stops, also start a restart. The read pointers and the pair count
// stay clear while stream_run is low. restarted is high for the whole of a restart
// that the core reset did not cause. A write side's reset, seen through its own
// synchronizer, keeps the core from releasing, because a side whose clock has stopped
// still shows the levels that it had before that reset.
`default_nettype none

module restart_control (
  input  logic clk,
  input  logic rst,
  input  logic ref_request,
  input  logic ref_ack,
  input  logic ref_reset,
  input  logic obs_request,
  input  logic obs_ack,
  input  logic obs_reset,
  input  logic [4:0] obs_count,
  input  logic [4:0] ref_count,
  input  logic load_next,
  output logic hold,
  output logic stream_run,
  output logic restarted
);

  logic [5:0] side_sync;
  logic       ref_request_sync;
  logic       ref_ack_sync;
  logic       obs_request_sync;
  logic       obs_ack_sync;
  logic       ref_reset_sync;
  logic       obs_reset_sync;
  logic       releasing;
  logic [4:0] count_gap;
  logic       streams_apart;

  sync_2ff #(.WIDTH(6)) u_side_sync (
    .clk(clk),
    .rst(rst),
    .d({ref_request, ref_ack, obs_request, obs_ack, ref_reset, obs_reset}),
    .q(side_sync)
  );

  assign ref_request_sync = side_sync[5];
  assign ref_ack_sync = side_sync[4];
  assign obs_request_sync = side_sync[3];
  assign obs_ack_sync = side_sync[2];
  assign ref_reset_sync = side_sync[1];
  assign obs_reset_sync = side_sync[0];

  // The two write counts stay within a few samples of each other while both
  // sample clocks run. One clock that stops while the other runs pulls them
  // apart, and at 8 samples the streams restart, so that no pair is formed from
  // words that do not belong together and the observation FIFO cannot overflow.
  assign count_gap = obs_count - ref_count;
  assign streams_apart = count_gap[4] ^ count_gap[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
      releasing <= 1'b0;
      stream_run <= 1'b0;
      restarted <= 1'b0;
    end else begin
      // both sides held
      if (hold && ref_ack_sync && obs_ack_sync && !ref_reset_sync && !obs_reset_sync) begin
        hold <= 1'b0;
        releasing <= 1'b1;
      end

      // both sides running
      if (releasing && !ref_ack_sync && !obs_ack_sync) begin
        releasing <= 1'b0;
        stream_run <= 1'b1;
        restarted <= 1'b0;
      end

      // a write side left its reset, or the streams have come apart
      if (stream_run && (ref_request_sync || obs_request_sync || streams_apart) && !load_next) begin
        stream_run <= 1'b0;
        hold <= 1'b1;
        restarted <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
