// Delay acquisition sweep.
// A cold or stale chain steps the integer delay over the whole range, EQ_TAPS
// lags a step, while the LMS accumulators sum d(n) conj(x(n - k)) with the taps
// held out of the equalizer. After each step the accumulators are ranked by
// magnitude and cleared. At the decision the best lag is taken when its peak
// stands out of the summed magnitudes, and the centre tap is seeded with its
// value. Every event is placed by counting the pairs that enter the back end.
`default_nettype none

module delay_sweep #(
  parameter int EQ_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  gate_test_enable,
  input  logic                  restart,
  input  logic                  acquire,
  input  logic                  in_sequence,
  input  logic                  load,
  input  logic                  load_sweep,
  input  logic                  formed,
  input  logic [5:0]            front_valid,
  input  logic                  advance,
  input  logic                  dwell_pair,
  input  logic                  usable,
  input  logic                  lms_busy,
  input  logic [EQ_TAPS*60-1:0] accumulators,
  input  logic [3:0]            lock_shift,
  input  logic [15:0]           phase,
  output logic                  start,
  output logic                  accumulate,
  output logic                  blocked,
  output logic                  taps_off,
  output logic                  tap_clear,
  output logic                  order_clear,
  output logic                  seed,
  output logic [61:0]           seed_value,
  output logic                  delay_set,
  output logic [23:0]           delay_value,
  output logic                  lock,
  output logic                  fail,
  output logic                  running,
  output logic                  swept,
  output logic                  locked,
  output logic                  resume,
  output logic                  busy
);

  localparam int CENTER = (EQ_TAPS - 1) / 2;
  localparam int HISTORY = (EQ_TAPS - 1 > CENTER + 2) ? EQ_TAPS - 1 : CENTER + 2;
  localparam int STEPS = 244 / EQ_TAPS + 1;
  localparam logic [7:0] FIRST_DELAY = 8'd2;
  localparam logic [7:0] LAST_DELAY = 8'(2 + EQ_TAPS * (STEPS - 1));
  localparam logic [7:0] LAST_PAIR = 8'(64 * EQ_TAPS - 1);
  localparam logic [4:0] DECIDE_GAP = 5'd16;
  localparam logic [4:0] RESUME_GAP = 5'(16 + HISTORY);
  localparam logic [4:0] RESUME_PAIRS = 5'(15 + HISTORY);
  localparam logic [2:0] COPY_COUNT = 3'(EQ_TAPS + 2);
  localparam logic [2:0] END_COUNT = 3'(EQ_TAPS + 3);

  logic        failed;
  logic        released;
  logic        seen_dwell;
  logic        armed;
  logic        final_step;
  logic        landing;
  logic        evaluating;
  logic        stage2;
  logic        stage3;
  logic        best_changed;
  logic        normalizing;
  logic        seeded;
  logic        lock_ok;
  logic [7:0]  delay_step;
  logic [7:0]  step_pairs;
  logic [4:0]  gap;
  logic [14:0] timeout;
  logic [2:0]  eval_count;
  logic [7:0]  best_delay;
  logic [1:0]  best_tap;
  logic [4:0]  resume_left;
  logic [2:0]  formed_ahead;
  logic        timeout_clk;

  logic        resume_pair;
  logic        gap_end;
  logic        step_end;
  logic        decided;
  logic        timed_out;
  logic        dropped;
  logic        release_now;
  logic        eval_go;
  logic        reading;
  logic        copy;
  logic        eval_end;
  logic        greater;
  logic [1:0]  read_tap;
  logic [8:0]  lag;
  logic [7:0]  lock_delay;

  logic signed [29:0] select_i;
  logic signed [29:0] select_q;
  logic [28:0]        magnitude_i;
  logic [28:0]        magnitude_q;
  logic [28:0]        larger;
  logic [28:0]        smaller;
  logic [29:0]        magnitude;
  logic [29:0]        peak;
  logic [41:0]        total;
  logic [37:0]        peak_scaled;
  logic [30:0]        center_i;
  logic [30:0]        center_q;
  logic               fits_one;
  logic               fits_two;

  logic               magnitude_clk;
  logic               sum_clk;
  logic               best_clk;
  logic               total_clk;
  logic               center_clk;

  // A restart in a blank or a dwell starts the sweep again on every cycle of
  // the restart, so the state left when it ends is that of a fresh start.
  assign start = (restart && in_sequence && (acquire || running)) || (load && load_sweep);

  // pair events
  assign gap_end = advance && gap == 5'd1;
  assign resume_pair = running && !final_step && gap == 5'd1;
  assign accumulate = running && usable && (armed || resume_pair) && !start;
  assign step_end = advance && accumulate && step_pairs == LAST_PAIR;
  assign decided = gap_end && running && final_step && dwell_pair && !start;
  assign timed_out = advance && running && dwell_pair && (&timeout) && !start;
  assign dropped = advance && running && seen_dwell && !dwell_pair;
  assign lock = decided && lock_ok;
  assign fail = (decided && !lock_ok) || (timed_out && !decided);
  assign release_now = gap_end && locked && !released;

  assign blocked = swept && !released && !release_now;
  assign taps_off = running || failed;
  assign order_clear = start || lock;
  assign busy = locked && !seeded;

  // delay updates: the next step at its last accumulating pair, the lag at a lock
  assign lag = 9'(best_delay) + 9'(best_tap) - 9'(CENTER);

  always_comb begin
    if (lag < 9'd2) begin
      lock_delay = 8'd2;
    end else if (lag > 9'd246) begin
      lock_delay = 8'd246;
    end else begin
      lock_delay = lag[7:0];
    end
  end

  assign delay_set = (step_end && delay_step != LAST_DELAY) || lock;
  assign delay_value = {lock ? lock_delay : delay_step + 8'(EQ_TAPS), phase};

  // step and decision control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      swept <= 1'b0;
      locked <= 1'b0;
      failed <= 1'b0;
      released <= 1'b0;
      seen_dwell <= 1'b0;
      armed <= 1'b0;
      final_step <= 1'b0;
      landing <= 1'b0;
      step_pairs <= '0;
      gap <= '0;
      delay_step <= FIRST_DELAY;
      seeded <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      swept <= 1'b1;
      locked <= 1'b0;
      failed <= 1'b0;
      released <= 1'b0;
      seen_dwell <= 1'b0;
      armed <= 1'b1;
      final_step <= 1'b0;
      landing <= 1'b0;
      step_pairs <= '0;
      gap <= '0;
      delay_step <= FIRST_DELAY;
      seeded <= 1'b0;
    end else if (load) begin
      running <= 1'b0;
      swept <= 1'b0;
      locked <= 1'b0;
      failed <= 1'b0;
      released <= 1'b0;
      landing <= 1'b0;
    end else begin
      if (advance && running && dwell_pair) begin
        seen_dwell <= 1'b1;
      end

      if (advance && gap != '0) begin
        gap <= gap - 5'd1;
      end

      if (advance && resume_pair) begin
        armed <= 1'b1;
      end

      if (advance && accumulate) begin
        step_pairs <= step_pairs + 8'd1;
      end

      if (step_end) begin
        step_pairs <= '0;
        armed <= 1'b0;
        landing <= 1'b1;
        final_step <= delay_step == LAST_DELAY;
        gap <= (delay_step == LAST_DELAY) ? DECIDE_GAP : RESUME_GAP;
      end

      if (eval_go) begin
        landing <= 1'b0;
      end

      if (eval_end) begin
        delay_step <= delay_step + 8'(EQ_TAPS);
      end

      if (lock || fail) begin
        running <= 1'b0;
        locked <= lock;
        failed <= fail;
        gap <= RESUME_GAP;
      end else if (dropped) begin
        running <= 1'b0;
      end

      if (release_now) begin
        released <= 1'b1;
      end

      if (seed) begin
        seeded <= 1'b1;
      end
    end
  end

  // dwell pairs since the start, for the time-out
  clock_gate u_timeout_gate (
    .clk(clk),
    .enable((advance && running && dwell_pair) || start || rst),
    .test_enable(gate_test_enable),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst || start) begin
      timeout <= '0;
    end else begin
      timeout <= timeout + 15'd1;
    end
  end

  // Pairs formed up to pair A - 1, whose formation the sequencer needs so that
  // the dwell counts from pair A. At the decision the pairs already formed after
  // it are those still in the front pipeline.
  always_comb begin
    formed_ahead = 3'(formed);
    for (int stage = 0; stage < 6; stage++) begin
      formed_ahead = formed_ahead + 3'(front_valid[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || load) begin
      resume_left <= '0;
    end else if (lock || fail) begin
      resume_left <= RESUME_PAIRS - 5'(formed_ahead);
    end else if (formed && resume_left != '0) begin
      resume_left <= resume_left - 5'd1;
    end
  end

  assign resume = formed && resume_left == 5'd1;

  // Evaluation, once the last product of a step has landed: read the K
  // accumulators in turn, rank them, copy the best one, then clear them all.
  assign eval_go = landing && !lms_busy && !evaluating;
  assign reading = evaluating && eval_count < 3'(EQ_TAPS);
  assign copy = evaluating && eval_count == COPY_COUNT;
  assign eval_end = evaluating && eval_count == END_COUNT;
  assign tap_clear = start || ((eval_end || failed) && !load);
  assign read_tap = reading ? eval_count[1:0] : best_tap;

  always_ff @(posedge clk) begin
    if (rst || start || load) begin
      evaluating <= 1'b0;
      eval_count <= '0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage2 <= reading;
      stage3 <= stage2;
      if (eval_go) begin
        evaluating <= 1'b1;
        eval_count <= '0;
      end else if (evaluating) begin
        eval_count <= eval_count + 3'd1;
        if (eval_end) begin
          evaluating <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    select_i = accumulators[29:0];
    select_q = accumulators[59:30];
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (read_tap == 2'(tap)) begin
        select_i = accumulators[60 * tap +: 30];
        select_q = accumulators[60 * tap + 30 +: 30];
      end
    end
  end

  // stage 1: magnitudes of I and Q
  clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(reading || rst),
    .test_enable(gate_test_enable),
    .gated_clk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (rst) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= 29'(select_i[29] ? -select_i : select_i);
      magnitude_q <= 29'(select_q[29] ? -select_q : select_q);
    end
  end

  // stage 2: max plus half min
  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage2 || rst),
    .test_enable(gate_test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      magnitude <= '0;
    end else begin
      magnitude <= 30'(larger) + 30'(smaller >> 1);
    end
  end

  // stage 3: best lag and the summed magnitude
  assign greater = magnitude > peak;

  clock_gate u_best_gate (
    .clk(clk),
    .enable((stage3 && greater) || start || rst),
    .test_enable(gate_test_enable),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst || start) begin
      peak <= '0;
      best_delay <= '0;
      best_tap <= '0;
    end else begin
      peak <= magnitude;
      best_delay <= delay_step;
      best_tap <= eval_count[1:0] - 2'd2;
    end
  end

  clock_gate u_total_gate (
    .clk(clk),
    .enable(stage3 || start || rst),
    .test_enable(gate_test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (rst || start) begin
      total <= '0;
    end else begin
      total <= total + 42'(magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      best_changed <= 1'b0;
    end else if (stage3 && greater) begin
      best_changed <= 1'b1;
    end else if (copy) begin
      best_changed <= 1'b0;
    end
  end

  // Lock test, kept current so that a LOCK_SHIFT write counts at the next
  // decision. The sum holds at most 248 lags, so a shift of 8 or more locks on
  // any nonzero peak, and the shift is taken as 8 there.
  assign peak_scaled = lock_shift[3] ? {peak, 8'd0} : 38'(peak) << lock_shift[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_ok <= 1'b0;
    end else begin
      lock_ok <= 42'(peak_scaled) > total;
    end
  end

  // Centre tap normalization. The best value is shifted left by two or one each
  // cycle until the larger of |CI| and |CQ| reaches 2^29, which takes at most
  // 15 cycles, so a copy made after the last step is ready well before pair A.
  assign fits_one = ((center_i[30:29] == 2'b00) || (center_i[30:29] == 2'b11 && center_i[28:0] != '0))
                    && ((center_q[30:29] == 2'b00) || (center_q[30:29] == 2'b11 && center_q[28:0] != '0));
  assign fits_two = ((center_i[30:28] == 3'b000) || (center_i[30:28] == 3'b111 && center_i[27:0] != '0))
                    && ((center_q[30:28] == 3'b000) || (center_q[30:28] == 3'b111 && center_q[27:0] != '0));

  clock_gate u_center_gate (
    .clk(clk),
    .enable((copy && best_changed) || normalizing || rst),
    .test_enable(gate_test_enable),
    .gated_clk(center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (rst) begin
      center_i <= '0;
      center_q <= '0;
    end else if (copy && best_changed) begin
      center_i <= 31'(select_i);
      center_q <= 31'(select_q);
    end else if (fits_two) begin
      center_i <= center_i << 2;
      center_q <= center_q << 2;
    end else if (fits_one) begin
      center_i <= center_i << 1;
      center_q <= center_q << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || load) begin
      normalizing <= 1'b0;
    end else if (copy && best_changed) begin
      normalizing <= 1'b1;
    end else if (!fits_one) begin
      normalizing <= 1'b0;
    end
  end

  // seed of the centre tap, once the lock is made and the value is normalized
  assign seed = locked && !seeded && !normalizing && !evaluating && !load;
  assign seed_value = {center_q, center_i};

  always_ff @(posedge clk) begin
    if (!rst && decided) begin
      eval_done_at_decision: assert (!evaluating && !landing)
        else $error("sweep decision before the last step was ranked");
    end
  end

endmodule

`default_nettype wire
