// LMS update of one equalizer tap per adapting pair.
// Step 1 assigns tap k = p mod EQ_TAPS to each adapting pair, step 4 picks
// x(n - k) from the equalizer history, steps 5 and 6 form
// e(n) * conj(x(n - k)) >>> MU from byte partial products and step 7 adds it
// into the tap accumulator with saturation. A load writes every tap at once.
// Pairs of a delay sweep use a shift of 8 instead of MU, carried with the pair.
`default_nettype none

module lms_update #(
  parameter int EQ_TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      gate_test_enable,
  input  logic                      restart,
  input  logic                      advance,
  input  logic                      adapt_in,
  input  logic                      enable_in,
  input  logic                      sweep_in,
  input  logic [(EQ_TAPS+2)*32-1:0] x_history,
  input  logic [31:0]               e_in,
  input  logic [4:0]                mu,
  input  logic                      load,
  input  logic [EQ_TAPS*64-1:0]     taps_in,
  input  logic                      clear,
  input  logic                      order_clear,
  input  logic                      seed,
  input  logic [61:0]               seed_value,
  output logic [EQ_TAPS*64-1:0]     taps,
  output logic                      busy
);

  localparam int TAP_BITS = (EQ_TAPS > 2) ? 2 : 1;
  localparam int CENTER = (EQ_TAPS - 1) / 2;
  localparam logic [4:0] SWEEP_SHIFT = 5'd8;
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(EQ_TAPS - 1);

  logic [TAP_BITS-1:0] tap_count;
  logic [6:1]          update;
  logic [5:1]          sweep;
  logic [4:0]          shift;
  logic [TAP_BITS-1:0] tap_select [6:1];

  logic [31:0]         x_pick;
  logic [31:0]         x_step4;

  logic signed [24:0]  gi_high;
  logic signed [24:0]  gi_low;
  logic signed [24:0]  gq_high;
  logic signed [24:0]  gq_low;
  logic signed [24:0]  gi_high_q5;
  logic signed [24:0]  gi_low_q5;
  logic signed [24:0]  gq_high_q5;
  logic signed [24:0]  gq_low_q5;
  logic signed [33:0]  gi_full;
  logic signed [33:0]  gq_full;
  logic signed [32:0]  gi_q6;
  logic signed [32:0]  gq_q6;

  logic signed [31:0]  acc_i [EQ_TAPS];
  logic signed [31:0]  acc_q [EQ_TAPS];

  logic                step_clk;

  // tap order and update flags
  always_ff @(posedge clk) begin
    if (rst || load || order_clear) begin
      tap_count <= '0;
    end else if (advance && adapt_in) begin
      tap_count <= (tap_count == LAST_TAP) ? '0 : tap_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      update <= '0;
      sweep <= '0;
      for (int step = 1; step <= 6; step++) begin
        tap_select[step] <= '0;
      end
    end else if (advance) begin
      update <= {update[5:1], adapt_in && enable_in};
      sweep <= {sweep[4:1], sweep_in};
      tap_select[1] <= tap_count;
      for (int step = 2; step <= 6; step++) begin
        tap_select[step] <= tap_select[step - 1];
      end
    end
  end

  assign busy = |update;

  clock_gate u_gate (
    .clk(clk),
    .enable(advance || rst),
    .test_enable(gate_test_enable),
    .gated_clk(step_clk)
  );

  // step 4: x(n - k) is history entry k + 2 while pair n is in step 3
  always_comb begin
    x_pick = x_history[64 +: 32];
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (tap_select[3] == TAP_BITS'(tap)) begin
        x_pick = x_history[32 * (tap + 2) +: 32];
      end
    end
  end

  // step 5: partial products of e * conj(x)
  always_comb begin
    logic signed [15:0] ei;
    logic signed [15:0] eq;
    logic signed [7:0]  xi_high;
    logic signed [7:0]  xq_high;
    logic signed [8:0]  xi_low;
    logic signed [8:0]  xq_low;

    ei = e_in[15:0];
    eq = e_in[31:16];
    xi_high = x_step4[15:8];
    xq_high = x_step4[31:24];
    xi_low = {1'b0, x_step4[7:0]};
    xq_low = {1'b0, x_step4[23:16]};
    gi_high = 25'(ei * xi_high) + 25'(eq * xq_high);
    gi_low = 25'(ei * xi_low) + 25'(eq * xq_low);
    gq_high = 25'(eq * xi_high) - 25'(ei * xq_high);
    gq_low = 25'(eq * xi_low) - 25'(ei * xq_low);
  end

  // step 6: final add and step size
  assign gi_full = (34'(gi_high_q5) <<< 8) + 34'(gi_low_q5);
  assign gq_full = (34'(gq_high_q5) <<< 8) + 34'(gq_low_q5);
  assign shift = sweep[5] ? SWEEP_SHIFT : mu;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      x_step4 <= '0;
      gi_high_q5 <= '0;
      gi_low_q5 <= '0;
      gq_high_q5 <= '0;
      gq_low_q5 <= '0;
      gi_q6 <= '0;
      gq_q6 <= '0;
    end else begin
      x_step4 <= x_pick;
      gi_high_q5 <= gi_high;
      gi_low_q5 <= gi_low;
      gq_high_q5 <= gq_high;
      gq_low_q5 <= gq_low;
      gi_q6 <= 33'(gi_full >>> shift);
      gq_q6 <= 33'(gq_full >>> shift);
    end
  end

  // step 7: accumulate and saturate
  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    logic               tap_clk;
    logic               tap_update;
    logic               tap_clear;
    logic               tap_seed;
    logic signed [31:0] value_i;
    logic signed [31:0] value_q;
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    logic signed [31:0] next_i;
    logic signed [31:0] next_q;

    assign tap_update = advance && update[6] && (tap_select[6] == TAP_BITS'(tap));
    assign tap_clear = clear || (seed && tap != CENTER);
    assign tap_seed = seed && tap == CENTER;
    assign sum_i = 34'(acc_i[tap]) + 34'(gi_q6);
    assign sum_q = 34'(acc_q[tap]) + 34'(gq_q6);

    always_comb begin
      if (sum_i > 34'sh0_7fff_ffff) begin
        next_i = 32'sh7fff_ffff;
      end else if (sum_i < -34'sh0_8000_0000) begin
        next_i = 32'sh8000_0000;
      end else begin
        next_i = sum_i[31:0];
      end

      if (sum_q > 34'sh0_7fff_ffff) begin
        next_q = 32'sh7fff_ffff;
      end else if (sum_q < -34'sh0_8000_0000) begin
        next_q = 32'sh8000_0000;
      end else begin
        next_q = sum_q[31:0];
      end
    end

    clock_gate u_tap_gate (
      .clk(clk),
      .enable(tap_update || load || tap_clear || tap_seed || rst),
      .test_enable(gate_test_enable),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst || tap_clear) begin
        value_i <= '0;
        value_q <= '0;
      end else if (load) begin
        value_i <= taps_in[64 * tap +: 32];
        value_q <= taps_in[64 * tap + 32 +: 32];
      end else if (tap_seed) begin
        value_i <= 32'($signed(seed_value[30:0]));
        value_q <= 32'($signed(seed_value[61:31]));
      end else if (tap_update) begin
        value_i <= next_i;
        value_q <= next_q;
      end
    end

    assign acc_i[tap] = value_i;
    assign acc_q[tap] = value_q;

    assign taps[64 * tap +: 32] = acc_i[tap];
    assign taps[64 * tap + 32 +: 32] = acc_q[tap];
  end

endmodule

`default_nettype wire
