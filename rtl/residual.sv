// Residual, capture output and dwell quality sums.
// The observation is delayed to meet the equalizer sum, and step 4 saturates
// y and forms e = d - y. Steps 5 to 7 square e and d from byte partial
// products and add |e|^2 >>> 8 and |d|^2 >>> 8 of every adapting pair into
// the saturating dwell sums, which a load or a sweep's lock clears.
`default_nettype none

module residual (
  input  logic               clk,
  input  logic               rst,
  input  logic               gate_test_enable,
  input  logic               restart,
  input  logic               advance,
  input  logic               adapt_in,
  input  logic [31:0]        d_in,
  input  logic signed [21:0] y_sum_i,
  input  logic signed [21:0] y_sum_q,
  output logic [31:0]        d_previous,
  output logic [31:0]        e_out,
  output logic               cap_strobe,
  output logic [63:0]        cap_word,
  input  logic               load,
  input  logic               clear,
  output logic [19:0]        dwell_adapted,
  output logic [39:0]        dwell_err_sum,
  output logic [39:0]        dwell_obs_sum,
  output logic               busy
);

  logic [6:1]         adapt;
  logic [31:0]        d_step [4];
  logic [31:0]        y_step4;
  logic [15:0]        y_i;
  logic [15:0]        y_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic [15:0]        e_i;
  logic [15:0]        e_q;

  logic [16:0]        err_high;
  logic signed [17:0] err_cross;
  logic [16:0]        err_low;
  logic [16:0]        obs_high;
  logic signed [17:0] obs_cross;
  logic [16:0]        obs_low;
  logic [16:0]        err_high_q5;
  logic signed [17:0] err_cross_q5;
  logic [16:0]        err_low_q5;
  logic [16:0]        obs_high_q5;
  logic signed [17:0] obs_cross_q5;
  logic [16:0]        obs_low_q5;
  logic [23:0]        err_power_q6;
  logic [23:0]        obs_power_q6;
  logic [40:0]        err_next;
  logic [40:0]        obs_next;

  logic               step_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance || rst),
    .test_enable(gate_test_enable),
    .gated_clk(step_clk)
  );

  // adapting flags, one per step
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      adapt <= '0;
    end else if (advance) begin
      adapt <= {adapt[5:1], adapt_in};
    end
  end

  assign busy = |adapt;

  // step 4: saturate y, then the residual
  always_comb begin
    if (y_sum_i > 22'sd32767) begin
      y_i = 16'h7fff;
    end else if (y_sum_i < -22'sd32768) begin
      y_i = 16'h8000;
    end else begin
      y_i = y_sum_i[15:0];
    end

    if (y_sum_q > 22'sd32767) begin
      y_q = 16'h7fff;
    end else if (y_sum_q < -22'sd32768) begin
      y_q = 16'h8000;
    end else begin
      y_q = y_sum_q[15:0];
    end

    diff_i = 17'($signed(d_step[2][15:0])) - 17'($signed(y_i));
    diff_q = 17'($signed(d_step[2][31:16])) - 17'($signed(y_q));

    if (diff_i > 17'sd32767) begin
      e_i = 16'h7fff;
    end else if (diff_i < -17'sd32768) begin
      e_i = 16'h8000;
    end else begin
      e_i = diff_i[15:0];
    end

    if (diff_q > 17'sd32767) begin
      e_q = 16'h7fff;
    end else if (diff_q < -17'sd32768) begin
      e_q = 16'h8000;
    end else begin
      e_q = diff_q[15:0];
    end
  end

  // step 5: byte partial products of the squares
  always_comb begin
    logic signed [7:0] ei_high;
    logic signed [7:0] eq_high;
    logic signed [8:0] ei_low;
    logic signed [8:0] eq_low;
    logic signed [7:0] di_high;
    logic signed [7:0] dq_high;
    logic signed [8:0] di_low;
    logic signed [8:0] dq_low;

    ei_high = e_out[15:8];
    eq_high = e_out[31:24];
    ei_low = {1'b0, e_out[7:0]};
    eq_low = {1'b0, e_out[23:16]};
    di_high = d_step[3][15:8];
    dq_high = d_step[3][31:24];
    di_low = {1'b0, d_step[3][7:0]};
    dq_low = {1'b0, d_step[3][23:16]};

    err_high = 17'(ei_high * ei_high) + 17'(eq_high * eq_high);
    err_cross = 18'(ei_high * ei_low) + 18'(eq_high * eq_low);
    err_low = 17'(ei_low * ei_low) + 17'(eq_low * eq_low);
    obs_high = 17'(di_high * di_high) + 17'(dq_high * dq_high);
    obs_cross = 18'(di_high * di_low) + 18'(dq_high * dq_low);
    obs_low = 17'(di_low * di_low) + 17'(dq_low * dq_low);
  end

  // delayed observation, step 4 and steps 5, 6
  always_ff @(posedge step_clk) begin
    if (rst) begin
      for (int step = 0; step < 4; step++) begin
        d_step[step] <= '0;
      end
      y_step4 <= '0;
      e_out <= '0;
      err_high_q5 <= '0;
      err_cross_q5 <= '0;
      err_low_q5 <= '0;
      obs_high_q5 <= '0;
      obs_cross_q5 <= '0;
      obs_low_q5 <= '0;
      err_power_q6 <= '0;
      obs_power_q6 <= '0;
    end else begin
      d_step[0] <= d_in;
      d_step[1] <= d_step[0];
      d_step[2] <= d_step[1];
      d_step[3] <= d_step[2];
      y_step4 <= {y_q, y_i};
      e_out <= {e_q, e_i};
      err_high_q5 <= err_high;
      err_cross_q5 <= err_cross;
      err_low_q5 <= err_low;
      obs_high_q5 <= obs_high;
      obs_cross_q5 <= obs_cross;
      obs_low_q5 <= obs_low;
      err_power_q6 <= 24'(((33'(err_high_q5) <<< 16) + (33'(err_cross_q5) <<< 9) + 33'(err_low_q5)) >> 8);
      obs_power_q6 <= 24'(((33'(obs_high_q5) <<< 16) + (33'(obs_cross_q5) <<< 9) + 33'(obs_low_q5)) >> 8);
    end
  end

  assign d_previous = d_step[0];

  // capture
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      cap_strobe <= 1'b0;
    end else begin
      cap_strobe <= advance && adapt[3];
    end
  end

  assign cap_word = {d_step[3], y_step4};

  // step 7: dwell sums
  assign err_next = {1'b0, dwell_err_sum} + 41'(err_power_q6);
  assign obs_next = {1'b0, dwell_obs_sum} + 41'(obs_power_q6);

  always_ff @(posedge clk) begin
    if (rst || load || clear) begin
      dwell_adapted <= '0;
      dwell_err_sum <= '0;
      dwell_obs_sum <= '0;
    end else if (advance && adapt[6]) begin
      if (dwell_adapted != 20'hfffff) begin
        dwell_adapted <= dwell_adapted + 20'd1;
      end
      dwell_err_sum <= err_next[40] ? 40'hff_ffff_ffff : err_next[39:0];
      dwell_obs_sum <= obs_next[40] ? 40'hff_ffff_ffff : obs_next[39:0];
    end
  end

endmodule

`default_nettype wire
