// Scan load, one capture edge with the clock gates on their enables, and unload
`timescale 1ns/10ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  // Failures printed of each kind
  localparam int SHOWN = 10;

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_obs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire  [63:0]  cap_data;
  wire          cap_valid;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [2:0]   sw_chain;
  wire          sw_settle;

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
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // gates, registers and chain order of the netlist
  `include "scan_capture_netlist.svh"

  int           chain_length [CHAINS];
  int           chain_start [CHAINS];
  int           longest;
  bit           pattern [CHAINS][$];

  logic [GATES-1:0]  enable_before;
  logic [FLOPS-1:0]  d_before;
  logic [FLOPS-1:0]  q_before;
  logic [FLOPS-1:0]  q_after;
  int           clock_pulses [GATES];
  int           gated_pulses [GATES];

  int           gates_open;
  int           gates_closed;
  int           gates_stopped;
  int           loaded;
  int           loaded_changed;
  int           held;
  int           held_changed;
  int           ungated;
  int           ungated_changed;
  int           gated;
  int           failures [string];

  // shift and capture: all four clocks at 40 ns, in phase
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_ref = ~clk_ref;
    clk_obs = ~clk_obs;
    clk_cfg = ~clk_cfg;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulses
    always @(posedge gate_clock[gate]) clock_pulses[gate]++;
    always @(posedge gated_clock[gate]) gated_pulses[gate]++;
  end

  function automatic void report(string kind, string message);
    if (!failures.exists(kind)) begin
      failures[kind] = 0;
    end
    failures[kind]++;
    if (failures[kind] <= SHOWN) begin
      $error("scan capture: %s", message);
    end
  endfunction

  // A register loads when every gate on its clock path has GATE high.
  function automatic logic path_open(int gate);
    logic open;
    open = 1'b1;
    while (gate >= 0) begin
      open &= enable_before[gate];
      gate = GATE_PARENT[gate];
    end
    return open;
  endfunction

  // chain data of the placement report against the netlist
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan capture: no length for chain %0d", chain);
      end
      if (chain_length[chain] != TRACED_LENGTH[chain]) begin
        $fatal(1, "scan capture: chain %0d has %0d flops in the report and %0d in the netlist",
               chain, chain_length[chain], TRACED_LENGTH[chain]);
      end
      chain_start[chain] = chain == 0 ? 0 : chain_start[chain - 1] + chain_length[chain - 1];
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
  end

  initial begin
    #1;

    // load
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(negedge clk_core);
      #1;
    end

    // Register p of a chain, counted from scan_in, took the bit of load cycle longest - 1 - p.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        int flop;
        flop = chain_start[chain] + position;
        if (flop_q[flop] !== pattern[chain][longest - 1 - position]) begin
          report("registers wrong after the load", $sformatf("%s on chain %0d holds %b after the load, expected %b",
                                   FLOP_NAME[flop], chain, flop_q[flop],
                                   pattern[chain][longest - 1 - position]));
        end
      end
    end

    // capture edge
    scan_en = 1'b0;
    clock_pulses = '{default: 0};
    gated_pulses = '{default: 0};
    #(PERIOD / 2 - 2);
    enable_before = gate_enable;
    d_before = flop_d;
    q_before = flop_q;
    @(negedge clk_core);
    #1;
    q_after = flop_q;
    scan_en = 1'b1;

    gates_open = 0;
    gates_closed = 0;
    gates_stopped = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if ($isunknown(enable_before[gate])) begin
        report("gates with GATE unknown", $sformatf("%s has GATE %b at the capture edge", GATE_NAME[gate], enable_before[gate]));
      end else if (clock_pulses[gate] == 0) begin
        gates_stopped++;
        if (GATE_PARENT[gate] < 0 || enable_before[GATE_PARENT[gate]] !== 1'b0) begin
          report("gates without a clock edge", $sformatf("%s got no clock edge", GATE_NAME[gate]));
        end else if (gated_pulses[gate] != 0) begin
          report("gates pulsed without a clock edge", $sformatf("%s pulsed GCLK with no clock edge", GATE_NAME[gate]));
        end
      end else if (enable_before[gate]) begin
        gates_open++;
        if (gated_pulses[gate] != 1) begin
          report("gates not pulsed once with GATE high", $sformatf("%s gave %0d GCLK pulses with GATE high", GATE_NAME[gate], gated_pulses[gate]));
        end
      end else begin
        gates_closed++;
        if (gated_pulses[gate] != 0) begin
          report("gates pulsed with GATE low", $sformatf("%s pulsed GCLK with GATE low", GATE_NAME[gate]));
        end
      end
    end

    loaded = 0;
    loaded_changed = 0;
    held = 0;
    held_changed = 0;
    ungated = 0;
    ungated_changed = 0;
    gated = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      gated += FLOP_GATE[flop] >= 0;
      logic open;
      bit changed;
      open = path_open(FLOP_GATE[flop]);
      changed = !$isunknown(d_before[flop]) && d_before[flop] !== q_before[flop];
      if ($isunknown(open)) begin
        report("registers behind an unknown gate", $sformatf("%s has an unknown gate", FLOP_NAME[flop]));
      end else if (open) begin
        if (q_after[flop] !== d_before[flop]) begin
          report("registers held with the gate open", $sformatf("%s holds %b with its gate open, D was %b",
                                       FLOP_NAME[flop], q_after[flop], d_before[flop]));
        end else if (FLOP_GATE[flop] < 0) begin
          ungated++;
          ungated_changed += changed;
        end else begin
          loaded++;
          loaded_changed += changed;
        end
      end else begin
        if (q_after[flop] !== q_before[flop]) begin
          report("registers loaded with GATE low", $sformatf("%s took D %b with GATE low, it held %b",
                                       FLOP_NAME[flop], q_after[flop], q_before[flop]));
        end else begin
          held++;
          held_changed += changed;
        end
      end
    end

    // unload, reading scan_out before each edge
    scan_in = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #(PERIOD / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length[chain]) begin
          int flop;
          flop = chain_start[chain] + chain_length[chain] - 1 - cycle;
          if (scan_out[chain] !== q_after[flop]) begin
            report("bits wrong in the unload", $sformatf("chain %0d gave %b in unload cycle %0d, expected %b from %s",
                                       chain, scan_out[chain], cycle, q_after[flop], FLOP_NAME[flop]));
          end
        end
      end
      @(negedge clk_core);
      #1;
    end

    $display("scan capture: %0d gates, %0d with GATE high, %0d with GATE low, %0d behind a closed gate",
             GATES, gates_open, gates_closed, gates_stopped);
    $display("scan capture: %0d registers, %0d gated, %0d behind open gates took D (%0d with D unlike Q), %0d behind closed gates held (%0d with D unlike Q)",
             FLOPS, gated, loaded, loaded_changed, held, held_changed);
    $display("scan capture: %0d ungated registers took D (%0d with D unlike Q)", ungated, ungated_changed);
    if (gates_open == 0) begin
      report("cases missing", "no gate had GATE high");
    end
    if (gates_closed == 0) begin
      report("cases missing", "no gate had GATE low");
    end
    if (loaded_changed == 0) begin
      report("cases missing", "no register behind a gate took a D unlike its Q");
    end
    if (held_changed == 0) begin
      report("cases missing", "no register behind a gate held against a D unlike its Q");
    end
    if (failures.size() > 0) begin
      foreach (failures[kind]) begin
        $display("scan capture: failed, %0d %s", failures[kind], kind);
      end
      $error("scan capture: FAIL");
    end else begin
      $display("scan capture: PASS, %0d registers loaded, captured and unloaded on %0d chains", FLOPS, CHAINS);
    end
    $finish;
  end

endmodule
