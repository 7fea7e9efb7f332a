// Dwell sequencer.
// It counts pairs from pair_strobe and holds the state that decides
// adapt_allow for the next pair: idle, blank or dwell. A switch starts at pair
// n_s, takes the next chain in CHAIN_MASK, blanks BLANK pairs and asks
// state_store for the swap, and sends {chain, n_s + 16} to the reference side.
// While a delay sweep runs the dwell counter holds, and it counts from the
// sweep's pair A. The aligner marks the formation of pair A - 1.
`default_nettype none

module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [7:0]  chain_mask,
  input  logic [19:0] dwell,
  input  logic [9:0]  blank,
  input  logic        host_switch,
  input  logic        stream_run,
  input  logic        pair_strobe,
  input  logic [15:0] pair_count,
  input  logic        sweep_start,
  input  logic        sweep_resume,
  output logic        adapt_allow,
  output logic [15:0] switch_index,
  output logic [2:0]  sw_chain,
  output logic        sw_settle,
  output logic        swap_start,
  output logic        writeback,
  output logic [2:0]  out_chain,
  input  logic        swap_busy,
  output logic        select_req,
  input  logic        select_ack
);

  localparam logic [15:0] SWITCH_LEAD = 16'd16;
  localparam logic [15:0] WINDOW_TRAIL = 16'd1024;

  logic        in_dwell;
  logic [9:0]  blank_pairs;
  logic [9:0]  blank_left;
  logic        blank_last;
  logic [19:0] dwell_left;
  logic        dwell_last;
  logic        dwell_empty;
  logic        sweep_hold;
  logic        resume;
  logic        counting;
  logic        request_pending;
  logic        select_pending;
  logic        select_ack_sync;
  logic        idle;
  logic        blank_done;
  logic        dwell_done;
  logic        switch_wanted;
  logic        first_switch;
  logic        start;
  logic [2:0]  search_from;
  logic [2:0]  next_chain;
  logic        start_q;
  logic [15:0] trail;
  logic        trail_due;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(select_ack),
    .q(select_ack_sync)
  );

  // blank length clamp
  always_comb begin
    if (blank < 10'd64) begin
      blank_pairs = 10'd64;
    end else if (blank > 10'd512) begin
      blank_pairs = 10'd512;
    end else begin
      blank_pairs = blank;
    end
  end

  // switch decision
  assign idle = !in_dwell && !sw_settle;
  assign blank_done = sw_settle && pair_strobe && blank_last;
  assign counting = in_dwell && pair_strobe && !sweep_hold;
  assign resume = sweep_hold && sweep_resume;
  assign dwell_done = (counting && dwell_last) || (in_dwell && resume && dwell_empty);
  assign switch_wanted = request_pending || host_switch;
  assign first_switch = idle && !swap_busy;
  assign start = enable && stream_run && (first_switch
                                          || (in_dwell && (dwell_done || switch_wanted))
                                          || (blank_done && ((dwell == '0 && !sweep_hold) || switch_wanted)));

  // next chain in the rotation, the lowest one after enable
  assign search_from = idle ? 3'd7 : sw_chain;

  always_comb begin
    next_chain = sw_chain;
    for (int step = 8; step >= 1; step--) begin
      if (chain_mask[3'(search_from + 3'(step))]) begin
        next_chain = 3'(search_from + 3'(step));
      end
    end
  end

  assign trail = pair_count - switch_index;

  // Dwell state. The blank and dwell counters count down, with a registered
  // flag for the last pair, to keep the compare out of the switch decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_dwell <= 1'b0;
      sw_settle <= 1'b0;
      sw_chain <= '0;
      blank_left <= '0;
      blank_last <= 1'b0;
      dwell_left <= '0;
      dwell_last <= 1'b0;
      dwell_empty <= 1'b0;
      sweep_hold <= 1'b0;
      request_pending <= 1'b0;
      swap_start <= 1'b0;
      writeback <= 1'b0;
      out_chain <= '0;
      start_q <= 1'b0;
    end else begin
      swap_start <= 1'b0;
      start_q <= start;

      if (sw_settle && pair_strobe) begin
        blank_left <= blank_left - 10'd1;
        blank_last <= blank_left == 10'd2;
      end

      if (counting) begin
        dwell_left <= dwell_left - 20'd1;
        dwell_last <= dwell_left == 20'd2;
      end

      if (resume) begin
        sweep_hold <= 1'b0;
      end

      if (host_switch && !idle) begin
        request_pending <= 1'b1;
      end

      if (blank_done) begin
        sw_settle <= 1'b0;
        in_dwell <= 1'b1;
        dwell_left <= dwell;
        dwell_last <= dwell == 20'd1;
        dwell_empty <= dwell == '0;
      end

      if (start) begin
        sw_chain <= next_chain;
        sw_settle <= 1'b1;
        in_dwell <= 1'b0;
        blank_left <= blank_pairs;
        blank_last <= 1'b0;
        request_pending <= 1'b0;
        sweep_hold <= 1'b0;
        swap_start <= 1'b1;
        writeback <= !idle;
        out_chain <= sw_chain;
      end else if (!enable && !swap_busy) begin
        sw_settle <= 1'b0;
        in_dwell <= 1'b0;
        request_pending <= 1'b0;
        sweep_hold <= 1'b0;
      end

      // A sweep starts at a load, during the blank, or at the end of a restart.
      if (sweep_start) begin
        sweep_hold <= 1'b1;
      end
    end
  end

  assign adapt_allow = in_dwell;

  // Switch index, set in the cycle after the start, when pair_count has reached
  // n_s. It then trails the pair count by 1024 once the switch is far behind,
  // so the mod-2^16 compare in the aligner never wraps in a long dwell.
  always_ff @(posedge clk) begin
    if (rst || !stream_run) begin
      switch_index <= -WINDOW_TRAIL;
      trail_due <= 1'b0;
    end else begin
      trail_due <= !start_q && !trail[15] && trail > WINDOW_TRAIL;
      if (start_q) begin
        switch_index <= pair_count + SWITCH_LEAD;
      end else if (trail_due) begin
        switch_index <= pair_count - WINDOW_TRAIL;
      end
    end
  end

  // Reference side handshake. The switch index and sw_chain are the data, held
  // stable from the start until the acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_pending <= 1'b0;
      select_req <= 1'b0;
    end else begin
      if (!stream_run) begin
        select_pending <= 1'b0;
        select_req <= 1'b0;
      end else begin
        if (start_q) begin
          select_pending <= 1'b1;
        end else if (select_pending && !select_req && !select_ack_sync) begin
          select_pending <= 1'b0;
          select_req <= 1'b1;
        end

        if (select_req && select_ack_sync) begin
          select_req <= 1'b0;
        end
      end
    end
  end

endmodule

`default_nettype wire
