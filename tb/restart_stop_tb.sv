// Directed testbench of the resets and handshakes across stopped clocks
`timescale 1ns/1ps

module restart_stop_tb #(
  parameter int EQ_TAPS = 3
);

  localparam real CORE_HALF = 3.255;
  localparam real STREAM_HALF = 4.069;
  localparam real CFG_HALF = 20.0;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CHAIN_MASK = 8'h02;
  localparam logic [7:0] REG_DWELL = 8'h03;
  localparam logic [7:0] REG_BLANK = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_COEF_ADDR = 8'h10;
  localparam logic [7:0] REG_COEF_LO = 8'h11;
  localparam logic [7:0] REG_COEF_HI = 8'h12;
  localparam logic [7:0] REG_COEF_CMD = 8'h13;
  localparam logic [31:0] BLOCK_ID = 32'h4C4F5201;
  localparam logic [31:0] DWELL_RESET = 32'd4096;
  localparam logic [31:0] DWELL_OLD = 32'h5A5A5;
  localparam logic [31:0] DWELL_NEW = 32'hC3C3C;

  // CTRL bits
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_LMS = 32'h2;
  localparam logic [31:0] CTRL_TRACK = 32'h4;
  localparam logic [31:0] CTRL_CAPTURE = 32'h8;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ref_n = 1'b1;
  logic rst_obs_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // Ports
  logic [255:0] ref_data = '0;
  logic [7:0] ref_valid = '0;
  logic [31:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic [63:0] cap_data;
  logic cap_valid;
  logic cap_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [2:0] sw_chain;
  logic sw_settle;
  logic [7:0] scan_out;

  lestes_orx #(.EQ_TAPS(EQ_TAPS)) dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .clk_obs    (clk_obs),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .rst_obs_n  (rst_obs_n),
    .rst_cfg_n  (rst_cfg_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .cap_ready  (cap_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .sw_chain   (sw_chain),
    .sw_settle  (sw_settle),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Results
  string test_name = "stop_reset";
  int seed = 1;
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("test %s ended at %0t", test_name, $time);
    if (errors != 0) begin
      $error("%0d misses, the first: %s", errors, first_error);
      $display("RESTART BENCH FAIL %s", test_name);
    end else begin
      $display("RESTART BENCH PASS %s", test_name);
    end
    $finish;
    forever
      #1000;
  endtask

  // Clocks
  //
  // A stopped clock stays low. The stop flags are read at the rising slot, so a
  // stop never shortens a high phase. clk_obs runs at its own phase to clk_ref.
  bit ref_stopped = 1'b0;
  bit obs_stopped = 1'b0;
  bit cfg_stopped = 1'b0;
  bit streams_on = 1'b0;
  real obs_phase = 0.0;
  logic [11:0] ref_index = '0;

  always #(CORE_HALF) clk_core = ~clk_core;

  always begin
    #(CFG_HALF);
    clk_cfg = !cfg_stopped;
    #(CFG_HALF);
    clk_cfg = 1'b0;
  end

  always begin
    wait (streams_on);
    #(STREAM_HALF);
    clk_ref = !ref_stopped;
    if (clk_ref)
      ref_index++;
    #(STREAM_HALF);
    clk_ref = 1'b0;
    drive_reference();
  end

  initial begin
    wait (streams_on);
    #(obs_phase);
    forever begin
      #(STREAM_HALF);
      clk_obs = !obs_stopped;
      #(STREAM_HALF);
      clk_obs = 1'b0;
      drive_observation();
    end
  end

  // Reference words carry their chain in Q bits 14:12 and a running count
  // elsewhere, so that a captured pair shows which chain the reference side
  // selected. Neither half is ever the reserved code 0x8000.
  task automatic drive_reference();
    for (int chain = 0; chain < 8; chain++)
      ref_data[32*chain +: 32] = {1'b0, 3'(chain), ref_index, 4'h0, ref_index};
    ref_valid = 8'hFF;
  endtask

  task automatic drive_observation();
    obs_data = {$urandom} & 32'h3FFF_3FFF;
    obs_valid = 1'b1;
  endtask

  task automatic stop_streams(input bit reference, input bit observation);
    if (reference)
      ref_stopped = 1'b1;
    if (observation)
      obs_stopped = 1'b1;
    #(2.0 * STREAM_HALF + 0.1);
  endtask

  task automatic run_streams();
    ref_stopped = 1'b0;
    obs_stopped = 1'b0;
  endtask

  // Register port, host side, as in the top-level testbench
  int ack_count = 0;
  logic ack_before = 1'b0;

  always @(posedge clk_cfg) begin
    #0.1;
    if (cfg_ack === 1'b1 && ack_before !== 1'b1)
      ack_count++;
    ack_before = cfg_ack;
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %02h", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 2 * ACCESS_TIMEOUT) begin
        fail($sformatf("acknowledge for address %02h stays high", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data, value));
  endtask

  // Resets, each at least 4 cycles of its own clock with all clocks running
  task automatic reset_all();
    @(negedge clk_cfg);
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_cfg_n = 1'b1;
    expect_read(REG_ID, BLOCK_ID, "first access after the resets");
    wait_restart_only("resets with all clocks running");
  endtask

  // Polls STATUS until the restart is over and returns the first value with
  // bit 6 clear.
  task automatic wait_restart(input string label, output logic [31:0] status);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[6])
        return;
    end
    fail($sformatf("%s: STATUS restart busy stays set (%08h)", label, status));
  endtask

  task automatic wait_restart_only(input string label);
    logic [31:0] status;
    wait_restart(label, status);
  endtask

  // Stale bits once the restart has cleared, and in later reads. A restart
  // that begins again after bit 6 first read clear counts as a miss too.
  task automatic check_stale_clear(input string label);
    logic [31:0] status;
    logic [31:0] first_status;
    wait_restart(label, first_status);
    status = first_status;
    for (int read = 0; read < 8 && !status[6] && status[15:8] == 8'h00; read++)
      reg_read(REG_STATUS, status);
    if (status[6] || status[15:8] != 8'h00) begin
      fail($sformatf("%s: STATUS %08h after the restart, first clear read %08h", label, status, first_status));
      $display("%s: FAIL, STATUS %08h", label, status);
    end else begin
      $display("%s: pass, STATUS %08h", label, status);
    end
  endtask

  // A stream reset that falls inside a core reset while both sample clocks are
  // stopped, from normal operation
  task automatic stop_reset(input string side, input int chains, input real stop_after, input real core_after,
                            input real resume_after, input int release_cycles);
    logic [7:0] mask;
    logic [31:0] status;
    string label;
    label = $sformatf({"stop_reset %s, %0d chains, clocks stop %0.0f ns into the core reset, rst_core_n rises %0.0f ns",
                       " after the stream reset falls, clocks run %0.0f ns later, stream reset rises after %0d cycles"},
                      side, chains, stop_after, core_after, resume_after, release_cycles);
    mask = chains == 1 ? 8'h04 : chains == 2 ? 8'h41 : 8'h8A;
    reset_all();
    reg_write(REG_CHAIN_MASK, {24'h0, mask});
    reg_write(REG_DWELL, 32'd300);
    reg_write(REG_BLANK, 32'd64);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_LMS | CTRL_TRACK);
    #3000;
    reg_read(REG_STATUS, status);
    if (status[6] || status[4:3] == 2'b00)
      fail($sformatf("%s: STATUS %08h before the core reset, the aligner is not running", label, status));

    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(stop_after);
    stop_streams(1'b1, 1'b1);
    #(100.0 - 2.0 * STREAM_HALF - 0.1);
    if (side != "obs")
      rst_ref_n = 1'b0;
    if (side != "ref")
      rst_obs_n = 1'b0;
    #(core_after);
    rst_core_n = 1'b1;
    #(resume_after);
    run_streams();
    repeat (release_cycles) @(posedge clk_ref);
    @(negedge clk_ref);
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    check_stale_clear(label);
  endtask

  task automatic stop_reset_all();
    stop_reset("ref", 1, 150.0, 100.0, 200.0, 8);
    stop_reset("obs", 1, 150.0, 100.0, 200.0, 8);
    stop_reset("both", 1, 150.0, 100.0, 200.0, 8);
    stop_reset("ref", 2, 400.0, 400.0, 2000.0, 40);
    stop_reset("obs", 3, 400.0, 400.0, 2000.0, 40);
    stop_reset("both", 2, 400.0, 400.0, 2000.0, 40);
    stop_reset("ref", 3, 270.0, 250.0, 900.0, 20);
    stop_reset("obs", 2, 330.0, 170.0, 1300.0, 31);
    stop_reset("both", 3, 210.0, 320.0, 600.0, 13);
    for (int variant = 0; variant < 3; variant++)
      stop_reset(variant == 0 ? "ref" : variant == 1 ? "obs" : "both", 1 + $urandom % 3,
                 150.0 + $urandom % 251, 100.0 + $urandom % 301, 200.0 + $urandom % 1801, 8 + $urandom % 33);
  endtask

  // Power-up with the sample clocks idle. The resets fall 1 ns after time 0,
  // because an asynchronous set acts only on an edge in simulation and the
  // sample clocks give none.
  task automatic power_up(input bit early);
    real start_after;
    int release_cycles;
    string label;
    start_after = 100.0 + $urandom % 501;
    release_cycles = 20 + $urandom % 41;
    label = $sformatf("power_up seed %0d, sample clocks %0.0f ns after the core reset, stream resets %s", seed,
                      start_after, early ? "released before them" : $sformatf("after %0d cycles", release_cycles));
    ref_stopped = 1'b1;
    obs_stopped = 1'b1;
    streams_on = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_cfg_n = 1'b0;
    #400;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    if (early) begin
      #(start_after / 2.0);
      rst_ref_n = 1'b1;
      rst_obs_n = 1'b1;
      #(start_after / 2.0);
      run_streams();
    end else begin
      #(start_after);
      run_streams();
      repeat (release_cycles) @(posedge clk_ref);
      @(negedge clk_ref);
      rst_ref_n = 1'b1;
      rst_obs_n = 1'b1;
    end
    expect_read(REG_ID, BLOCK_ID, label);
    check_stale_clear(label);
  endtask

  // Register port with clk_cfg stopped
  //
  // The host raises a DWELL access and clk_cfg stops after the request has been
  // sampled at "edges" rising edges. While it is stopped rst_cfg_n, rst_core_n
  // or both are pulsed, then clk_cfg runs again. With "dropped" the host lowers
  // cfg_req as rst_cfg_n falls. The request is passed to the core at its second
  // edge, so a request seen at two edges or more was passed before the reset.
  task automatic port_stop(input string action, input bit write, input int edges, input bit dropped);
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] expected_value;
    int acks_before;
    int acks_after;
    int cycles;
    int ack_edge;
    bit passed;
    bit cfg_reset;
    bit core_reset;
    string label;
    label = $sformatf("port_stop %s, %s, %0d edges%s", action, write ? "write" : "read", edges,
                      dropped ? ", request dropped" : "");
    cfg_reset = action != "core";
    core_reset = action != "cfg";
    passed = edges >= 2;
    reg_write(REG_DWELL, DWELL_OLD);

    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = REG_DWELL;
    cfg_wdata = DWELL_NEW;
    acks_before = ack_count;
    repeat (edges) @(posedge clk_cfg);
    cfg_stopped = 1'b1;
    #100;
    acks_before = ack_count - acks_before;

    // resets while clk_cfg is stopped
    if (core_reset)
      rst_core_n = 1'b0;
    #50;
    if (cfg_reset) begin
      rst_cfg_n = 1'b0;
      if (dropped)
        cfg_req = 1'b0;
    end
    #100;
    rst_core_n = 1'b1;
    #100;
    rst_cfg_n = 1'b1;
    #200;
    cfg_stopped = 1'b0;

    // first edge after the host reset
    @(posedge clk_cfg);
    #0.1;
    if (cfg_reset && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail($sformatf("%s: cfg_ack %b cfg_rdata %08h at the first clk_cfg edge after rst_cfg_n fell", label,
                     cfg_ack, cfg_rdata));

    // the host waits for its acknowledge, or watches for none
    acks_after = ack_count;
    read_data = 'x;
    cycles = 0;
    if (dropped) begin
      repeat (60) @(posedge clk_cfg);
    end else begin
      while (cfg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
        @(posedge clk_cfg);
        cycles++;
      end
      read_data = cfg_rdata;
      ack_edge = cycles + 1;
      #1;
      cfg_req = 1'b0;
      while (cfg_ack !== 1'b0 && cycles < 2 * ACCESS_TIMEOUT) begin
        @(posedge clk_cfg);
        cycles++;
      end
      repeat (30) @(posedge clk_cfg);
    end
    acks_after = ack_count - acks_after;
    reg_read(REG_DWELL, value);

    // Outcomes. A core reset clears DWELL after a write that it finds passed,
    // and one not yet passed is served after both resets. A host reset alone
    // lets a passed request run, and acknowledges a held one that was passed
    // with read data 0.
    if (core_reset)
      expected_value = passed ? DWELL_RESET : (write ? DWELL_NEW : DWELL_RESET);
    else if (dropped)
      expected_value = (write && passed) ? DWELL_NEW : DWELL_OLD;
    else
      expected_value = write ? DWELL_NEW : DWELL_OLD;
    if (value !== expected_value)
      fail($sformatf("%s: DWELL reads %05h, expected %05h", label, value, expected_value));

    if (dropped) begin
      if (acks_after != 0)
        fail($sformatf("%s: %0d acknowledges after the reset for a dropped request", label, acks_after));
    end else if (cfg_reset) begin
      if (acks_after != 1)
        fail($sformatf("%s: %0d acknowledges after the clock ran again, 1 expected", label, acks_after));
      else if (!write && read_data !== (passed ? 32'h0 : (core_reset ? DWELL_RESET : DWELL_OLD)))
        fail($sformatf("%s: read acknowledged with %08h", label, read_data));
      else if (write && read_data !== 32'h0)
        fail($sformatf("%s: write acknowledged with %08h", label, read_data));
    end else begin
      if (acks_before + acks_after != 1)
        fail($sformatf("%s: %0d acknowledges in all, 1 expected", label, acks_before + acks_after));
      else if (!write && passed && read_data !== DWELL_OLD && read_data !== 32'h0)
        fail($sformatf("%s: read acknowledged with %08h, neither the old value nor 0", label, read_data));
      else if (!write && !passed && read_data !== DWELL_RESET)
        fail($sformatf("%s: read acknowledged with %08h after the core reset", label, read_data));
    end
    $display("%s: DWELL %05h, acknowledges %0d before the stop and %0d after, read data %08h%s", label, value,
             acks_before, acks_after, read_data,
             dropped ? "" : $sformatf(", cfg_ack high at edge %0d after clk_cfg ran again", ack_edge));

    expect_read(REG_ID, BLOCK_ID, {label, ", next access"});
    if (core_reset)
      wait_restart_only(label);
  endtask

  // An idle port: resets pulsed while clk_cfg is stopped, then the next access
  task automatic port_stop_idle(input string action);
    int acks;
    string label;
    label = $sformatf("port_stop %s, idle", action);
    reg_write(REG_DWELL, DWELL_OLD);
    @(posedge clk_cfg);
    cfg_stopped = 1'b1;
    acks = ack_count;
    #100;
    if (action != "cfg")
      rst_core_n = 1'b0;
    #50;
    if (action != "core")
      rst_cfg_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    #100;
    rst_cfg_n = 1'b1;
    #200;
    cfg_stopped = 1'b0;
    repeat (40) @(posedge clk_cfg);
    if (ack_count != acks)
      fail($sformatf("%s: %0d acknowledges with cfg_req low", label, ack_count - acks));
    expect_read(REG_ID, BLOCK_ID, label);
    expect_read(REG_DWELL, action == "cfg" ? DWELL_OLD : DWELL_RESET, label);
    reg_write(REG_DWELL, DWELL_NEW);
    expect_read(REG_DWELL, DWELL_NEW, label);
    $display("%s: pass", label);
    if (action != "cfg")
      wait_restart_only(label);
  endtask

  task automatic port_stop_all();
    string actions [3] = '{"cfg", "core", "both"};
    reset_all();
    foreach (actions[i]) begin
      port_stop_idle(actions[i]);
      for (int edges = 0; edges <= 9; edges++) begin
        port_stop(actions[i], 1'b1, edges, 1'b0);
        port_stop(actions[i], 1'b0, edges, 1'b0);
        if (actions[i] == "cfg")
          port_stop(actions[i], 1'b1, edges, 1'b1);
      end
    end
  endtask

  // Capture checker for the switch probe: every pair word must carry reference
  // words of the chain in its block's header.
  int block_word = -1;
  logic [2:0] block_chain;
  int blocks = 0;
  int tag_misses = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      block_word = -1;
    end else if (cap_valid === 1'b1 && cap_ready === 1'b1) begin
      if (block_word < 0) begin
        if (cap_data[63:56] !== 8'hA5)
          fail($sformatf("capture header expected, got %016h", cap_data));
        block_chain = cap_data[50:48];
        block_word = 0;
      end else begin
        if (cap_data[30:28] !== block_chain) begin
          tag_misses++;
          if (tag_misses <= 3)
            fail($sformatf("captured pair %0d of a chain %0d block holds reference of chain %0d (%016h)",
                           block_word, block_chain, cap_data[30:28], cap_data));
        end
        block_word++;
        if (block_word == 256) begin
          block_word = -1;
          blocks++;
        end
      end
    end
  end

  int settle_rises = 0;

  always @(posedge sw_settle)
    settle_rises++;

  // Switch select handshake with clk_ref stopped. Both sample clocks stop (or
  // clk_ref alone) a given number of core cycles after sw_chain changes, and
  // rst_ref_n falls while they are stopped. It rises while they are still
  // stopped, or some cycles after they run again.
  task automatic select_stop(input int cycles, input bit ref_alone, input bit pulse_stopped);
    int blocks_before;
    int settles_before;
    logic [2:0] chain_before;
    logic [31:0] status;
    string label;
    label = $sformatf("select_stop %0d core cycles after the switch, %s stopped, rst_ref_n %s", cycles,
                      ref_alone ? "clk_ref alone" : "both clocks",
                      pulse_stopped ? "pulsed while stopped" : "released after the clocks run");
    chain_before = sw_chain;
    wait (sw_chain != chain_before);
    repeat (cycles) @(posedge clk_core);
    stop_streams(1'b1, !ref_alone);
    #100;
    rst_ref_n = 1'b0;
    if (pulse_stopped) begin
      #150;
      rst_ref_n = 1'b1;
      #150;
      run_streams();
    end else begin
      #300;
      run_streams();
      repeat (8 + $urandom % 33) @(posedge clk_ref);
      @(negedge clk_ref);
      rst_ref_n = 1'b1;
    end
    wait_restart(label, status);
    if (!pulse_stopped && status[15:8] == 8'h00)
      fail($sformatf("%s: STATUS %08h, the stream reset started no restart", label, status));
    blocks_before = blocks;
    settles_before = settle_rises;
    #12000;
    if (settle_rises - settles_before < 2)
      fail($sformatf("%s: %0d switches in 12 us after the restart", label, settle_rises - settles_before));
    if (blocks - blocks_before < 2)
      fail($sformatf("%s: %0d blocks captured in 12 us after the restart", label, blocks - blocks_before));
    $display("%s: STATUS %08h after the restart, then %0d switches and %0d blocks, %0d pair tags wrong so far",
             label, status, settle_rises - settles_before, blocks - blocks_before, tag_misses);
  endtask

  // Phase 0 of the coefficient table passes tap 0 alone, and LMS, tracker and
  // acquisition stay off, so every pair's y(n) is a reference word as written.
  task automatic select_stop_all();
    reset_all();
    reg_write(REG_COEF_ADDR, 32'h0);
    reg_write(REG_COEF_LO, 32'h0000_0100);
    reg_write(REG_COEF_HI, 32'h0);
    reg_write(REG_COEF_CMD, 32'h1);
    reg_write(REG_CHAIN_MASK, 32'h0000_000B);
    reg_write(REG_DWELL, 32'd600);
    reg_write(REG_BLANK, 32'd64);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CAPTURE);
    for (int cycles = 0; cycles <= 20; cycles++) begin
      select_stop(cycles, 1'b0, 1'b0);
      select_stop(cycles, 1'b0, 1'b1);
      select_stop(cycles, 1'b1, 1'b0);
      select_stop(cycles, 1'b1, 1'b1);
    end
    if (blocks < 40)
      fail($sformatf("only %0d blocks captured in the switch probe", blocks));
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    obs_phase = ($urandom % 8000) / 1000.0;
    $display("test %s, seed %0d", test_name, seed);
    fork
      begin
        #4ms;
        fail("watchdog: the test did not finish in 4 ms");
        finish_run();
      end
    join_none

    case (test_name)
      "stop_reset": begin
        streams_on = 1'b1;
        stop_reset_all();
      end
      "power_up": power_up(1'b0);
      "power_up_early": power_up(1'b1);
      "port_stop": begin
        streams_on = 1'b1;
        port_stop_all();
      end
      "select_stop": begin
        streams_on = 1'b1;
        select_stop_all();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
