// Observation FIFO from clk_obs to clk_core.
// The write side stores one word on every clk_obs cycle while it runs, with the
// reserved code for a cycle whose valid is low. The Gray-coded write count
// crosses to the core, which compares it with its own read count.
`default_nettype none

module obs_fifo (
  input  logic        clk_obs,
  input  logic        rst_obs,
  input  logic [31:0] obs_data,
  input  logic        obs_valid,
  input  logic        hold,
  output logic        obs_request,
  output logic        obs_ack,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        stream_run,
  output logic        obs_avail,
  output logic [15:0] obs_wcount,
  input  logic        obs_pop,
  output logic [31:0] obs_rdata
);

  logic [31:0] encoded;
  logic [31:0] sample;
  logic        run;
  logic [15:0] write_index;
  logic [15:0] write_count_gray;
  logic [15:0] gray_sync;
  logic [15:0] gray_binary;
  logic [15:0] write_count;
  logic [15:0] landed_gray;
  logic [15:0] read_count;
  logic [15:0] pop_count;

  // input register
  sample_encode u_encode (
    .valid(obs_valid),
    .data(obs_data),
    .word(encoded)
  );

  always_ff @(posedge clk_obs) begin
    if (rst_obs) begin
      sample <= 32'h0000_8000;
    end else begin
      sample <= encoded;
    end
  end

  // write side
  stream_restart u_restart (
    .clk(clk_obs),
    .rst(rst_obs),
    .hold(hold),
    .request(obs_request),
    .ack(obs_ack),
    .run(run),
    .write_index(write_index),
    .write_count_gray(write_count_gray)
  );

  sram_2p_256x32 u_ram (
    .wclk(clk_obs),
    .wen(run),
    .waddr(write_index[7:0]),
    .wdata(sample),
    .rclk(clk_core),
    .ren(obs_pop),
    .raddr(read_count[7:0]),
    .rdata(obs_rdata)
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

  // Read side. obs_avail is a register, which already counts a pop made in
  // this cycle, so the aligner's pop decision starts from a flip-flop. It
  // compares against the registered write count, one cycle behind.
  assign pop_count = read_count + 16'd1;

  // The write count loads only when the synchronized Gray count differs from
  // its own Gray code, which is exactly when its value would change. The
  // compare is made in Gray code to keep the decode off the enable.
  assign landed_gray = write_count ^ (write_count >> 1);

  always_ff @(posedge clk_core) begin
    if (rst_core || !stream_run) begin
      write_count <= '0;
      read_count <= '0;
      obs_avail <= 1'b0;
    end else begin
      if (gray_sync != landed_gray) begin
        write_count <= gray_binary;
      end

      if (obs_pop) begin
        read_count <= pop_count;
        obs_avail <= write_count != pop_count;
      end else begin
        obs_avail <= write_count != read_count;
      end
    end
  end

  assign obs_wcount = write_count;

endmodule

`default_nettype wire
