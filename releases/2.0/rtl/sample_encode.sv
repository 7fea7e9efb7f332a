// Input sample clip and invalid marking
`default_nettype none

module sample_encode (
  input  logic        valid,
  input  logic [31:0] data,
  output logic [31:0] word
);

  logic [15:0] in_phase;
  logic [15:0] quadrature;

  // -32768 is the reserved code, so a valid sample is clipped to -32767
  assign in_phase = (data[15:0] == 16'h8000) ? 16'h8001 : data[15:0];
  assign quadrature = (data[31:16] == 16'h8000) ? 16'h8001 : data[31:16];

  assign word = valid ? {quadrature, in_phase} : 32'h0000_8000;

endmodule

`default_nettype wire
