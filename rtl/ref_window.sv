// Reference read-ahead window in front of the fractional-delay filter.
// Reference words are read from the delay line in index order, as soon as they
// are written, and kept in eight registers addressed by the low index bits, up
// to four words ahead of the newest word of the next pair. A pair reads its
// four words here four cycles after it is formed. Each entry carries an index
// tag, so a word that is missing after a delay jump makes the pair invalid and
// never gives it a wrong word. A sweep's delay update prefetches the window of
// the first pair that uses it, from the update until that pair's delay applies.
// After a restart the reads start no earlier than index 0, because a read of an
// older word costs a cycle that the window needs to keep up with the pairs.
`default_nettype none

module ref_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_test_enable,
  input  logic        stream_run,
  input  logic        fresh,
  input  logic [15:0] next_newest,
  input  logic        reseek,
  input  logic [15:0] ref_wcount,
  input  logic        prefetch,
  input  logic [15:0] prefetch_newest,
  input  logic        prefetch_end,
  output logic        ref_ren,
  output logic [7:0]  ref_raddr,
  input  logic [31:0] ref_rdata,
  input  logic        use_valid,
  input  logic [7:0]  use_newest,
  input  logic [3:0]  use_ok,
  output logic [31:0] word0,
  output logic [31:0] word1,
  output logic [31:0] word2,
  output logic [31:0] word3,
  output logic        words_ok
);

  localparam logic [15:0] LOOKAHEAD = 16'd4;

  logic [15:0] read_next;
  logic        reseek_hold;
  logic [15:0] oldest_next;
  logic [15:0] start_index;
  logic        prefetching;
  logic [15:0] target_newest;
  logic [15:0] window_newest;
  logic [15:0] candidate;
  logic        issue;

  logic [2:0]  read_valid;
  logic [15:0] read_index [3];
  logic [31:0] ref_land;
  logic        land_clk;

  logic [31:0] ring [8];
  logic [4:0]  ring_tag [8];
  logic [7:0]  ring_present;
  logic [7:0]  ring_write;

  logic [31:0] pick [4];
  logic [3:0]  pick_ok;
  logic        words_clk;

  // read decision
  assign window_newest = prefetching ? target_newest : next_newest;
  assign oldest_next = window_newest - 16'd3;

  // While fresh, the pair count is under 256, so bit 15 is the sign.
  assign start_index = (fresh && oldest_next[15]) ? 16'd0 : oldest_next;
  assign candidate = (reseek_hold || ($signed(read_next - start_index) < 0)) ? start_index : read_next;
  assign issue = stream_run
                 && ($signed(candidate - ref_wcount) < 0)
                 && ($signed(candidate - window_newest - LOOKAHEAD) <= 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= '0;
      reseek_hold <= 1'b0;
    end else if (!stream_run) begin
      read_next <= oldest_next;
      reseek_hold <= 1'b1;
    end else begin
      reseek_hold <= reseek || prefetch;
      read_next <= issue ? candidate + 16'd1 : candidate;
    end
  end

  // The pairs formed between a sweep's update and the pair that uses it are not
  // accumulated, so their windows may be overwritten by the prefetch.
  always_ff @(posedge clk) begin
    if (rst || !stream_run || reseek) begin
      prefetching <= 1'b0;
      target_newest <= '0;
    end else if (prefetch) begin
      prefetching <= 1'b1;
      target_newest <= prefetch_newest;
    end else if (prefetch_end) begin
      prefetching <= 1'b0;
    end
  end

  // read pipeline: delay-line pins, data cycle, landing register
  always_ff @(posedge clk) begin
    if (rst || !stream_run) begin
      read_valid <= '0;
      read_index[0] <= '0;
      read_index[1] <= '0;
      read_index[2] <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_index[0] <= candidate;

      // later stages are read only with their valid bit
      if (read_valid[0]) begin
        read_index[1] <= read_index[0];
      end

      if (read_valid[1]) begin
        read_index[2] <= read_index[1];
      end
    end
  end

  assign ref_ren = read_valid[0];
  assign ref_raddr = read_index[0][7:0];

  // The read data is registered at the macro pins without a reset, because a
  // reset gate would be logic on the macro's clock-to-output path. The macro
  // output moves only after a read, so the register is clocked in the cycle
  // after one. A reset or a stopped stream can clear read_valid[1] behind a
  // read, so both open the gate as well.
  clock_gate u_land_gate (
    .clk(clk),
    .enable(read_valid[1] || !stream_run || rst),
    .test_enable(gate_test_enable),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    ref_land <= ref_rdata;
  end

  // ring entries
  for (genvar entry = 0; entry < 8; entry++) begin : g_ring
    logic        entry_clk;
    logic [31:0] data;
    logic [4:0]  tag;

    assign ring_write[entry] = read_valid[2] && (read_index[2][2:0] == entry[2:0]);

    clock_gate u_gate (
      .clk(clk),
      .enable(ring_write[entry] || rst),
      .test_enable(gate_test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= '0;
        tag <= '0;
      end else begin
        data <= ref_land;
        tag <= read_index[2][7:3];
      end
    end

    assign ring[entry] = data;
    assign ring_tag[entry] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst || !stream_run) begin
      ring_present <= '0;
    end else if (|(ring_write & ~ring_present)) begin
      ring_present <= ring_present | ring_write;
    end
  end

  // word selection for the pair in use
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [7:0] index;
      index = use_newest - 8'(tap);
      pick[tap] = ring[index[2:0]];
      pick_ok[tap] = ring_present[index[2:0]]
                     && (ring_tag[index[2:0]] == index[7:3])
                     && use_ok[tap]
                     && (ring[index[2:0]][15:0] != 16'h8000);
    end
  end

  clock_gate u_words_gate (
    .clk(clk),
    .enable(use_valid || rst),
    .test_enable(gate_test_enable),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (rst) begin
      word0 <= '0;
      word1 <= '0;
      word2 <= '0;
      word3 <= '0;
    end else begin
      word0 <= pick[0];
      word1 <= pick[1];
      word2 <= pick[2];
      word3 <= pick[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_ok <= 1'b0;
    end else begin
      words_ok <= &pick_ok;
    end
  end

endmodule

`default_nettype wire
