// Two-port 256x32 SRAM macro, port A writes and port B reads
`default_nettype none

module sram_2p_256x32 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] write_port_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(wclk),
    .A_MEN(wen),
    .A_WEN(wen),
    .A_REN(1'b0),
    .A_ADDR(waddr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(write_port_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(rclk),
    .B_MEN(ren),
    .B_WEN(1'b0),
    .B_REN(ren),
    .B_ADDR(raddr),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(rdata),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule

`default_nettype wire
