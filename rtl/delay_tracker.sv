// Early-late delay tracker with its PI loop filter.
// For each adapting pair we form z = w_c (x(n-c) - x(n-c-2)) >>> 10 and the
// early-late product t = Re{d(n-1)} z_I + Im{d(n-1)} z_Q, and add t into S.
// The pipeline runs on its own after a pair enters, so an update finishes
// even when no further pair is formed. After the 16th adapting pair since the
// load the loop filter updates I and P, and the new P is handed to the aligner
// with the index of the last pair that must not use it. A delay sweep sets P
// through the same output, and its lock clears the loop state.
`default_nettype none

module delay_tracker (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      gate_test_enable,
  input  logic                      restart,
  input  logic                      advance,
  input  logic                      adapt_in,
  input  logic                      track_in,
  input  logic [15:0]               pair_index,
  input  logic [31:0]               x_early,
  input  logic [31:0]               x_late,
  input  logic [11:0]               center_i,
  input  logic [11:0]               center_q,
  input  logic [31:0]               d_previous,
  input  logic [4:0]                kp,
  input  logic [4:0]                ki,
  input  logic                      load,
  input  logic [23:0]               delay_in,
  input  logic [23:0]               integ_in,
  input  logic                      sweep_start,
  input  logic                      sweep_set,
  input  logic [23:0]               sweep_delay,
  input  logic                      sweep_lock,
  output logic [23:0]               delay_out,
  output logic [23:0]               integ_out,
  output logic                      update_valid,
  output logic [23:0]               update_delay,
  output logic [15:0]               update_pair,
  output logic                      busy
);

  localparam logic signed [25:0] STEP_LIMIT = 26'sd4096;
  localparam logic signed [25:0] DELAY_MIN = 26'sd131072;
  localparam logic signed [25:0] DELAY_MAX = 26'sd16187391;

  logic [3:0]          pair_count;
  logic [5:1]          stage;
  logic [5:1]          last;
  logic [7:1]          track;
  logic                loop6;
  logic                loop7;
  logic                pipe_clk;

  logic signed [16:0]  diff_i_q1;
  logic signed [16:0]  diff_q_q1;
  logic signed [11:0]  wc_i_q1;
  logic signed [11:0]  wc_q_q1;
  logic [31:0]         d_prev_q1;

  logic signed [21:0]  zi_high;
  logic signed [21:0]  zi_low;
  logic signed [21:0]  zq_high;
  logic signed [21:0]  zq_low;
  logic signed [21:0]  zi_high_q2;
  logic signed [21:0]  zi_low_q2;
  logic signed [21:0]  zq_high_q2;
  logic signed [21:0]  zq_low_q2;
  logic [31:0]         d_prev_q2;

  logic signed [30:0]  zi_full;
  logic signed [30:0]  zq_full;
  logic signed [20:0]  zi_shift;
  logic signed [20:0]  zq_shift;
  logic signed [17:0]  zi_q3;
  logic signed [17:0]  zq_q3;
  logic [31:0]         d_prev_q3;

  logic signed [26:0]  t_high;
  logic signed [26:0]  t_low;
  logic signed [26:0]  t_high_q4;
  logic signed [26:0]  t_low_q4;
  logic signed [34:0]  t_q5;

  logic signed [39:0]  sum;
  logic signed [39:0]  sum_next;

  logic signed [19:0]  u;
  logic signed [40:0]  sum_round;
  logic signed [20:0]  u_round_ki;
  logic signed [20:0]  u_round_kp;
  logic signed [24:0]  integ_wide;
  logic signed [23:0]  integ_new;
  logic signed [23:0]  integ_q7;
  logic signed [19:0]  u_kp_q7;

  logic signed [25:0]  step_raw;
  logic signed [25:0]  delay_free;
  logic signed [25:0]  delay_less;
  logic signed [25:0]  delay_more;
  logic [23:0]         clamped_free;
  logic [23:0]         clamped_less;
  logic [23:0]         clamped_more;
  logic [23:0]         delay_new;
  logic                loop_update;
  logic signed [23:0]  integ;

  // stage flags
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage <= '0;
      last <= '0;
      track <= '0;
      loop6 <= 1'b0;
      loop7 <= 1'b0;
    end else begin
      stage <= {stage[4:1], advance && adapt_in};
      last <= {last[4:1], pair_count == 4'd15};
      track <= {track[6:1], track_in};
      loop6 <= stage[5] && last[5];
      loop7 <= loop6;
    end
  end

  assign busy = (|stage) || loop6 || loop7;

  // adapting pairs since the load, and the pair that closes the sum
  always_ff @(posedge clk) begin
    if (rst || load) begin
      pair_count <= '0;
      update_pair <= '0;
    end else begin
      if (sweep_lock) begin
        pair_count <= '0;
      end else if (advance && adapt_in) begin
        pair_count <= pair_count + 4'd1;
      end

      if (sweep_set || (advance && adapt_in && pair_count == 4'd15)) begin
        update_pair <= pair_index + 16'd15;
      end
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(advance || busy || rst),
    .test_enable(gate_test_enable),
    .gated_clk(pipe_clk)
  );

  // T2: partial products of w_c * diff
  always_comb begin
    logic signed [8:0] di_high;
    logic signed [8:0] dq_high;
    logic signed [8:0] di_low;
    logic signed [8:0] dq_low;

    di_high = diff_i_q1[16:8];
    dq_high = diff_q_q1[16:8];
    di_low = {1'b0, diff_i_q1[7:0]};
    dq_low = {1'b0, diff_q_q1[7:0]};
    zi_high = 22'(wc_i_q1 * di_high) - 22'(wc_q_q1 * dq_high);
    zi_low = 22'(wc_i_q1 * di_low) - 22'(wc_q_q1 * dq_low);
    zq_high = 22'(wc_i_q1 * dq_high) + 22'(wc_q_q1 * di_high);
    zq_low = 22'(wc_i_q1 * dq_low) + 22'(wc_q_q1 * di_low);
  end

  // T3: z, shifted and saturated to 18 bits
  assign zi_full = (31'(zi_high_q2) <<< 8) + 31'(zi_low_q2);
  assign zq_full = (31'(zq_high_q2) <<< 8) + 31'(zq_low_q2);
  assign zi_shift = 21'(zi_full >>> 10);
  assign zq_shift = 21'(zq_full >>> 10);

  // T4: partial products of d(n-1) * z
  always_comb begin
    logic signed [7:0] pi_high;
    logic signed [7:0] pq_high;
    logic signed [8:0] pi_low;
    logic signed [8:0] pq_low;

    pi_high = d_prev_q3[15:8];
    pq_high = d_prev_q3[31:24];
    pi_low = {1'b0, d_prev_q3[7:0]};
    pq_low = {1'b0, d_prev_q3[23:16]};
    t_high = 27'(pi_high * zi_q3) + 27'(pq_high * zq_q3);
    t_low = 27'(pi_low * zi_q3) + 27'(pq_low * zq_q3);
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      diff_i_q1 <= '0;
      diff_q_q1 <= '0;
      wc_i_q1 <= '0;
      wc_q_q1 <= '0;
      d_prev_q1 <= '0;
      zi_high_q2 <= '0;
      zi_low_q2 <= '0;
      zq_high_q2 <= '0;
      zq_low_q2 <= '0;
      d_prev_q2 <= '0;
      zi_q3 <= '0;
      zq_q3 <= '0;
      d_prev_q3 <= '0;
      t_high_q4 <= '0;
      t_low_q4 <= '0;
      t_q5 <= '0;
    end else begin
      // T1
      diff_i_q1 <= 17'($signed(x_early[15:0])) - 17'($signed(x_late[15:0]));
      diff_q_q1 <= 17'($signed(x_early[31:16])) - 17'($signed(x_late[31:16]));
      wc_i_q1 <= center_i;
      wc_q_q1 <= center_q;
      d_prev_q1 <= d_previous;

      // T2
      zi_high_q2 <= zi_high;
      zi_low_q2 <= zi_low;
      zq_high_q2 <= zq_high;
      zq_low_q2 <= zq_low;
      d_prev_q2 <= d_prev_q1;

      // T3
      if (zi_shift > 21'sd131071) begin
        zi_q3 <= 18'sd131071;
      end else if (zi_shift < -21'sd131072) begin
        zi_q3 <= -18'sd131072;
      end else begin
        zi_q3 <= zi_shift[17:0];
      end
      if (zq_shift > 21'sd131071) begin
        zq_q3 <= 18'sd131071;
      end else if (zq_shift < -21'sd131072) begin
        zq_q3 <= -18'sd131072;
      end else begin
        zq_q3 <= zq_shift[17:0];
      end
      d_prev_q3 <= d_prev_q2;

      // T4
      t_high_q4 <= t_high;
      t_low_q4 <= t_low;

      // T5
      t_q5 <= (35'(t_high_q4) <<< 8) + 35'(t_low_q4);
    end
  end

  // T6: error sum over 16 adapting pairs
  assign sum_next = sum + 40'(t_q5);

  // The loop shifts round half up. A floored shift gives -1 for every small negative
  // error and walks the integrator, and with it the delay, to one end of the range.
  assign sum_round = 41'(sum_next) + 41'sd524288;
  // A shift of 21 or more rounds every 20-bit u to 0, and half of it no longer fits
  // the 21 bits that the smaller shifts are summed in.
  assign u_round_ki = (ki == 5'd0) ? 21'(u) :
                      (ki > 5'd20) ? 21'sd0 : ((21'(u) + (21'sd1 <<< (ki - 5'd1))) >>> ki);
  assign u_round_kp = (kp == 5'd0) ? 21'(u) :
                      (kp > 5'd20) ? 21'sd0 : ((21'(u) + (21'sd1 <<< (kp - 5'd1))) >>> kp);

  always_ff @(posedge clk) begin
    if (rst || load || sweep_lock) begin
      sum <= '0;
      u <= '0;
    end else if (stage[5]) begin
      if (last[5]) begin
        sum <= '0;
        u <= sum_round[39:20];
      end else begin
        sum <= sum_next;
      end
    end
  end

  // T7: integrator
  assign integ_wide = 25'(integ) + 25'(u_round_ki);

  always_comb begin
    if (integ_wide > 25'sd8388607) begin
      integ_new = 24'sd8388607;
    end else if (integ_wide < -25'sd8388608) begin
      integ_new = -24'sd8388608;
    end else begin
      integ_new = integ_wide[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integ_q7 <= '0;
      u_kp_q7 <= '0;
    end else if (loop6) begin
      integ_q7 <= integ_new;
      u_kp_q7 <= u_round_kp[19:0];
    end
  end

  // T8: step clamp and delay clamp. Each step case is clamped to the delay range on
  // its own, so the step compare only picks among finished results, and the new delay
  // takes the last mux ahead of the register, because this is a long path of the core.
  // A tracker update never meets a sweep's own update, and one that reaches T8 as a
  // sweep starts is dropped, so that nothing from before a restart moves the new
  // sweep's delay.
  assign step_raw = 26'(u_kp_q7) + 26'(integ_q7);
  assign delay_free = $signed({2'b00, delay_out}) - 26'(u_kp_q7) - 26'(integ_q7);
  assign delay_less = $signed({2'b00, delay_out}) - STEP_LIMIT;
  assign delay_more = $signed({2'b00, delay_out}) + STEP_LIMIT;

  always_comb begin
    if (delay_free < DELAY_MIN) begin
      clamped_free = DELAY_MIN[23:0];
    end else if (delay_free > DELAY_MAX) begin
      clamped_free = DELAY_MAX[23:0];
    end else begin
      clamped_free = delay_free[23:0];
    end

    if (delay_less < DELAY_MIN) begin
      clamped_less = DELAY_MIN[23:0];
    end else begin
      clamped_less = delay_less[23:0];
    end

    if (delay_more > DELAY_MAX) begin
      clamped_more = DELAY_MAX[23:0];
    end else begin
      clamped_more = delay_more[23:0];
    end

    if (step_raw > STEP_LIMIT) begin
      delay_new = clamped_less;
    end else if (step_raw < -STEP_LIMIT) begin
      delay_new = clamped_more;
    end else begin
      delay_new = clamped_free;
    end
  end

  assign loop_update = loop7 && track[7] && !sweep_start && !sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_out <= 24'h02_0000;
      integ <= '0;
      update_valid <= 1'b0;
    end else if (loop_update && !load) begin
      delay_out <= delay_new;
      integ <= sweep_lock ? '0 : integ_q7;
      update_valid <= 1'b1;
    end else if (load) begin
      delay_out <= delay_in;
      integ <= integ_in;
      update_valid <= 1'b0;
    end else begin
      update_valid <= sweep_set;
      if (sweep_set) begin
        delay_out <= sweep_delay;
      end else if (sweep_start) begin
        delay_out <= {8'd2, delay_out[15:0]};
      end

      if (sweep_lock) begin
        integ <= '0;
      end
    end
  end

  assign integ_out = integ;
  assign update_delay = delay_out;

endmodule

`default_nettype wire
