// Reference delay line from clk_ref to clk_core
`default_nettype none

module ref_delay_line (
  input  logic         clk_ref,
  input  logic         rst_ref,
  input  logic [255:0] ref_data,
  input  logic [7:0]   ref_valid,
  input  logic         hold,
  output logic         ref_request,
  output logic         ref_ack,
  input  logic [2:0]   chain_level,
  input  logic [15:0]  switch_level,
  input  logic         select_req,
  output logic         select_ack,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         stream_run,
  input  logic         ref_ren,
  input  logic [7:0]   ref_raddr,
  output logic [31:0]  ref_rdata,
  output logic [15:0]  ref_wcount
);

  logic        run;
  logic [15:0] write_index;
  logic [15:0] write_count_gray;
  logic [31:0] sample;
  logic [15:0] gray_sync;
  logic [15:0] gray_binary;
  logic [15:0] landed_gray;

  // write side
  stream_restart u_restart (
    .clk(clk_ref),
    .rst(rst_ref),
    .hold(hold),
    .request(ref_request),
    .ack(ref_ack),
    .run(run),
    .write_index(write_index),
    .write_count_gray(write_count_gray)
  );

  ref_select u_select (
    .clk(clk_ref),
    .rst(rst_ref),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .chain_level(chain_level),
    .switch_level(switch_level),
    .select_req(select_req),
    .select_ack(select_ack),
    .run(run),
    .write_index(write_index),
    .sample(sample)
  );

  sram_2p_256x32 u_ram (
    .wclk(clk_ref),
    .wen(run),
    .waddr(write_index[7:0]),
    .wdata(sample),
    .rclk(clk_core),
    .ren(ref_ren),
    .raddr(ref_raddr),
    .rdata(ref_rdata)
  );

  // write count in the core domain
  sync_2ff #(.WIDTH(16)) u_count_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(write_count_gray),
    .q(gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      gray_binary[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  // loads only when the synchronized count moves, compared in Gray code
  assign landed_gray = ref_wcount ^ (ref_wcount >> 1);

  always_ff @(posedge clk_core) begin
    if (rst_core || !stream_run) begin
      ref_wcount <= '0;
    end else if (gray_sync != landed_gray) begin
      ref_wcount <= gray_binary;
    end
  end

endmodule

`default_nettype wire
