// Scan shift through every chain of the stitched netlist
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  // Bits checked at scan_out once the first one has crossed its chain
  localparam int CHECKED_BITS = 128;

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_obs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire  [63:0]  cap_data;
  wire          cap_valid;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [2:0]   sw_chain;
  wire          sw_settle;

  int           chain_length [CHAINS];
  int           longest;
  bit           pattern [CHAINS][$];
  int           matched [CHAINS];
  int           failures;

  lestes_orx dut (
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .clk_obs(clk_obs),
    .clk_cfg(clk_cfg),
    .rst_core_n(1'b1),
    .rst_ref_n(1'b1),
    .rst_obs_n(1'b1),
    .rst_cfg_n(1'b1),
    .ref_data(256'b0),
    .ref_valid(8'b0),
    .obs_data(32'b0),
    .obs_valid(1'b0),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .sw_chain(sw_chain),
    .sw_settle(sw_settle),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: all four clocks at 40 ns, in phase
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_ref = ~clk_ref;
    clk_obs = ~clk_obs;
    clk_cfg = ~clk_cfg;
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan flush: no length for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "scan flush: chain %0d has length %0d", chain, chain_length[chain]);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
  end

  // A new random bit goes in after each falling edge, and scan_out is read just before the
  // next rising edge. The bit read before edge u then entered before edge u - length.
  initial begin
    failures = 0;
    matched = '{default: 0};
    #1;
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - chain_length[chain];
        if (entered >= 0 && entered < CHECKED_BITS) begin
          if (scan_out[chain] === pattern[chain][entered]) begin
            matched[chain]++;
          end else begin
            failures++;
            if (failures <= 20) begin
              $error("scan flush: chain %0d gave %b before edge %0d, expected %b (bit %0d)",
                     chain, scan_out[chain], cycle, pattern[chain][entered], entered);
            end
          end
        end
      end
      @(negedge clk_core);
      #1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d, %0d flops, %0d of %0d bits arrived after %0d shifts",
               chain, chain_length[chain], matched[chain], CHECKED_BITS, chain_length[chain]);
    end
    if (failures > 0) begin
      $error("scan flush: FAIL, %0d bits wrong", failures);
    end else begin
      $display("scan flush: PASS");
    end
    $finish;
  end

endmodule
