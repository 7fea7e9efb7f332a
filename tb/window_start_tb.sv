// Directed testbench of the first adapting pair after a restart, a load and a sweep step
`timescale 1ns/1ps

module window_start_tb #(
  parameter int EQ_TAPS = 3
);

  localparam real STREAM_PERIOD = 8.138;
  localparam real CFG_PERIOD = 40.0;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;
  localparam int HISTORY = 1 << 17;
  localparam int WAVE_LENGTH = 1024;

  // Datapath reach (Datapath and Adapting pairs): centre tap c and the oldest
  // filter output that a pair needs, max(K - 1, c + 2)
  localparam int CENTRE = (EQ_TAPS - 1) / 2;
  localparam int REACH = (EQ_TAPS - 1 > CENTRE + 2) ? EQ_TAPS - 1 : CENTRE + 2;
  localparam int SWITCH_LEAD = 16;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CHAIN_MASK = 8'h02;
  localparam logic [7:0] REG_DWELL = 8'h03;
  localparam logic [7:0] REG_BLANK = 8'h04;
  localparam logic [7:0] REG_STEP = 8'h05;
  localparam logic [7:0] REG_COLD_DELAY = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_VALID = 8'h09;
  localparam logic [7:0] REG_DELAY = 8'h0D;
  localparam logic [7:0] REG_COEF_ADDR = 8'h10;
  localparam logic [7:0] REG_COEF_LO = 8'h11;
  localparam logic [7:0] REG_COEF_HI = 8'h12;
  localparam logic [7:0] REG_COEF_CMD = 8'h13;
  localparam logic [31:0] BLOCK_ID = 32'h4C4F5201;

  // CTRL bits
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_LMS = 32'h2;
  localparam logic [31:0] CTRL_CAPTURE = 32'h8;
  localparam logic [31:0] CTRL_ACQUIRE = 32'h10;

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
  string test_name = "restart_first_pair";
  int seed = 1;
  real core_period = 7.272;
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
      $display("WINDOW BENCH FAIL %s", first_error);
    end else begin
      $display("WINDOW BENCH PASS");
    end
    $finish;
    forever
      #1000;
  endtask

  // Clocks, free-running from phases drawn from the seed
  bit clocks_on = 1'b0;
  real core_phase;
  real ref_phase;
  real obs_phase;
  real cfg_phase;

  initial begin
    wait (clocks_on);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(cfg_phase);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // Stream ports
  //
  // Edge k of a sample clock takes the word driven after edge k - 1 falls. The
  // observation words and the time of every edge are kept, so that a captured
  // pair can be traced to the port edge that took its observation.
  int ref_edges = 0;
  int obs_edges = 0;
  realtime ref_edge_time [HISTORY];
  realtime obs_edge_time [HISTORY];
  logic [31:0] obs_history [HISTORY];
  bit band_limited = 1'b0;
  int path_delay [8];
  logic [31:0] wave [8][WAVE_LENGTH];

  function automatic logic [31:0] random_word();
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'($signed($urandom_range(6000)) - 3000);
    q_part = 16'($signed($urandom_range(6000)) - 3000);
    return {q_part, i_part};
  endfunction

  function automatic int wrap(input int index);
    return ((index % WAVE_LENGTH) + WAVE_LENGTH) % WAVE_LENGTH;
  endfunction

  task automatic drive_reference();
    for (int chain = 0; chain < 8; chain++)
      ref_data[32*chain +: 32] = band_limited ? wave[chain][wrap(ref_edges)] : random_word();
    ref_valid = 8'hFF;
  endtask

  // The observation follows sw_chain as the receiver switch would, and carries
  // the reference of that chain delayed by its path delay in port samples.
  task automatic drive_observation();
    logic [31:0] word;
    word = band_limited ? wave[sw_chain][wrap(obs_edges - path_delay[sw_chain])] : random_word();
    obs_history[obs_edges % HISTORY] = word;
    obs_data = word;
    obs_valid = 1'b1;
  endtask

  initial begin
    wait (clocks_on);
    drive_reference();
    #(ref_phase);
    forever begin
      clk_ref = 1'b1;
      ref_edge_time[ref_edges % HISTORY] = $realtime;
      ref_edges++;
      #(STREAM_PERIOD / 2.0);
      clk_ref = 1'b0;
      check_ref_start();
      drive_reference();
      #(STREAM_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    drive_observation();
    #(obs_phase);
    forever begin
      clk_obs = 1'b1;
      obs_edge_time[obs_edges % HISTORY] = $realtime;
      obs_edges++;
      #(STREAM_PERIOD / 2.0);
      clk_obs = 1'b0;
      check_obs_start();
      drive_observation();
      #(STREAM_PERIOD / 2.0);
    end
  end

  // Band-limited reference, one table a chain: white noise through a
  // windowed-sinc low-pass at 0.3 of the sample rate, as in the reference
  // model's stimulus. The filter runs round the table, so the table repeats
  // every 1,024 samples, far beyond the sweep's lags.
  localparam int FILTER_HALF = 24;

  task automatic make_waves();
    real pi;
    real taps [2 * FILTER_HALF + 1];
    real noise_i [WAVE_LENGTH];
    real noise_q [WAVE_LENGTH];
    real out_i [WAVE_LENGTH];
    real out_q [WAVE_LENGTH];
    real power;
    real scale;
    int source;
    pi = 3.141592653589793;
    for (int tap = -FILTER_HALF; tap <= FILTER_HALF; tap++)
      taps[tap + FILTER_HALF] = (tap == 0 ? 0.6 : $sin(0.6 * pi * tap) / (pi * tap))
                                * (0.5 + 0.5 * $cos(pi * tap / (FILTER_HALF + 1)));
    for (int chain = 0; chain < 8; chain++) begin
      foreach (noise_i[index]) begin
        noise_i[index] = $urandom_range(20000) - 10000.0;
        noise_q[index] = $urandom_range(20000) - 10000.0;
      end
      power = 0.0;
      foreach (out_i[index]) begin
        out_i[index] = 0.0;
        out_q[index] = 0.0;
        foreach (taps[tap]) begin
          source = wrap(index - tap + FILTER_HALF);
          out_i[index] += taps[tap] * noise_i[source];
          out_q[index] += taps[tap] * noise_q[source];
        end
        power += out_i[index] * out_i[index] + out_q[index] * out_q[index];
      end
      scale = 2000.0 / $sqrt(power / (2.0 * WAVE_LENGTH));
      foreach (out_i[index])
        wave[chain][index] = {16'($rtoi(scale * out_q[index])), 16'($rtoi(scale * out_i[index]))};
    end
  endtask

  // Write-side starts, read from the write counters of both stream memories
  // (a read-only look inside the block). Sample 0 of a count is the word that
  // the side writes at index 0, taken at the port one edge before.
  int ref_start [$];
  int obs_start [$];
  realtime ref_start_time [$];
  realtime obs_start_time [$];

  task automatic check_ref_start();
    if (dut.u_ref_delay.u_restart.run === 1'b1 && dut.u_ref_delay.u_restart.write_index === 16'd0) begin
      ref_start.push_back(ref_edges - 1);
      ref_start_time.push_back(ref_edge_time[(ref_edges - 1) % HISTORY]);
    end
  endtask

  task automatic check_obs_start();
    if (dut.u_obs_fifo.u_restart.run === 1'b1 && dut.u_obs_fifo.u_restart.write_index === 16'd0) begin
      obs_start.push_back(obs_edges - 1);
      obs_start_time.push_back(obs_edge_time[(obs_edges - 1) % HISTORY]);
    end
  endtask

  function automatic int counts();
    return (ref_start.size() < obs_start.size()) ? ref_start.size() : obs_start.size();
  endfunction

  // Start of the reference count after the observation count, in samples
  function automatic real start_offset(input int count);
    return (ref_start_time[count] - obs_start_time[count]) / STREAM_PERIOD;
  endfunction

  // Register port, host side, as in the top-level testbench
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

  task automatic wait_restart(input string label);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[6])
        return;
    end
    fail($sformatf("%s: STATUS restart busy stays set (%08h)", label, status));
    finish_run();
  endtask

  // Switch events. Dwell d runs from the d-th rise of sw_settle, which is the
  // switch at its pair n_s.
  // Both monitors start at the core reset, because the outputs are random
  // before it in a run from a random start state.
  bit core_reset_seen = 1'b0;
  realtime settle_rise [$];
  realtime settle_fall [$];
  int settle_chain [$];
  logic settle_before = 1'b0;

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 || !core_reset_seen) begin
      settle_before = 1'b0;
    end else begin
      if (sw_settle === 1'b1 && settle_before !== 1'b1) begin
        settle_rise.push_back($realtime);
        settle_chain.push_back(sw_chain);
      end
      if (sw_settle === 1'b0 && settle_before === 1'b1)
        settle_fall.push_back($realtime);
      settle_before = sw_settle;
    end
  end

  // Capture blocks
  //
  // Each block is traced to a count by its observation words: pair n of count
  // e holds the word taken at port edge obs_start[e] + n. A block takes the
  // dwell in which its first pair's observation reached the port. Blanks last
  // 64 pairs or more, so that is never in doubt.
  typedef struct {
    int chain;
    int serial;
    int first;
    logic [23:0] delay;
    int count;
    int dwell;
  } block_t;

  block_t blocks [$];
  event block_done;
  int block_word = -1;
  logic [63:0] header;
  logic [31:0] block_obs [256];

  function automatic int port_edge(input int count, input int first);
    int edge_index;
    edge_index = obs_start[count] + first;
    while (edge_index + 65536 < obs_edges)
      edge_index += 65536;
    return edge_index;
  endfunction

  function automatic bit block_matches(input int count, input int first);
    int edge_index;
    edge_index = port_edge(count, first);
    if (edge_index + 255 >= obs_edges || obs_edges - edge_index >= HISTORY)
      return 1'b0;
    for (int word = 0; word < 256; word++)
      if (obs_history[(edge_index + word) % HISTORY] !== block_obs[word])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic close_block();
    block_t block;
    realtime first_time;
    block.chain = header[50:48];
    block.serial = header[47:40];
    block.first = header[39:24];
    block.delay = header[23:0];
    block.count = -1;
    for (int count = obs_start.size() - 1; count >= 0 && count >= obs_start.size() - 3; count--)
      if (block_matches(count, block.first)) begin
        block.count = count;
        break;
      end
    if (block.count < 0) begin
      fail($sformatf("block %0d (first pair %0d): its observation words match no run of port samples",
                     block.serial, block.first));
      block.dwell = -1;
    end else begin
      first_time = obs_edge_time[port_edge(block.count, block.first) % HISTORY];
      block.dwell = 0;
      foreach (settle_rise[switch_index])
        if (settle_rise[switch_index] < first_time)
          block.dwell = switch_index + 1;
    end
    if (block.serial != (blocks.size() == 0 ? 0 : (blocks[$].serial + 1) % 256))
      fail($sformatf("block sequence %0d follows %0d blocks", block.serial, blocks.size()));
    blocks.push_back(block);
    -> block_done;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 || !core_reset_seen) begin
      block_word = -1;
    end else if (cap_valid === 1'b1 && cap_ready === 1'b1) begin
      if (block_word < 0) begin
        if (cap_data[63:56] !== 8'hA5 || cap_data[55:51] !== 5'h0)
          fail($sformatf("capture header expected, got %016h", cap_data));
        header = cap_data;
        block_word = 0;
      end else begin
        block_obs[block_word] = cap_data[63:32];
        block_word++;
        if (block_word == 256) begin
          block_word = -1;
          close_block();
        end
      end
    end
  end

  // Finds the first block of a dwell and count, waiting for it up to a time limit
  task automatic first_block(input int dwell, input int count, input realtime limit, output int found);
    realtime deadline;
    deadline = $realtime + limit;
    found = -1;
    while (found < 0) begin
      foreach (blocks[index])
        if (found < 0 && blocks[index].dwell == dwell && blocks[index].count == count)
          found = index;
      if (found < 0) begin
        if ($realtime > deadline)
          return;
        // nested, so that disable fork leaves the watchdog alone
        fork
          begin
            fork
              @(block_done);
              #(1000.0);
            join_any
            disable fork;
          end
        join
      end
    end
  endtask

  // Blocks of one dwell and count from the first one on must follow each other
  // pair for pair, and the pairs left when the dwell ends at n_s must not fill
  // a block, since only the partly filled bank is dropped at a switch.
  task automatic check_contiguous(input string label, input int start, input int switch_pair);
    int last;
    int blocks_seen;
    last = blocks[start].first;
    blocks_seen = 1;
    for (int index = start + 1; index < blocks.size(); index++) begin
      if (blocks[index].dwell != blocks[start].dwell || blocks[index].count != blocks[start].count)
        continue;
      if (blocks[index].first != ((last + 256) % 65536))
        fail($sformatf("%s: block at pair %0d follows the block at %0d", label, blocks[index].first, last));
      last = blocks[index].first;
      blocks_seen++;
    end
    if (switch_pair - (last + 256) < 0 || switch_pair - (last + 256) >= 256)
      fail($sformatf("%s: last block at pair %0d, dwell ends at %0d", label, last, switch_pair));
    $display("%s: %0d blocks from pair %0d to %0d, dwell ends at pair %0d", label, blocks_seen,
             blocks[start].first, last + 255, switch_pair);
  endtask

  // Power-up: every reset low for 5 clk_cfg cycles with all clocks running
  task automatic power_up();
    logic [31:0] value;
    #1;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(5.0 * CFG_PERIOD);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_cfg_n = 1'b1;
    reg_read(REG_ID, value);
    if (value !== BLOCK_ID)
      fail($sformatf("ID reads %08h", value));
    wait_restart("power-up");
    if (counts() == 0) begin
      fail("no write-side start seen after the power-up restart");
      finish_run();
    end
  endtask

  // Four-tap Lagrange table, window one sample behind D
  task automatic load_table();
    real t;
    real weights [4];
    int coefficients [4];
    for (int phase = 0; phase < 64; phase++) begin
      t = 1.0 + phase / 64.0;
      weights[0] = -(t - 1.0) * (t - 2.0) * (t - 3.0) / 6.0;
      weights[1] = t * (t - 2.0) * (t - 3.0) / 2.0;
      weights[2] = -t * (t - 1.0) * (t - 3.0) / 2.0;
      weights[3] = t * (t - 1.0) * (t - 2.0) / 6.0;
      foreach (weights[tap])
        coefficients[tap] = $rtoi($floor(weights[tap] * 256.0 + 0.5));
      reg_write(REG_COEF_ADDR, phase);
      reg_write(REG_COEF_LO, {6'h0, 10'(coefficients[1]), 6'h0, 10'(coefficients[0])});
      reg_write(REG_COEF_HI, {6'h0, 10'(coefficients[3]), 6'h0, 10'(coefficients[2])});
      reg_write(REG_COEF_CMD, 32'h1);
    end
  endtask

  task automatic wait_rises(input int rises);
    wait (settle_rise.size() >= rises);
  endtask

  task automatic wait_falls(input int falls);
    wait (settle_fall.size() >= falls);
  endtask

  task automatic pulse_reset(input bit reference);
    if (reference)
      rst_ref_n = 1'b0;
    else
      rst_obs_n = 1'b0;
    #(4.0 * STREAM_PERIOD);
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
  endtask

  // Restart in a dwell
  //
  // One chain, no tracker and no acquisition, so D stays at the integer part of
  // COLD_DELAY through every dwell. After a restart both counts start at 0 and
  // the first pair whose window holds only words written after it is
  // D + 3 + max(K - 1, c + 2) (Stream restart, Load and restart).
  localparam int DELAYS [5] = '{2, 3, 4, 6, 12};
  localparam int RESTARTS = 3;
  localparam int TEST1_DWELL = 6000;
  localparam int TEST1_BLANK = 64;

  task automatic restart_first_pair();
    int delay;
    int chain;
    int mu;
    int expected;
    int found;
    int next_found;
    int count;
    int switch_pair;
    int checked;
    int wait_pairs;
    logic [13:0] cold;
    bit reference;
    real offset;
    string label;

    delay = DELAYS[(seed - 1) % 5];
    cold = (delay << 6) | ($urandom % 64);
    chain = $urandom % 8;
    mu = 3 + $urandom % 3;
    expected = delay + 3 + REACH;
    $display("restart_first_pair: chain %0d, D %0d, K %0d, MU %0d, clk_core %0.3f ns", chain, delay, EQ_TAPS, mu,
             core_period);

    power_up();
    load_table();
    reg_write(REG_CHAIN_MASK, 32'h1 << chain);
    reg_write(REG_COLD_DELAY, cold);
    reg_write(REG_DWELL, TEST1_DWELL);
    reg_write(REG_BLANK, TEST1_BLANK);
    reg_write(REG_STEP, 32'h640C0400 | mu);
    reg_write(REG_VALID, 32'h0);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_LMS | CTRL_CAPTURE);

    checked = 0;
    reference = seed % 2;
    for (int restart = 0; restart < RESTARTS; restart++) begin
      // a dwell from the second switch on, somewhere after its first block
      wait_rises(restart + 2);
      wait_falls(restart + 2);
      first_block(restart + 2, counts() - 1, 20000.0, found);
      if (found < 0) begin
        fail($sformatf("dwell %0d: no block before the restart", restart + 2));
        finish_run();
      end
      wait_pairs = $urandom_range(2000);
      #(wait_pairs * STREAM_PERIOD);

      label = $sformatf("restart %0d by %s, D %0d", restart + 1, reference ? "rst_ref_n" : "rst_obs_n", delay);
      count = counts();
      pulse_reset(reference);
      wait (counts() > count);
      count = counts() - 1;
      offset = start_offset(count);

      // first block of the new counts
      first_block(restart + 2, count, 20000.0, found);
      if (found < 0) begin
        fail($sformatf("%s: no block after the restart in its dwell", label));
        finish_run();
      end
      // The counts may start up to two samples apart (Stream restart). A pair
      // forms once its observation sample is in, and the newest word of its
      // window, reference sample n - D, is written by then unless the
      // reference count lags by more than D samples, which would spoil every
      // pair and not only the first. With D of 2 or more no such offset
      // explains a later first pair, so the first block must be exactly at
      // the expected pair, and the offset is held to the two samples.
      if (offset < -2.0 || offset > 2.0)
        fail($sformatf("%s: reference count starts %+0.2f samples after the observation count", label, offset));
      if (blocks[found].first != expected)
        fail($sformatf("%s: first block at pair %0d, expected %0d (reference count %+0.2f samples after)",
                       label, blocks[found].first, expected, offset));
      if (blocks[found].chain != chain || blocks[found].delay !== 24'(cold) << 10)
        fail($sformatf("%s: block header names chain %0d and delay %06h", label, blocks[found].chain,
                       blocks[found].delay));
      $display("%s: first block at pair %0d, expected %0d, reference count starts %+0.2f samples after the observation count",
               label, blocks[found].first, expected, offset);

      // The next dwell's first block fixes n_s of this one, since D is short
      // and the blank's end rules (Switch sequence step 4).
      wait_rises(restart + 3);
      wait_falls(restart + 3);
      first_block(restart + 3, count, 20000.0, next_found);
      if (next_found < 0) begin
        fail($sformatf("%s: no block in the next dwell", label));
        finish_run();
      end
      switch_pair = blocks[next_found].first - TEST1_BLANK;
      check_contiguous(label, found, switch_pair);
      checked++;
      reference = !reference;
    end
    if (checked == 0)
      fail("no restart was checked");
    $display("restart_first_pair: %0d restarts checked", checked);
  endtask

  // Cold loads
  //
  // Two chains take turns, each loaded cold: VALID is cleared and COLD_DELAY
  // set for the incoming chain in every dwell. The chain with the short delay
  // is the lower one, so it comes first after the enable. Its windows fill
  // inside the blank, so its first block is at n_s + BLANK, which fixes n_s of
  // the first switch. Every later switch comes DWELL pairs after the end of
  // the blank before it (Switch sequence), and its first adapting pair is the
  // later of n_s + BLANK and S + D + 3 + max(K - 1, c + 2), with S = n_s + 16
  // (step 4).
  localparam int LOADS = 8;
  localparam int TEST2_DWELL = 1500;
  localparam int LONG_DELAYS [4] = '{60, 150, 150, 60};
  localparam int LONG_BLANKS [4] = '{64, 64, 200, 100};
  localparam int SHORT_BLANKS [4] = '{64, 64, 100, 64};

  function automatic int later(input int first, input int second);
    return first > second ? first : second;
  endfunction

  task automatic load_first_pair();
    int chains [2];
    int delays [LOADS + 1];
    logic [13:0] colds [LOADS + 1];
    int blanks [LOADS + 1];
    int switch_pair [LOADS + 2];
    int found [LOADS + 1];
    int expected;
    int mu;
    int count;
    realtime lead;
    string label;

    chains[0] = $urandom % 4;
    chains[1] = 4 + $urandom % 4;
    mu = 3 + $urandom % 3;
    for (int dwell = 1; dwell <= LOADS; dwell++) begin
      delays[dwell] = dwell % 2 ? 2 + $urandom % 5 : LONG_DELAYS[(dwell / 2 - 1) % 4];
      colds[dwell] = (delays[dwell] << 6) | ($urandom % 64);
      blanks[dwell] = dwell % 2 ? SHORT_BLANKS[(dwell / 2) % 4] : LONG_BLANKS[(dwell / 2 - 1) % 4];
    end
    $display("load_first_pair: chains %0d and %0d, K %0d, MU %0d, clk_core %0.3f ns", chains[0], chains[1],
             EQ_TAPS, mu, core_period);

    power_up();
    load_table();
    reg_write(REG_CHAIN_MASK, (32'h1 << chains[0]) | (32'h1 << chains[1]));
    reg_write(REG_COLD_DELAY, colds[1]);
    reg_write(REG_DWELL, TEST2_DWELL);
    reg_write(REG_BLANK, blanks[1]);
    reg_write(REG_STEP, 32'h640C0400 | mu);
    reg_write(REG_VALID, 32'h0);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_LMS | CTRL_CAPTURE);
    count = counts() - 1;

    // settings for the next load, written once the blank has ended
    for (int dwell = 1; dwell <= LOADS; dwell++) begin
      wait_rises(dwell);
      if (settle_chain[dwell - 1] != chains[(dwell - 1) % 2])
        fail($sformatf("switch %0d selects chain %0d, expected %0d", dwell, settle_chain[dwell - 1],
                       chains[(dwell - 1) % 2]));
      wait_falls(dwell);
      if (dwell < LOADS) begin
        reg_write(REG_COLD_DELAY, colds[dwell + 1]);
        reg_write(REG_VALID, 32'h0);
        reg_write(REG_BLANK, blanks[dwell + 1]);
      end
      first_block(dwell, count, 20000.0, found[dwell]);
      if (found[dwell] < 0) begin
        fail($sformatf("dwell %0d: no block", dwell));
        finish_run();
      end
    end
    wait_rises(LOADS + 1);
    #(2000.0);

    switch_pair[1] = blocks[found[1]].first - blanks[1];
    for (int dwell = 1; dwell <= LOADS; dwell++) begin
      switch_pair[dwell + 1] = switch_pair[dwell] + blanks[dwell] + TEST2_DWELL;
      expected = later(switch_pair[dwell] + blanks[dwell],
                       switch_pair[dwell] + SWITCH_LEAD + delays[dwell] + 3 + REACH);
      lead = settle_rise[dwell - 1] - obs_edge_time[port_edge(count, switch_pair[dwell]) % HISTORY];
      label = $sformatf("load %0d, chain %0d, D %0d, BLANK %0d", dwell, chains[(dwell - 1) % 2], delays[dwell],
                        blanks[dwell]);
      if (blocks[found[dwell]].first != expected)
        fail($sformatf("%s: first block at pair %0d, expected %0d (n_s %0d)", label, blocks[found[dwell]].first,
                       expected, switch_pair[dwell]));
      // A write side holds a sample one clock before writing it, so the pair
      // n_s cannot form within one period of its port edge.
      if (lead < STREAM_PERIOD)
        fail($sformatf("%s: sw_settle rose %0.1f ns after the port took sample n_s %0d", label, lead,
                       switch_pair[dwell]));
      if (blocks[found[dwell]].chain != chains[(dwell - 1) % 2] || blocks[found[dwell]].delay !== 24'(colds[dwell]) << 10)
        fail($sformatf("%s: block header names chain %0d and delay %06h", label, blocks[found[dwell]].chain,
                       blocks[found[dwell]].delay));
      $display("%s: n_s %0d, first block at pair %0d, expected %0d%s, sw_settle rose %0.1f ns after sample n_s",
               label, switch_pair[dwell], blocks[found[dwell]].first, expected, dwell == 1 ? " (fixes n_s)" : "",
               lead);
      check_contiguous(label, found[dwell], switch_pair[dwell + 1]);
    end
  endtask

  // Delay acquisition
  //
  // The first chain loads cold at COLD_DELAY 0x249B (146.42) without the
  // sweep. The second loads cold with acquisition on, so its sweep's step 0
  // moves the window from about 146 to D = 2. Its observation is its reference
  // delayed by 180 port samples, and phase 0 of the table passes the word one
  // sample behind D alone, so the lag of the peak is exact.
  localparam int SWEEP_DELAY = 180;
  localparam int TEST3_DWELL = 1000;
  localparam int TEST3_BLANK = 64;
  localparam logic [13:0] COLD_BEFORE = 14'h249B;
  localparam logic [13:0] COLD_SWEPT = 14'h2480;

  task automatic sweep_lock();
    int chains [2];
    int count;
    int found;
    int first_switch;
    int sweep_switch;
    int steps;
    int step_end;
    int adapt_pair;
    int lag;
    logic [23:0] expected_delay;
    logic [31:0] value;

    chains[0] = $urandom % 4;
    chains[1] = 4 + $urandom % 4;
    $display("sweep_lock: chain %0d at COLD_DELAY %04h, then chain %0d swept, K %0d, clk_core %0.3f ns", chains[0],
             COLD_BEFORE, chains[1], EQ_TAPS, core_period);

    power_up();
    load_table();
    reg_write(REG_CHAIN_MASK, (32'h1 << chains[0]) | (32'h1 << chains[1]));
    reg_write(REG_COLD_DELAY, COLD_BEFORE);
    reg_write(REG_DWELL, TEST3_DWELL);
    reg_write(REG_BLANK, TEST3_BLANK);
    reg_write(REG_STEP, 32'h640C0404);
    reg_write(REG_VALID, 32'h0);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_LMS | CTRL_CAPTURE);
    count = counts() - 1;

    // The first chain's delay is far past the blank, so its first block is at
    // S + D + 3 + max(K - 1, c + 2) (Switch sequence step 4).
    wait_rises(1);
    wait_falls(1);
    reg_write(REG_COLD_DELAY, COLD_SWEPT);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_LMS | CTRL_CAPTURE | CTRL_ACQUIRE);
    first_block(1, count, 20000.0, found);
    if (found < 0) begin
      fail("no block of the first chain");
      finish_run();
    end
    first_switch = blocks[found].first - (SWITCH_LEAD + (COLD_BEFORE >> 6) + 3 + REACH);
    sweep_switch = first_switch + TEST3_BLANK + TEST3_DWELL;
    $display("sweep_lock: first chain's block at pair %0d, so its switch at %0d and the sweep's at %0d",
             blocks[found].first, first_switch, sweep_switch);

    // Sweep timeline (Delay acquisition, Steps and Decision). Step 0 is usable
    // from the blank's end, every step sums 64 K pairs, and the next one
    // starts 16 + max(K - 1, c + 2) pairs after its last.
    steps = 244 / EQ_TAPS + 1;
    step_end = sweep_switch + TEST3_BLANK + 64 * EQ_TAPS - 1;
    for (int step = 1; step < steps; step++)
      step_end = step_end + 16 + REACH + 64 * EQ_TAPS - 1;
    adapt_pair = step_end + 16 + 16 + REACH;

    // The peak lies at the lag whose filter word is the observation's own
    // reference word, counted in samples of both counts.
    lag = SWEEP_DELAY - (obs_start[count] - ref_start[count]) - 1;
    expected_delay = 24'(lag - CENTRE) << 16;

    first_block(2, count, 400000.0, found);
    if (found < 0) begin
      reg_read(REG_STATUS, value);
      fail($sformatf("no block after the sweep, STATUS %08h", value));
      finish_run();
    end
    if (blocks[found].first != adapt_pair || blocks[found].delay !== expected_delay ||
        blocks[found].chain != chains[1])
      fail($sformatf("sweep: first block at pair %0d with delay %06h on chain %0d, expected %0d with %06h on %0d",
                     blocks[found].first, blocks[found].delay, blocks[found].chain, adapt_pair, expected_delay,
                     chains[1]));
    $display("sweep: %0d steps, first block at pair %0d with delay %06h, expected %0d with %06h (peak lag %0d)",
             steps, blocks[found].first, blocks[found].delay, adapt_pair, expected_delay, lag);

    reg_read(REG_STATUS, value);
    if (value[7] || value[24 + chains[1]])
      fail($sformatf("sweep: STATUS %08h after the lock", value));
    reg_read(REG_DELAY, value);
    if (value[23:0] !== expected_delay)
      fail($sformatf("sweep: DELAY reads %06h, expected %06h", value[23:0], expected_delay));
    $display("sweep: DELAY reads %06h", value[23:0]);
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    void'($urandom(seed));
    core_phase = $urandom_range(999) * core_period / 1000.0;
    ref_phase = $urandom_range(999) * STREAM_PERIOD / 1000.0;
    obs_phase = $urandom_range(999) * STREAM_PERIOD / 1000.0;
    cfg_phase = $urandom_range(999) * CFG_PERIOD / 1000.0;
    $display("test %s, seed %0d, K %0d, clk_core %0.3f ns, phases core %0.3f ref %0.3f obs %0.3f cfg %0.3f ns",
             test_name, seed, EQ_TAPS, core_period, core_phase, ref_phase, obs_phase, cfg_phase);
    fork
      begin
        #3ms;
        fail("watchdog: the test did not finish in 3 ms");
        finish_run();
      end
    join_none
    if (test_name == "sweep_lock") begin
      make_waves();
      band_limited = 1'b1;
      foreach (path_delay[chain])
        path_delay[chain] = SWEEP_DELAY;
    end
    clocks_on = 1'b1;

    case (test_name)
      "restart_first_pair": restart_first_pair();
      "load_first_pair": load_first_pair();
      "sweep_lock": sweep_lock();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
