// Four-tap fractional-delay filter on I and Q, in two pipeline stages.
`default_nettype none

module fd_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_test_enable,
  input  logic        in_valid,
  input  logic        mid_valid,
  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic [31:0] word2,
  input  logic [31:0] word3,
  input  logic        bank,
  input  logic [39:0] bank0_coef,
  input  logic [39:0] bank1_coef,
  output logic [31:0] x
);

  logic [39:0]        coef;
  logic signed [9:0]  c [4];
  logic signed [15:0] r_i [4];
  logic signed [15:0] r_q [4];

  logic signed [26:0] near_i;
  logic signed [26:0] near_q;
  logic signed [26:0] far_i;
  logic signed [26:0] far_q;
  logic signed [26:0] near_i_q1;
  logic signed [26:0] near_q_q1;
  logic signed [26:0] far_i_q1;
  logic signed [26:0] far_q_q1;

  logic signed [19:0] round_i;
  logic signed [19:0] round_q;
  logic [15:0]        x_i;
  logic [15:0]        x_q;

  logic               first_clk;
  logic               second_clk;

  // operands
  assign coef = bank ? bank1_coef : bank0_coef;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      c[tap] = coef[10 * tap +: 10];
    end
  end

  assign r_i[0] = word0[15:0];
  assign r_q[0] = word0[31:16];
  assign r_i[1] = word1[15:0];
  assign r_q[1] = word1[31:16];
  assign r_i[2] = word2[15:0];
  assign r_q[2] = word2[31:16];
  assign r_i[3] = word3[15:0];
  assign r_q[3] = word3[31:16];

  // products, summed in pairs
  assign near_i = 27'(c[0] * r_i[0]) + 27'(c[1] * r_i[1]);
  assign near_q = 27'(c[0] * r_q[0]) + 27'(c[1] * r_q[1]);
  assign far_i = 27'(c[2] * r_i[2]) + 27'(c[3] * r_i[3]);
  assign far_q = 27'(c[2] * r_q[2]) + 27'(c[3] * r_q[3]);

  clock_gate u_first_gate (
    .clk(clk),
    .enable(in_valid || rst),
    .test_enable(gate_test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst) begin
      near_i_q1 <= '0;
      near_q_q1 <= '0;
      far_i_q1 <= '0;
      far_q_q1 <= '0;
    end else begin
      near_i_q1 <= near_i;
      near_q_q1 <= near_q;
      far_i_q1 <= far_i;
      far_q_q1 <= far_q;
    end
  end

  // sum, round and saturate
  assign round_i = 20'((28'(near_i_q1) + 28'(far_i_q1) + 28'sd128) >>> 8);
  assign round_q = 20'((28'(near_q_q1) + 28'(far_q_q1) + 28'sd128) >>> 8);

  always_comb begin
    if (round_i > 20'sd32767) begin
      x_i = 16'h7fff;
    end else if (round_i < -20'sd32768) begin
      x_i = 16'h8000;
    end else begin
      x_i = round_i[15:0];
    end

    if (round_q > 20'sd32767) begin
      x_q = 16'h7fff;
    end else if (round_q < -20'sd32768) begin
      x_q = 16'h8000;
    end else begin
      x_q = round_q[15:0];
    end
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(mid_valid || rst),
    .test_enable(gate_test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (rst) begin
      x <= '0;
    end else begin
      x <= {x_q, x_i};
    end
  end

endmodule

`default_nettype wire
