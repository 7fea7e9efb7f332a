// Complex equalizer over the filter output history.
// The history and the three equalizer steps move once for each pair. Step 1
// forms the partial products of each tap against the high and low bytes of x,
// step 2 adds them into the tap products and step 3 sums the taps and rounds.
// The history is kept deep enough for the LMS update and the delay tracker.
// While hold is high the output is 0, which keeps the taps out of the residual.
`default_nettype none

module equalizer #(
  parameter int EQ_TAPS = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        gate_test_enable,
  input  logic                        advance,
  input  logic                        hold,
  input  logic [31:0]                 x_in,
  input  logic [EQ_TAPS*64-1:0]       taps,
  output logic [(EQ_TAPS+2)*32-1:0]   x_history,
  output logic signed [21:0]          y_sum_i,
  output logic signed [21:0]          y_sum_q
);

  localparam int DEPTH = EQ_TAPS + 2;

  logic [31:0]        history [DEPTH];
  logic [31:0]        operand [EQ_TAPS];
  logic signed [11:0] w_i [EQ_TAPS];
  logic signed [11:0] w_q [EQ_TAPS];

  logic signed [21:0] re_high [EQ_TAPS];
  logic signed [21:0] re_low [EQ_TAPS];
  logic signed [21:0] im_high [EQ_TAPS];
  logic signed [21:0] im_low [EQ_TAPS];
  logic signed [21:0] re_high_q1 [EQ_TAPS];
  logic signed [21:0] re_low_q1 [EQ_TAPS];
  logic signed [21:0] im_high_q1 [EQ_TAPS];
  logic signed [21:0] im_low_q1 [EQ_TAPS];
  logic signed [29:0] re_q2 [EQ_TAPS];
  logic signed [29:0] im_q2 [EQ_TAPS];

  logic signed [31:0] total_i;
  logic signed [31:0] total_q;

  logic               step_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance || rst),
    .test_enable(gate_test_enable),
    .gated_clk(step_clk)
  );

  // history
  always_ff @(posedge step_clk) begin
    if (rst) begin
      for (int index = 0; index < DEPTH; index++) begin
        history[index] <= '0;
      end
    end else begin
      history[0] <= x_in;
      for (int index = 1; index < DEPTH; index++) begin
        history[index] <= history[index - 1];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      x_history[32 * index +: 32] = history[index];
    end
  end

  // step 1: partial products
  always_comb begin
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      logic signed [7:0] xi_high;
      logic signed [7:0] xq_high;
      logic signed [8:0] xi_low;
      logic signed [8:0] xq_low;

      operand[tap] = (tap == 0) ? x_in : history[(tap == 0) ? 0 : tap - 1];
      w_i[tap] = taps[64 * tap + 20 +: 12];
      w_q[tap] = taps[64 * tap + 52 +: 12];
      xi_high = operand[tap][15:8];
      xq_high = operand[tap][31:24];
      xi_low = {1'b0, operand[tap][7:0]};
      xq_low = {1'b0, operand[tap][23:16]};
      re_high[tap] = 22'(w_i[tap] * xi_high) - 22'(w_q[tap] * xq_high);
      re_low[tap] = 22'(w_i[tap] * xi_low) - 22'(w_q[tap] * xq_low);
      im_high[tap] = 22'(w_i[tap] * xq_high) + 22'(w_q[tap] * xi_high);
      im_low[tap] = 22'(w_i[tap] * xq_low) + 22'(w_q[tap] * xi_low);
    end
  end

  // step 2: tap products
  always_ff @(posedge step_clk) begin
    if (rst) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        re_high_q1[tap] <= '0;
        re_low_q1[tap] <= '0;
        im_high_q1[tap] <= '0;
        im_low_q1[tap] <= '0;
        re_q2[tap] <= '0;
        im_q2[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        re_high_q1[tap] <= re_high[tap];
        re_low_q1[tap] <= re_low[tap];
        im_high_q1[tap] <= im_high[tap];
        im_low_q1[tap] <= im_low[tap];
        re_q2[tap] <= (30'(re_high_q1[tap]) <<< 8) + 30'(re_low_q1[tap]);
        im_q2[tap] <= (30'(im_high_q1[tap]) <<< 8) + 30'(im_low_q1[tap]);
      end
    end
  end

  // step 3: rounded sum
  always_ff @(posedge step_clk) begin
    if (rst || hold) begin
      y_sum_i <= '0;
      y_sum_q <= '0;
    end else begin
      y_sum_i <= 22'((total_i + 32'sd512) >>> 10);
      y_sum_q <= 22'((total_q + 32'sd512) >>> 10);
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      total_i = total_i + 32'(re_q2[tap]);
      total_q = total_q + 32'(im_q2[tap]);
    end
  end

endmodule

`default_nettype wire
