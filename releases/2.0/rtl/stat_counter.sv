// Saturating 32-bit event counter
`default_nettype none

module stat_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [3:0] byte_ones;
  logic [3:0] byte_carry;
  logic       full;

  assign byte_carry = {&byte_ones[2:0], &byte_ones[1:0], byte_ones[0], 1'b1};

  // Each byte counts when every lower byte is all ones. Those flags and the
  // full flag are registered, so no carry runs further than one byte.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      value <= '0;
      byte_ones <= '0;
      full <= 1'b0;
    end else if (count && !full) begin
      for (int index = 0; index < 4; index++) begin
        if (byte_carry[index]) begin
          value[8 * index +: 8] <= value[8 * index +: 8] + 8'd1;
          byte_ones[index] <= value[8 * index +: 8] == 8'hFE;
        end
      end
      full <= &byte_ones[3:1] && value[7:0] == 8'hFE;
    end
  end

endmodule

`default_nettype wire
