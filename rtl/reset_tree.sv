// Reset fan-out: one register stage between a reset synchronizer and its loads.
// Every leaf is a copy of the synchronized reset one clock later, so every register of the
// domain sees the reset on the same edge, and each leaf is placed beside the unit that it
// serves instead of one net crossing the die.
`default_nettype none

module reset_tree #(
  parameter int LEAVES = 2
) (
  input  logic              clk,
  input  logic              rst,
  output logic [LEAVES-1:0] leaves
);

  always_ff @(posedge clk) begin
    leaves <= {LEAVES{rst}};
  end

endmodule

`default_nettype wire
