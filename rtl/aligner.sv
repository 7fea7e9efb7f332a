// Pair formation and the aligned datapath.
// A pair is formed in every cycle in which the observation FIFO holds a word
// and the newest reference word of the pair is written. The front end then
// runs at a fixed seven cycles, from the reads through the fractional-delay
// filter, and the back end (equalizer, residual, LMS and tracker input) moves
// one step for each pair that leaves the front end. Delay updates from the
// tracker wait for their pair index, so x(n) uses every update made at pairs
// up to n - 16 and none later, whatever the gaps between pairs. A delay sweep
// takes over the LMS accumulators and the delay while a chain acquires its lag.
`default_nettype none

module aligner #(
  parameter int EQ_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  gate_test_enable,
  input  logic                  obs_avail,
  output logic                  obs_pop,
  input  logic [31:0]           obs_rdata,
  output logic                  ref_ren,
  output logic [7:0]            ref_raddr,
  input  logic [31:0]           ref_rdata,
  input  logic [15:0]           ref_wcount,
  input  logic                  stream_run,
  output logic                  pair_strobe,
  output logic [15:0]           pair_count,
  output logic                  pair_ready,
  input  logic                  adapt_allow,
  input  logic [15:0]           switch_index,
  input  logic                  lms_enable,
  input  logic                  track_enable,
  input  logic [4:0]            mu,
  input  logic [4:0]            kp,
  input  logic [4:0]            ki,
  input  logic                  acquire,
  input  logic [3:0]            lock_shift,
  input  logic                  blanking,
  input  logic                  swapping,
  output logic                  quiet,
  output logic [EQ_TAPS*64-1:0] taps_out,
  output logic [23:0]           delay_out,
  output logic [23:0]           integ_out,
  input  logic                  load,
  input  logic                  load_sweep,
  input  logic [EQ_TAPS*64-1:0] taps_in,
  input  logic [23:0]           delay_in,
  input  logic [23:0]           integ_in,
  output logic [19:0]           dwell_adapted,
  output logic [39:0]           dwell_err_sum,
  output logic [39:0]           dwell_obs_sum,
  output logic                  sweep_running,
  output logic                  sweep_swept,
  output logic                  sweep_locked,
  output logic                  sweep_lock,
  output logic                  sweep_fail,
  output logic                  sweep_start,
  output logic                  sweep_resume,
  output logic                  cap_strobe,
  output logic [63:0]           cap_word,
  output logic [23:0]           cap_delay,
  input  logic                  coef_req,
  input  logic                  coef_we,
  input  logic [5:0]            coef_addr,
  input  logic [63:0]           coef_wdata,
  output logic                  coef_done,
  output logic [63:0]           coef_rdata
);

  localparam int CENTER = (EQ_TAPS - 1) / 2;
  localparam int HISTORY = (EQ_TAPS - 1 > CENTER + 2) ? EQ_TAPS - 1 : CENTER + 2;
  localparam logic [15:0] UPDATE_LEAD = 16'd16;

  logic        restart;
  logic        formed;

  logic [23:0] delay_x;
  logic [23:0] delay_x_next;
  logic [15:0] pair_count_next;
  logic        quiet_now;
  logic [15:0] next_newest;
  logic        mature;
  logic [23:0] delay_load;
  logic [15:0] prefetch_newest;

  logic        pend_valid;
  logic [23:0] pend_delay;
  logic [15:0] pend_pair;
  logic        pend_flip;
  logic        pend_any;
  logic [23:0] pend_value;
  logic [15:0] pend_target;
  logic        apply;

  logic        bank_sel;
  logic        bank_set;
  logic        bank_set_index;
  logic [5:0]  bank_set_phase;
  logic [39:0] bank0_coef;
  logic [39:0] bank1_coef;
  logic [1:0]  bank_ready;

  logic [23:0] delay_prev;
  logic [15:0] change_pair;
  logic        change_open;
  logic        before_change;
  logic [15:0] back_count;

  logic [31:0] obs_land;
  logic        land_clk;

  // front pipeline, one stage per cycle after formation
  logic [7:1]  f_valid;
  logic [7:1]  f_allow;
  logic [7:1]  f_lms;
  logic [7:1]  f_track;
  logic [5:1]  f_bank;
  logic [7:3]  f_dvalid;
  logic        f6_xvalid;
  logic        f7_xvalid;
  logic        f1_early;
  logic [15:0] f1_newest;
  logic [7:0]  f_newest [4:2];
  logic [15:0] f1_switch;
  logic [15:0] f1_age;
  logic [3:0]  f_ok [4:2];
  logic [31:0] f_d [7:3];
  logic [3:0]  ok_now;

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic        words_ok;
  logic [31:0] x_front;

  // back end
  logic        advance;
  logic [HISTORY-1:0] x_valid_history;
  logic        d_valid_previous;
  logic        usable;
  logic        adapt;

  logic [(EQ_TAPS+2)*32-1:0] x_history;
  logic signed [21:0] y_sum_i;
  logic signed [21:0] y_sum_q;
  logic [31:0] d_previous;
  logic [31:0] e_value;
  logic        residual_busy;
  logic        lms_busy;
  logic        tracker_busy;
  logic        update_valid;
  logic [23:0] update_delay;
  logic [15:0] update_pair;
  logic        front_allow;
  logic [31:0] x_early;
  logic [31:0] x_late;

  // delay sweep
  logic [EQ_TAPS*60-1:0] accumulators;
  logic        sweep_accumulate;
  logic        sweep_blocked;
  logic        sweep_taps_off;
  logic        sweep_clear;
  logic        sweep_order_clear;
  logic        sweep_seed;
  logic [61:0] sweep_seed_value;
  logic        sweep_set;
  logic [23:0] sweep_delay;
  logic        sweep_busy;

  assign restart = !stream_run;

  // pair formation
  assign pair_ready = stream_run && obs_avail && ($signed(next_newest - ref_wcount) < 0);
  assign formed = pair_ready;
  assign obs_pop = formed;
  assign pair_strobe = formed;

  // pending delay update, taken straight from the tracker in its first cycle
  assign pend_any = pend_valid || update_valid;
  assign pend_value = update_valid ? update_delay : pend_delay;
  assign pend_target = update_valid ? update_pair : pend_pair;
  assign apply = formed && pend_any && ($signed(pair_count - pend_target) >= 0);

  // Delay and pair count for the next pair, a sweep starting at D = 2. A sweep
  // that a restart starts in its last cycle has moved the tracker's delay only
  // at the end of that cycle, so the restart takes D = 2 here as well.
  assign delay_load = sweep_start ? {8'd2, delay_in[15:0]} : delay_in;

  always_comb begin
    delay_x_next = delay_x;
    if (restart && sweep_start) begin
      delay_x_next = {8'd2, delay_out[15:0]};
    end else if (restart) begin
      delay_x_next = delay_out;
    end else if (load) begin
      delay_x_next = delay_load;
    end else if (apply) begin
      delay_x_next = pend_value;
    end

    if (restart) begin
      pair_count_next = '0;
    end else begin
      pair_count_next = pair_count + {15'd0, formed};
    end
  end

  // The delay moves only at a restart, a load or an applied update, and the
  // counts only then or when a pair is formed. Forming a pair needs obs_avail,
  // and applying an update needs pend_any, so both enables start at flip-flops
  // and keep the pair formation compare off the clock gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_x <= 24'h02_0000;
    end else if (restart || load || (pend_any && obs_avail)) begin
      delay_x <= delay_x_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
      next_newest <= 16'hfffe;
      mature <= 1'b0;
    end else begin
      if (restart || load || obs_avail) begin
        pair_count <= pair_count_next;
        next_newest <= pair_count_next - {8'd0, delay_x_next[23:16]};
      end

      if (restart) begin
        mature <= 1'b0;
      end else if (formed && pair_count == 16'd255) begin
        mature <= 1'b1;
      end
    end
  end

  // pending update and coefficient bank selection
  always_comb begin
    bank_set = 1'b0;
    bank_set_index = !bank_sel;
    bank_set_phase = delay_in[15:10];
    if (restart) begin
      bank_set = delay_out[15:10] != delay_x[15:10];
      bank_set_phase = delay_out[15:10];
    end else if (load) begin
      bank_set = 1'b1;
    end else if (update_valid) begin
      bank_set = update_delay[15:10] != delay_x[15:10];
      bank_set_phase = update_delay[15:10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_delay <= '0;
      pend_pair <= '0;
      pend_flip <= 1'b0;
      bank_sel <= 1'b0;
    end else if (restart || load) begin
      pend_valid <= 1'b0;
      pend_flip <= 1'b0;
      if (bank_set) begin
        bank_sel <= !bank_sel;
      end
    end else begin
      if (update_valid) begin
        pend_delay <= update_delay;
        pend_pair <= update_pair;
        pend_flip <= bank_set;
      end

      if (apply) begin
        pend_valid <= 1'b0;
        if (update_valid ? bank_set : pend_flip) begin
          bank_sel <= !bank_sel;
        end
      end else if (update_valid) begin
        pend_valid <= 1'b1;
      end
    end
  end

  // delay change record for the capture delay
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_prev <= 24'h02_0000;
      change_pair <= '0;
    end else if (restart) begin
      delay_prev <= delay_out;
      change_pair <= '0;
    end else if (delay_x_next != delay_x) begin
      delay_prev <= delay_x;
      change_pair <= pair_count + {15'd0, formed};
    end
  end

  // The pair count wraps, so the old delay is chosen only until the first pair of the
  // change reaches step 4. Up to then the pairs in flight keep the difference small.
  assign before_change = change_open && ($signed(back_count - 16'd3 - change_pair) < 0);

  always_ff @(posedge clk) begin
    if (rst || restart || (delay_x_next != delay_x)) begin
      change_open <= 1'b1;
    end else if (advance && !before_change) begin
      change_open <= 1'b0;
    end
  end

  // Read-ahead window. A sweep's update, made at the pair that enters the back
  // end, is first used 16 pairs later, and its window is read ahead from now.
  assign prefetch_newest = back_count + UPDATE_LEAD - {8'd0, sweep_delay[23:16]};

  ref_window u_window (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .stream_run(stream_run),
    .fresh(!mature),
    .next_newest(next_newest),
    .reseek(load),
    .ref_wcount(ref_wcount),
    .prefetch(sweep_set),
    .prefetch_newest(prefetch_newest),
    .prefetch_end(apply),
    .ref_ren(ref_ren),
    .ref_raddr(ref_raddr),
    .ref_rdata(ref_rdata),
    .use_valid(f_valid[4]),
    .use_newest(f_newest[4]),
    .use_ok(f_ok[4]),
    .word0(word0),
    .word1(word1),
    .word2(word2),
    .word3(word3),
    .words_ok(words_ok)
  );

  // The popped word is registered at the FIFO macro pins without a reset,
  // because a reset gate would be logic on the macro's clock-to-output path.
  // The macro output moves only after a pop, so the register is clocked in
  // the cycle after one. The reset opens it too, because a pop in the first
  // cycle of a reset leaves f_valid[1] low.
  clock_gate u_land_gate (
    .clk(clk),
    .enable(f_valid[1] || rst),
    .test_enable(gate_test_enable),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    obs_land <= obs_rdata;
  end

  // word validity: current chain, still in the delay line, written after the restart
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      logic current_chain;
      logic kept;
      logic before_restart;
      current_chain = $signed(f1_switch - 16'(tap)) >= 0;
      kept = $signed(f1_age - 16'(tap)) >= 0;
      before_restart = f1_early && ($signed(f1_newest - 16'(tap)) < 0);
      ok_now[tap] = current_chain && kept && !before_restart;
    end
  end

  // front control
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      f_valid <= '0;
      f_allow <= '0;
      f_lms <= '0;
      f_track <= '0;
      f_bank <= '0;
      f_dvalid <= '0;
      f6_xvalid <= 1'b0;
      f7_xvalid <= 1'b0;
    end else begin
      f_valid <= {f_valid[6:1], formed};
      f_allow <= {f_allow[6:1], formed && adapt_allow};
      f_lms <= {f_lms[6:1], lms_enable};
      f_track <= {f_track[6:1], track_enable};
      f_bank <= {f_bank[4:1], bank_sel};
      f_dvalid <= {f_dvalid[6:3], obs_land[15:0] != 16'h8000};
      f6_xvalid <= words_ok && bank_ready[f_bank[5]];
      f7_xvalid <= f6_xvalid;
    end
  end

  // Word checks of a pair. Only the pair in a stage reads them, so a stage loads
  // only when one can enter it, and obs_avail is high whenever a pair is formed.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      f1_early <= 1'b0;
      f1_switch <= '0;
      f1_age <= '0;
      f1_newest <= '0;
    end else if (obs_avail) begin
      f1_early <= !mature;
      f1_switch <= next_newest - switch_index;
      f1_age <= next_newest - ref_wcount + 16'd253;
      f1_newest <= next_newest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      for (int stage = 2; stage <= 4; stage++) begin
        f_newest[stage] <= '0;
        f_ok[stage] <= '0;
      end
    end else begin
      if (f_valid[1]) begin
        f_newest[2] <= f1_newest[7:0];
        f_ok[2] <= ok_now;
      end

      if (f_valid[2]) begin
        f_newest[3] <= f_newest[2];
        f_ok[3] <= f_ok[2];
      end

      if (f_valid[3]) begin
        f_newest[4] <= f_newest[3];
        f_ok[4] <= f_ok[3];
      end
    end
  end

  // observation word through the front stages
  for (genvar stage = 3; stage <= 7; stage++) begin : g_obs
    logic        stage_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(f_valid[stage - 1] || rst),
      .test_enable(gate_test_enable),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= (stage == 3) ? obs_land : f_d[(stage == 3) ? 3 : stage - 1];
      end
    end

    assign f_d[stage] = data;
  end

  fd_filter u_filter (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .in_valid(f_valid[5]),
    .mid_valid(f_valid[6]),
    .word0(word0),
    .word1(word1),
    .word2(word2),
    .word3(word3),
    .bank(f_bank[5]),
    .bank0_coef(bank0_coef),
    .bank1_coef(bank1_coef),
    .x(x_front)
  );

  coef_store u_coef (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .bank_set(bank_set),
    .bank_set_index(bank_set_index),
    .bank_set_phase(bank_set_phase),
    .bank0_coef(bank0_coef),
    .bank1_coef(bank1_coef),
    .bank_ready(bank_ready),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata)
  );

  // back end: one step for each pair leaving the front end
  assign advance = f_valid[7];
  assign usable = f_allow[7] && f_dvalid[7] && d_valid_previous && f7_xvalid && (&x_valid_history);
  assign adapt = usable && !sweep_blocked;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      x_valid_history <= '0;
      d_valid_previous <= 1'b0;
      back_count <= '0;
    end else if (advance) begin
      x_valid_history <= {x_valid_history[HISTORY-2:0], f7_xvalid};
      d_valid_previous <= f_dvalid[7];
      back_count <= back_count + 16'd1;
    end
  end

  equalizer #(.EQ_TAPS(EQ_TAPS)) u_equalizer (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .advance(advance),
    .hold(sweep_taps_off),
    .x_in(x_front),
    .taps(taps_out),
    .x_history(x_history),
    .y_sum_i(y_sum_i),
    .y_sum_q(y_sum_q)
  );

  residual u_residual (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .restart(restart),
    .advance(advance),
    .adapt_in(adapt),
    .d_in(f_d[7]),
    .y_sum_i(y_sum_i),
    .y_sum_q(y_sum_q),
    .d_previous(d_previous),
    .e_out(e_value),
    .cap_strobe(cap_strobe),
    .cap_word(cap_word),
    .load(load),
    .clear(sweep_lock),
    .dwell_adapted(dwell_adapted),
    .dwell_err_sum(dwell_err_sum),
    .dwell_obs_sum(dwell_obs_sum),
    .busy(residual_busy)
  );

  lms_update #(.EQ_TAPS(EQ_TAPS)) u_lms (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .restart(restart),
    .advance(advance),
    .adapt_in(adapt || sweep_accumulate),
    .enable_in(f_lms[7] || sweep_accumulate),
    .sweep_in(sweep_accumulate),
    .x_history(x_history),
    .e_in(e_value),
    .mu(mu),
    .load(load),
    .taps_in(taps_in),
    .clear(sweep_clear),
    .order_clear(sweep_order_clear),
    .seed(sweep_seed),
    .seed_value(sweep_seed_value),
    .taps(taps_out),
    .busy(lms_busy)
  );

  // tracker operands x(n - c) and x(n - c - 2)
  if (CENTER == 0) begin : g_center0
    assign x_early = x_front;
  end else begin : g_center
    assign x_early = x_history[32 * (CENTER - 1) +: 32];
  end
  assign x_late = x_history[32 * (CENTER + 1) +: 32];

  delay_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .restart(restart),
    .advance(advance),
    .adapt_in(adapt),
    .track_in(f_track[7]),
    .pair_index(back_count),
    .x_early(x_early),
    .x_late(x_late),
    .center_i(taps_out[64 * CENTER + 20 +: 12]),
    .center_q(taps_out[64 * CENTER + 52 +: 12]),
    .d_previous(d_previous),
    .kp(kp),
    .ki(ki),
    .load(load),
    .delay_in(delay_load),
    .integ_in(integ_in),
    .sweep_start(sweep_start),
    .sweep_set(sweep_set),
    .sweep_delay(sweep_delay),
    .sweep_lock(sweep_lock),
    .delay_out(delay_out),
    .integ_out(integ_out),
    .update_valid(update_valid),
    .update_delay(update_delay),
    .update_pair(update_pair),
    .busy(tracker_busy)
  );

  // delay sweep on the accumulators' low 30 bits, which hold every sum it makes
  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_accumulator
    assign accumulators[60 * tap +: 30] = taps_out[64 * tap +: 30];
    assign accumulators[60 * tap + 30 +: 30] = taps_out[64 * tap + 32 +: 30];
  end

  // A restart in a swap starts no sweep. The incoming chain is stale then and
  // sweeps from its load, and the outgoing chain's taps stay as the write-back
  // needs them.
  delay_sweep #(.EQ_TAPS(EQ_TAPS)) u_sweep (
    .clk(clk),
    .rst(rst),
    .gate_test_enable(gate_test_enable),
    .restart(restart),
    .acquire(acquire),
    .in_sequence((adapt_allow || blanking) && !swapping),
    .load(load),
    .load_sweep(load_sweep),
    .formed(formed),
    .front_valid(f_valid[6:1]),
    .advance(advance),
    .dwell_pair(f_allow[7]),
    .usable(usable),
    .lms_busy(lms_busy),
    .accumulators(accumulators),
    .lock_shift(lock_shift),
    .phase(delay_out[15:0]),
    .start(sweep_start),
    .accumulate(sweep_accumulate),
    .blocked(sweep_blocked),
    .taps_off(sweep_taps_off),
    .tap_clear(sweep_clear),
    .order_clear(sweep_order_clear),
    .seed(sweep_seed),
    .seed_value(sweep_seed_value),
    .delay_set(sweep_set),
    .delay_value(sweep_delay),
    .lock(sweep_lock),
    .fail(sweep_fail),
    .running(sweep_running),
    .swept(sweep_swept),
    .locked(sweep_locked),
    .resume(sweep_resume),
    .busy(sweep_busy)
  );

  // delay used by the pair that enters step 4

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_delay <= '0;
    end else if (advance) begin
      cap_delay <= before_change ? delay_prev : delay_x;
    end
  end

  // State outputs are final once no adapting pair is left in flight and a
  // sweep's lock has seeded its centre tap. quiet is registered because it
  // crosses the die to the state store; one cycle late is safe, since no
  // adapting pair can enter once the switch has started.
  assign front_allow = |f_allow;
  assign quiet_now = !(formed && adapt_allow) && !front_allow && !residual_busy && !lms_busy && !tracker_busy
                     && !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b0;
    end else begin
      quiet <= quiet_now;
    end
  end

  // delay check after each load and at the end of each restart
  logic load_q;
  logic restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      load_q <= load;
      restart_q <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (load_q || (restart_q && !restart))) begin
      delays_agree: assert (delay_x == delay_out)
        else $error("the aligner's delay differs from the tracker's after a load or a restart");
    end
  end

endmodule

`default_nettype wire
