// Reference chain select beside the delay RAM write pins.
// The 8 chains are combined by a one-hot AND-OR into one register that drives
// the RAM data pins. A switch arrives from the core as {chain, index} through a
// four-phase handshake and is applied exactly at that write index. While the
// write side is not running the select follows the core's chain level.
`default_nettype none

module ref_select (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] ref_data,
  input  logic [7:0]   ref_valid,
  input  logic [2:0]   chain_level,
  input  logic [15:0]  switch_level,
  input  logic         select_req,
  output logic         select_ack,
  input  logic         run,
  input  logic [15:0]  write_index,
  output logic [31:0]  sample
);

  logic        select_req_sync;
  logic [2:0]  chain_sync;
  logic [7:0]  chain_onehot;
  logic        pending;
  logic [2:0]  pending_chain;
  logic [15:0] pending_index;
  logic [15:0] index_ahead;
  logic        index_reached;
  logic [31:0] selected_data;
  logic        selected_valid;
  logic [31:0] encoded;

  sync_2ff #(.WIDTH(4)) u_level_sync (
    .clk(clk),
    .rst(rst),
    .d({select_req, chain_level}),
    .q({select_req_sync, chain_sync})
  );

  // AND-OR select
  always_comb begin
    selected_data = '0;
    selected_valid = 1'b0;
    for (int chain = 0; chain < 8; chain++) begin
      selected_data = selected_data | (ref_data[32 * chain +: 32] & {32{chain_onehot[chain]}});
      selected_valid = selected_valid | (ref_valid[chain] & chain_onehot[chain]);
    end
  end

  sample_encode u_encode (
    .valid(selected_valid),
    .data(selected_data),
    .word(encoded)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= 32'h0000_8000;
    end else begin
      sample <= encoded;
    end
  end

  // The select register feeds the sample written two cycles later, so the
  // new chain is taken when the write index is two short of the switch index.
  assign index_ahead = write_index + 16'd2 - pending_index;
  assign index_reached = !index_ahead[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_onehot <= 8'b0000_0001;
      pending <= 1'b0;
      pending_chain <= '0;
      pending_index <= '0;
      select_ack <= 1'b0;
    end else if (!run) begin
      chain_onehot <= 8'b1 << chain_sync;
      pending <= 1'b0;
      select_ack <= 1'b0;
    end else begin
      // switch request
      if (select_req_sync && !select_ack) begin
        pending <= 1'b1;
        pending_chain <= chain_level;
        pending_index <= switch_level;
        select_ack <= 1'b1;
      end

      if (!select_req_sync && select_ack) begin
        select_ack <= 1'b0;
      end

      // switch at the index
      if (pending && index_reached) begin
        chain_onehot <= 8'b1 << pending_chain;
        pending <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
