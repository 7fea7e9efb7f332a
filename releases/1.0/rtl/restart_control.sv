// Core side of the stream restart.
// The core raises hold after its own reset or when a write side requests a
// restart, waits until both write sides acknowledge, then releases them and
// runs once both acknowledges have fallen. The read pointers and the pair count
// stay clear while stream_run is low.
`default_nettype none

module restart_control (
  input  logic clk,
  input  logic rst,
  input  logic ref_request,
  input  logic ref_ack,
  input  logic obs_request,
  input  logic obs_ack,
  output logic hold,
  output logic stream_run,
  output logic restarted
);

  logic [3:0] side_sync;
  logic       ref_request_sync;
  logic       ref_ack_sync;
  logic       obs_request_sync;
  logic       obs_ack_sync;
  logic       releasing;

  sync_2ff #(.WIDTH(4)) u_side_sync (
    .clk(clk),
    .rst(rst),
    .d({ref_request, ref_ack, obs_request, obs_ack}),
    .q(side_sync)
  );

  assign ref_request_sync = side_sync[3];
  assign ref_ack_sync = side_sync[2];
  assign obs_request_sync = side_sync[1];
  assign obs_ack_sync = side_sync[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
      releasing <= 1'b0;
      stream_run <= 1'b0;
      restarted <= 1'b0;
    end else begin
      restarted <= 1'b0;

      // both sides held
      if (hold && ref_ack_sync && obs_ack_sync) begin
        hold <= 1'b0;
        releasing <= 1'b1;
      end

      // both sides running
      if (releasing && !ref_ack_sync && !obs_ack_sync) begin
        releasing <= 1'b0;
        stream_run <= 1'b1;
      end

      // a write side left its reset
      if (stream_run && (ref_request_sync || obs_request_sync)) begin
        stream_run <= 1'b0;
        hold <= 1'b1;
        restarted <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
