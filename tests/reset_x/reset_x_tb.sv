// Four-state reset check: every reset at its minimum length, from an unknown start state
`timescale 1ns/1ps

module reset_x_tb #(
  parameter int EQ_TAPS = 3
);

  localparam real CORE_HALF = 3.636;
  localparam real STREAM_HALF = 4.069;
  localparam real CFG_HALF = 20.0;

  // Minimum reset lengths, the Lestes-ORX specification, section Clocks, resets and modes
  localparam real CORE_RESET = 8 * CORE_HALF;
  localparam real STREAM_RESET = 8 * STREAM_HALF;
  localparam real CFG_RESET = 8 * CFG_HALF;
  localparam real JOINT_RESET = 160.0;

  localparam int ACCESS_TIMEOUT = 200;
  localparam int MAX_ERRORS = 20;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CHAIN_MASK = 8'h02;
  localparam logic [7:0] REG_DWELL = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_COEF_ADDR = 8'h10;
  localparam logic [7:0] REG_COEF_LO = 8'h11;
  localparam logic [7:0] REG_COEF_HI = 8'h12;
  localparam logic [7:0] REG_COEF_CMD = 8'h13;
  localparam logic [31:0] BLOCK_ID = 32'h4C4F5201;

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_obs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ref_n = 1'b0;
  logic         rst_obs_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  logic [255:0] ref_data = '0;
  logic [7:0]   ref_valid = '0;
  logic [31:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic         cap_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  wire  [63:0]  cap_data;
  wire          cap_valid;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [2:0]   sw_chain;
  wire          sw_settle;
  wire  [7:0]   scan_out;

  bit           checking = 1'b0;
  int           errors = 0;
  int           core_checks = 0;
  int           cfg_checks = 0;
  int           capture_words = 0;
  int           switches = 0;
  logic [2:0]   last_chain = '0;

`ifdef NETLIST
  lestes_orx dut (
`else
  lestes_orx #(.EQ_TAPS(EQ_TAPS)) dut (
`endif
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .clk_obs(clk_obs),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_ref_n(rst_ref_n),
    .rst_obs_n(rst_obs_n),
    .rst_cfg_n(rst_cfg_n),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .sw_chain(sw_chain),
    .sw_settle(sw_settle),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // functional clocks, each with its own phase
  initial begin
    #1.3;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever #STREAM_HALF clk_ref = ~clk_ref;
  end

  initial begin
    #2.9;
    forever #STREAM_HALF clk_obs = ~clk_obs;
  end

  initial begin
    #7.0;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("reset x: %s at %0.1f ns", message, $realtime);
    end
  endtask

  // stream traffic: known random samples, all valid
  always @(negedge clk_ref) begin
    for (int chain = 0; chain < 8; chain++) begin
      ref_data[32 * chain +: 32] = $urandom;
    end
    ref_valid = '1;
  end

  always @(negedge clk_obs) begin
    obs_data = $urandom;
    obs_valid = 1'b1;
  end

  // Outputs are read on the falling edge of their clock, half a period after they move.
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(cap_valid)) fail("cap_valid is unknown");
      if ($isunknown(sw_chain)) fail($sformatf("sw_chain is unknown (%b)", sw_chain));
      if ($isunknown(sw_settle)) fail("sw_settle is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (cap_valid === 1'b1 && $isunknown(cap_data)) fail($sformatf("cap_data is unknown (%h)", cap_data));
      if (cap_valid === 1'b1 && cap_ready) capture_words++;
      if (sw_chain !== last_chain) switches++;
      last_chain = sw_chain;
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is unknown (%h)", cfg_rdata));
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_id();
    logic [31:0] value;
    access(1'b0, REG_ID, '0, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads %h", value));
  endtask

  // Phase 0 of the coefficient table is loaded as a plain delay, and the tracker stays off,
  // so the aligner never reads an unwritten coefficient and cap_data must be known.
  task automatic start_aligner();
    write_register(REG_COEF_ADDR, 32'h0);
    write_register(REG_COEF_LO, 32'h0000_0100);
    write_register(REG_COEF_HI, 32'h0);
    write_register(REG_COEF_CMD, 32'h1);
    write_register(REG_CHAIN_MASK, 32'h03);
    write_register(REG_DWELL, 32'd600);
    write_register(REG_CTRL, 32'hB);
  endtask

  initial begin
    logic [31:0] status;

    // all resets together from the unknown start state
    #JOINT_RESET;
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;
    $display("reset x: all resets released at %0.1f ns", $realtime);
    check_id();
    access(1'b0, REG_STATUS, '0, status);
    if ($isunknown(status)) fail($sformatf("STATUS reads %h", status));
    start_aligner();
    #6000;

    // each reset alone, in mid-traffic
    #3.1 rst_core_n = 1'b0;
    #CORE_RESET rst_core_n = 1'b1;
    $display("reset x: rst_core_n alone released at %0.1f ns", $realtime);
    check_id();
    start_aligner();
    #3000;

    #1.7 rst_ref_n = 1'b0;
    #STREAM_RESET rst_ref_n = 1'b1;
    $display("reset x: rst_ref_n alone released at %0.1f ns", $realtime);
    #3000;

    #2.3 rst_obs_n = 1'b0;
    #STREAM_RESET rst_obs_n = 1'b1;
    $display("reset x: rst_obs_n alone released at %0.1f ns", $realtime);
    #3000;

    #5.5 rst_cfg_n = 1'b0;
    #CFG_RESET rst_cfg_n = 1'b1;
    $display("reset x: rst_cfg_n alone released at %0.1f ns", $realtime);
    check_id();
    #1000;

    $display("reset x: %0d core and %0d host cycles checked, %0d capture words, %0d chain changes",
             core_checks, cfg_checks, capture_words, switches);
    if (capture_words == 0) fail("no capture word was seen");
    if (errors > 0) begin
      $error("reset x: FAIL, %0d errors", errors);
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
