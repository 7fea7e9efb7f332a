// Self-checking top-level testbench of lestes_orx, driven by the cases in tests/cases
`timescale 1ns/1ps

module lestes_orx_tb;

  localparam int PERIOD = 512;
  localparam int RING = 4096;
  localparam real STREAM_HALF = 4.069;
  localparam real CFG_HALF = 20.0;
  localparam int CFG_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;

  // Operation codes written by model/make_cases.py
  localparam byte OP_RUN = 8'h01;
  localparam byte OP_WRITE = 8'h02;
  localparam byte OP_READ = 8'h03;
  localparam byte OP_MASK = 8'h04;
  localparam byte OP_STATE = 8'h05;
  localparam byte OP_LOOP_NEAR = 8'h06;
  localparam byte OP_TAP_NEAR = 8'h07;
  localparam byte OP_READY = 8'h08;
  localparam byte OP_SWITCH_SEEN = 8'h09;
  localparam byte OP_GAP_REF = 8'h0A;
  localparam byte OP_GAP_OBS = 8'h0B;
  localparam byte OP_MUTE = 8'h0C;
  localparam byte OP_VALID_FROM = 8'h0D;
  localparam byte OP_CALL = 8'h0E;
  localparam byte OP_CAPTURE_WAIT = 8'h0F;
  localparam byte OP_STAT_CHECK = 8'h10;
  localparam byte OP_SYNC = 8'h11;
  localparam byte OP_LENIENT = 8'h12;
  localparam byte OP_STRICT = 8'h13;
  localparam byte OP_FREE = 8'h14;
  localparam byte OP_WAIT_SETTLE = 8'h15;
  localparam byte OP_DELAY_NEAR = 8'h16;
  localparam byte OP_REF_IDLE = 8'h17;
  localparam byte OP_STOPPED_ACCESS = 8'h18;
  localparam byte OP_BRANCH = 8'h19;
  localparam byte OP_JUMP = 8'h1A;
  localparam byte OP_WRITE_AT = 8'h1B;
  localparam byte OP_CALL_WIDE = 8'h20;
  localparam byte OP_DELAY_FREE = 8'h21;
  localparam byte OP_PORT_CALL = 8'h1C;
  localparam byte OP_END = 8'hFF;

  localparam int CALL_RESET_CORE = 1;
  localparam int CALL_RESET_REF = 2;
  localparam int CALL_RESET_OBS = 3;
  localparam int CALL_RESET_CFG = 4;
  localparam int CALL_RESET_ALL = 5;
  localparam int CALL_SWEEP_CFG = 6;
  localparam int CALL_SWEEP_STREAM = 7;
  localparam int CALL_SWEEP_CORE = 8;
  localparam int CALL_ACCESS_TIMED = 9;
  localparam int CALL_HOLD_RESET = 10;
  localparam int CALL_RELEASE_RESET = 11;
  localparam int CALL_RESET_TIMED = 12;
  localparam int CALL_HOLD_FALL = 30;
  localparam int CALL_HOLD_RISE = 31;
  localparam int CALL_STOP_REF = 32;
  localparam int CALL_RESUME_REF = 33;
  localparam int CALL_ACQUIRE_END = 34;
  localparam int CALL_STOP_OBS = 35;
  localparam int CALL_RESUME_OBS = 36;
  localparam int CALL_PORT_CORE_SWEEP = 20;
  localparam int CALL_PORT_CORE_FIRST = 21;
  localparam int CALL_PORT_CFG_SWEEP = 22;
  localparam int CALL_PORT_HELD_CORE = 23;
  localparam int CALL_PORT_HELD_CFG = 24;
  localparam int CALL_STALE_RESETS = 25;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_STAT_PAIRS = 8'h0B;
  localparam logic [7:0] REG_STAT_CYCLES = 8'h0C;
  localparam logic [7:0] REG_DELAY = 8'h0D;
  localparam logic [7:0] REG_COEF_ADDR = 8'h10;
  localparam logic [7:0] REG_STATE_ADDR = 8'h14;
  localparam logic [7:0] REG_STATE_LO = 8'h15;
  localparam logic [7:0] REG_STATE_HI = 8'h16;
  localparam logic [7:0] REG_STATE_CMD = 8'h17;
  localparam logic [31:0] BLOCK_ID = 32'h4C4F5201;

  // Clocks and resets
  real core_half = 3.636;
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic clk_ref;
  logic clk_obs;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // Ports
  logic [255:0] ref_data = '0;
  logic [7:0] ref_valid = '0;
  logic [31:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic [63:0] cap_data;
  logic cap_valid;
  logic cap_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [2:0] sw_chain;
  logic sw_settle;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lestes_orx dut (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files. A run may name several cases, separated by commas, which run
  // one after another with all four resets between them.
  string test_list = "workload";
  string test_name = "workload";
  int seed = 1;
  logic [63:0] ops [0:8191];
  logic [63:0] expected [0:65535];
  logic [31:0] reference_table [0:8*PERIOD-1];
  logic [31:0] observation_table [0:8*PERIOD-1];

  // Results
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
    forever
      #1000;
  endtask

  always #(core_half) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // Stream clocks and stimulus
  //
  // clk_ref and clk_obs are one waveform, so both write sides leave a restart
  // on the same edge. The streams can be paused between samples, which lets
  // the host act at an exact pair index. The last sample taken before a pause
  // waits in the input registers, so its pair is the first one formed after
  // an access made during the pause.
  //
  // Either sample clock can also be held low alone for whole samples, while
  // the DFE or the ADC behind it runs on. That side misses the samples, and
  // its count falls behind by ref_lag or obs_lag until the next restart.
  // Valid windows and the observation ring follow each side's own count, as
  // the block numbers its samples, and pauses fall at a pair index.
  bit stream_go = 1'b0;
  bit streams_paused = 1'b1;
  bit index_known = 1'b0;
  int next_index = 0;
  int last_index = -1;
  int sample_count = 0;
  int stop_at = -1;
  int valid_from = 32'h7FFFFFFF;
  int gap_start [2][$];
  int gap_length [2][$];
  int mute_chain [$];
  int mute_start [$];
  int mute_length [$];
  logic [7:0] idle_chains [$];
  int idle_start [$];
  int idle_length [$];
  logic [2:0] rf_chain = '0;
  logic [31:0] obs_ring [0:RING-1];
  int obs_ring_index [0:RING-1];
  int obs_ring_number [0:RING-1];
  logic [2:0] obs_ring_chain [0:RING-1];
  int obs_ring_dwell [0:RING-1];
  int switch_count = 0;
  bit ref_stopped = 1'b0;
  bit obs_stopped = 1'b0;
  int ref_stop_left = 0;
  int obs_stop_left = 0;
  int ref_lag = 0;
  int obs_lag = 0;

  assign clk_ref = clk_stream & ~ref_stopped;
  assign clk_obs = clk_stream & ~obs_stopped;

  function automatic int pair_lag();
    return ref_lag > obs_lag ? ref_lag : obs_lag;
  endfunction

  function automatic bit in_gap(input int stream, input int index);
    for (int i = 0; i < gap_start[stream].size(); i++)
      if (index >= gap_start[stream][i] && index < gap_start[stream][i] + gap_length[stream][i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit muted(input int chain, input int index);
    for (int i = 0; i < mute_chain.size(); i++)
      if (mute_chain[i] == chain && index >= mute_start[i] && index < mute_start[i] + mute_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Reference valid held low on some chains only
  function automatic bit ref_idle(input int chain, input int index);
    for (int i = 0; i < idle_chains.size(); i++)
      if (idle_chains[i][chain] && index >= idle_start[i] && index < idle_start[i] + idle_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] stored(input logic [31:0] word, input logic valid);
    if (!valid)
      return 32'h0000_8000;
    if (word[15:0] == 16'h8000)
      word[15:0] = 16'h8001;
    if (word[31:16] == 16'h8000)
      word[31:16] = 16'h8001;
    return word;
  endfunction

  task automatic drive_samples();
    int slot;
    int reference_index;
    int observation_index;
    slot = next_index % PERIOD;
    reference_index = next_index - ref_lag;
    observation_index = next_index - obs_lag;
    for (int chain = 0; chain < 8; chain++) begin
      if (index_known && reference_index >= valid_from && !in_gap(0, reference_index) &&
          !ref_idle(chain, reference_index)) begin
        ref_valid[chain] = 1'b1;
        ref_data[32*chain +: 32] = reference_table[chain*PERIOD + slot];
      end else begin
        ref_valid[chain] = 1'b0;
        ref_data[32*chain +: 32] = $urandom;
      end
    end
    if (index_known && observation_index >= valid_from && !in_gap(1, observation_index)) begin
      obs_valid = 1'b1;
      obs_data = muted(rf_chain, observation_index) ? 32'h0 : observation_table[rf_chain*PERIOD + slot];
    end else begin
      obs_valid = 1'b0;
      obs_data = $urandom;
    end
  endtask

  always begin
    wait (stream_go);
    #(STREAM_HALF);
    clk_stream = 1'b1;
    streams_paused = 1'b0;
    last_index = next_index;
    sample_count++;
    if (obs_stopped) begin
      obs_ring_index[sample_count % RING] = -1;
      obs_lag++;
    end else begin
      obs_ring[sample_count % RING] = stored(obs_data, obs_valid);
      obs_ring_index[sample_count % RING] = sample_count;
      obs_ring_number[sample_count % RING] = last_index - obs_lag;
      obs_ring_chain[sample_count % RING] = rf_chain;
      obs_ring_dwell[sample_count % RING] = switch_count;
    end
    rf_chain = sw_chain;
    if (ref_stopped)
      ref_lag++;
    #(STREAM_HALF);
    clk_stream = 1'b0;
    next_index++;
    ref_stopped = ref_stop_left > 0;
    if (ref_stopped)
      ref_stop_left--;
    obs_stopped = obs_stop_left > 0;
    if (obs_stopped)
      obs_stop_left--;
    drive_samples();
    if (next_index == stop_at) begin
      stream_go = 1'b0;
      streams_paused = 1'b1;
    end
  end

  task automatic drain();
    repeat (64) @(posedge clk_core);
  endtask

  task automatic run_to(input int index);
    int guard;
    if (next_index - pair_lag() > index) begin
      fail($sformatf("streams are already at %0d, past the pause at %0d", next_index - pair_lag(), index));
      return;
    end
    stop_at = index + pair_lag();
    if (next_index != stop_at)
      stream_go = 1'b1;
    guard = 0;
    while (stream_go) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000000) begin
        fail("streams did not reach the pause");
        finish_run();
      end
    end
    drain();
  endtask

  task automatic run_free();
    stop_at = -1;
    stream_go = 1'b1;
  endtask

  task automatic pause_here();
    if (stream_go) begin
      stop_at = next_index + 1;
      wait (!stream_go);
    end
    drain();
  endtask

  // Register port, host side
  int normal_cycles = 0;
  int last_cycles = 0;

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
      if (cycles > CFG_TIMEOUT) begin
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
      if (cycles > 2 * CFG_TIMEOUT) begin
        fail($sformatf("acknowledge for address %02h stays high", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
    last_cycles = cycles;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    if (last_cycles > normal_cycles)
      normal_cycles = last_cycles;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
    if (last_cycles > normal_cycles)
      normal_cycles = last_cycles;
  endtask

  task automatic state_read(input logic [8:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_STATE_ADDR, {23'h0, address});
    reg_write(REG_STATE_CMD, 32'h2);
    reg_read(REG_STATE_LO, low);
    reg_read(REG_STATE_HI, high);
    word = {high, low};
  endtask

  task automatic wait_restart();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[6])
        return;
    end
    fail("STATUS restart busy stays set");
  endtask

  // Capture checker
  //
  // In strict mode every block is compared with the next one that the model
  // expects, and its first pair must be the sample at which the model starts
  // it. In lenient mode (after a reset that the model cannot follow) a block
  // is checked for its form, its sequence number and for observation words
  // that follow the driven samples in order without repeats. In both modes
  // every pair must come from a sample taken on the header's chain, and in
  // strict mode from the same dwell as the block's first pair.
  int ready_mode = 0;
  bit strict = 1'b1;
  int expected_pointer = 0;
  int strict_blocks = 0;
  int lenient_blocks = 0;
  int block_word = -1;
  logic [63:0] header;
  logic [63:0] expected_header;
  bit expected_full;
  logic [63:0] running_signature;
  int block_sequence = 0;
  bit stall = 1'b0;
  logic [63:0] stall_data;
  int last_pair_index;
  bit offset_known = 1'b0;
  logic [15:0] index_offset;
  bit block_bad = 1'b0;
  int core_reset_cycles = 0;
  int idle_cycles = 0;
  int first_sample = -1;
  int block_dwell = 0;

  // After a stop that the block did not see, the pairs keep their indices but
  // the path delay has moved by the missed samples. Headers and pairs are then
  // held to the model's index pairing only, and the delay and the aligned
  // reference half are not compared.
  bit delay_free = 1'b0;

  // Samples taken up to the end of a stream reset or stop, and up to the read
  // that saw the restart over. Sample 0 of the new counts lies between them.
  bit restart_marked = 1'b0;
  bit restart_armed = 1'b0;
  int restart_release = 0;
  int restart_seen_over = 0;
  int restart_base = 0;

  function automatic int find_sample(input logic [31:0] word, input int previous);
    for (int index = previous + 1; index <= sample_count; index++)
      if (obs_ring_index[index % RING] == index && obs_ring[index % RING] == word)
        return index;
    return -1;
  endfunction

  // Latest sample that the bench numbered as number, or -1
  function automatic int find_number(input int number);
    for (int index = sample_count; index > sample_count - RING && index > 0; index--)
      if (obs_ring_index[index % RING] == index && obs_ring_number[index % RING] == number)
        return index;
    return -1;
  endfunction

  task automatic stream_restarted();
    offset_known = 1'b0;
  endtask

  task automatic capture_header(input logic [63:0] word);
    header = word;
    block_word = 0;
    block_bad = 1'b0;
    first_sample = -1;
    last_pair_index = sample_count - 3 * RING / 4;
    if (word[63:56] !== 8'hA5 || word[55:51] !== 5'b0) begin
      fail($sformatf("capture header %016h has a wrong tag", word));
      block_bad = 1'b1;
    end
    if (word[47:40] !== block_sequence[7:0])
      fail($sformatf("capture block sequence %0d, expected %0d", word[47:40], block_sequence[7:0]));
    if (strict) begin
      expected_header = expected[expected_pointer];
      if (expected_header[63:56] == 8'hFF) begin
        fail($sformatf("capture block %016h not expected by the model", word));
        block_bad = 1'b1;
        return;
      end
      expected_full = expected_header[63:56] == 8'hB1;
      expected_pointer++;
      running_signature = '0;
      first_sample = find_number(expected_header[47:24]);
      if (first_sample < 0) begin
        fail($sformatf("block %0d: sample %0d, where the model starts it, is not among the recent samples",
                       strict_blocks, expected_header[47:24]));
        block_bad = 1'b1;
      end else begin
        last_pair_index = first_sample - 1;
      end
      if (word[50:48] !== expected_header[50:48])
        fail($sformatf("block %0d: chain %0d, expected %0d", strict_blocks, word[50:48], expected_header[50:48]));
      if (!delay_free && word[23:0] !== expected_header[23:0])
        fail($sformatf("block %0d: delay %06h, expected %06h", strict_blocks, word[23:0], expected_header[23:0]));
      if (restart_armed && first_sample >= 0 && expected_header[47:24] >= restart_base) begin
        restart_armed = 1'b0;
        check_pair_zero(first_sample - int'(word[39:24]));
      end
      if (!offset_known) begin
        index_offset = word[39:24] - expected_header[39:24];
        offset_known = 1'b1;
      end else if (word[39:24] - expected_header[39:24] != index_offset) begin
        fail($sformatf("block %0d: pair index %04h is not consistent with earlier blocks", strict_blocks, word[39:24]));
      end
    end
  endtask

  task automatic capture_pair(input logic [63:0] word);
    int index;
    logic [63:0] want;
    index = find_sample(word[63:32], last_pair_index);
    if (index < 0 && !block_bad) begin
      fail($sformatf("block word %0d: observation %08h was not driven after the previous pair", block_word, word[63:32]));
      block_bad = 1'b1;
    end
    if (index >= 0 && !block_bad) begin
      if (block_word == 0 && first_sample >= 0 && index != first_sample) begin
        fail($sformatf("block %0d: first pair is sample %0d, the model pairs it with sample %0d",
                       strict_blocks, obs_ring_number[index % RING], obs_ring_number[first_sample % RING]));
        block_bad = 1'b1;
      end
      if (block_word == 0)
        block_dwell = obs_ring_dwell[index % RING];
      if (obs_ring_chain[index % RING] !== header[50:48]) begin
        fail($sformatf("block word %0d: sample %0d was taken on chain %0d, the header gives chain %0d",
                       block_word, obs_ring_number[index % RING], obs_ring_chain[index % RING], header[50:48]));
        block_bad = 1'b1;
      end
      if (strict && obs_ring_dwell[index % RING] != block_dwell) begin
        fail($sformatf("block %0d word %0d: sample %0d is from another dwell than the block's first pair",
                       strict_blocks, block_word, obs_ring_number[index % RING]));
        block_bad = 1'b1;
      end
      if (strict && delay_free && first_sample >= 0 &&
          obs_ring_number[index % RING] != obs_ring_number[first_sample % RING] + block_word) begin
        fail($sformatf("block %0d word %0d: sample %0d, where the model pairs sample %0d",
                       strict_blocks, block_word, obs_ring_number[index % RING],
                       obs_ring_number[first_sample % RING] + block_word));
        block_bad = 1'b1;
      end
    end
    if (index >= 0)
      last_pair_index = index;
    if (strict && expected_full) begin
      want = expected[expected_pointer];
      expected_pointer++;
    end
    if (strict && !block_bad && !delay_free) begin
      if (expected_full) begin
        if (word !== want) begin
          fail($sformatf("block %0d word %0d: %016h, model %016h", strict_blocks, block_word, word, want));
          block_bad = 1'b1;
        end
      end else begin
        running_signature = {running_signature[62:0], running_signature[63]} ^ word;
      end
    end
    block_word++;
    if (block_word == 256) begin
      if (strict) begin
        if (!expected_full) begin
          if (!block_bad && !delay_free && running_signature !== expected[expected_pointer])
            fail($sformatf("block %0d (chain %0d): signature differs from the model", strict_blocks, header[50:48]));
          expected_pointer++;
        end
        strict_blocks++;
      end else begin
        lenient_blocks++;
      end
      block_sequence++;
      block_word = -1;
    end
  endtask

  always @(negedge clk_core) begin
    case (ready_mode)
      0: cap_ready <= 1'b0;
      1: cap_ready <= ($urandom % 100) < 96;
      default: cap_ready <= 1'b1;
    endcase
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 3 && cap_valid === 1'b1)
        fail("cap_valid high during the core reset");
      block_word = -1;
      block_sequence = 0;
      stall = 1'b0;
      offset_known = 1'b0;
    end else begin
      core_reset_cycles = 0;
      if (stall && (cap_valid !== 1'b1 || cap_data !== stall_data))
        fail("cap_valid or cap_data changed while cap_ready was low");
      stall = check_outputs && cap_valid === 1'b1 && cap_ready === 1'b0;
      stall_data = cap_data;
      idle_cycles = cap_valid === 1'b1 ? 0 : idle_cycles + 1;
      if (check_outputs && cap_valid === 1'b1 && cap_ready === 1'b1) begin
        if (block_word < 0)
          capture_header(cap_data);
        else
          capture_pair(cap_data);
      end
    end
  end

  // Switch monitor
  //
  // Every sw_settle edge is seen at the port some samples after the pair that
  // caused it, and that lag is the same for every edge of a run within one
  // sample, because the core and stream clocks are asynchronous. An edge seen
  // while the stream clocks are paused gives no lag: a switch that starts
  // during a pause raises sw_settle before the sample of its first pair n_s
  // is written. Such a blank is checked through the lag of its fall, and one
  // that starts while the streams run is also measured from edge to edge.
  int rise_index [$];
  int rise_chain [$];
  bit rise_paused [$];
  int fall_index [$];
  bit fall_paused [$];
  bit rise_restarted [$];
  int blank_length [$];
  int blank_expected [$];
  int pair_expected [$];
  bit settle_seen = 1'b0;
  int switches_checked = 0;
  int lag_low = 0;
  int lag_high = -1;

  task automatic check_lag(input int record, input string edge_name, input int pair, input int lag);
    if (lag_low <= lag_high && (lag > lag_low + 1 || lag < lag_high - 1))
      fail($sformatf("switch %0d: sw_settle %s %0d samples after pair %0d, other edges of this run %0d to %0d",
                     record, edge_name, lag, pair, lag_low, lag_high));
    if (lag_low > lag_high) begin
      lag_low = lag;
      lag_high = lag;
    end else if (lag < lag_low) begin
      lag_low = lag;
    end else if (lag > lag_high) begin
      lag_high = lag;
    end
  endtask

  task automatic check_blank(input int record);
    int pair;
    int blank;
    pair = pair_expected[record];
    blank = blank_expected[record];
    if (pair < 0 || fall_index[record] < 0)
      return;
    // A stream restart in the blank renumbers the samples, so only the rise is measured
    if (!rise_paused[record]) begin
      if (!rise_restarted[record] && (blank_length[record] < blank - 1 || blank_length[record] > blank + 1))
        fail($sformatf("switch %0d: blank of %0d samples, expected %0d", record, blank_length[record], blank));
      check_lag(record, "rose", pair - 1, rise_index[record] - (pair - 1));
    end
    if (!fall_paused[record] && !rise_restarted[record])
      check_lag(record, "fell", pair + blank - 1, fall_index[record] - (pair + blank - 1));
  endtask

  task automatic settle_fell(input int record);
    fall_index[record] = last_index;
    fall_paused[record] = streams_paused;
    blank_length[record] = last_index - rise_index[record];
    if (rise_paused[record])
      $display("switch %0d to chain %0d: sw_settle high from sample %0d, during a pause, for %0d samples",
               record, rise_chain[record], rise_index[record], blank_length[record]);
    else
      $display("switch %0d to chain %0d: sw_settle high from sample %0d for %0d samples",
               record, rise_chain[record], rise_index[record], blank_length[record]);
    check_blank(record);
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (settle_seen) begin
        blank_length[$] = -2;
        fall_index[$] = -2;
      end
      settle_seen = 1'b0;
    end else if (!check_outputs) begin
      settle_seen = 1'b0;
    end else if (sw_settle === 1'b1 && (!settle_seen || sw_chain !== rise_chain[$])) begin
      if (settle_seen)
        settle_fell(rise_index.size() - 1);
      settle_seen = 1'b1;
      switch_count++;
      rise_index.push_back(last_index);
      rise_chain.push_back(sw_chain);
      rise_paused.push_back(streams_paused);
      fall_index.push_back(-1);
      fall_paused.push_back(1'b0);
      rise_restarted.push_back(1'b0);
      blank_length.push_back(-1);
      blank_expected.push_back(-1);
      pair_expected.push_back(-1);
    end else if (sw_settle === 1'b0 && settle_seen) begin
      settle_seen = 1'b0;
      settle_fell(rise_index.size() - 1);
    end
  end

  task automatic switch_seen(input int field, input int pair);
    int record;
    int guard;
    record = switches_checked;
    switches_checked++;
    guard = 0;
    while (rise_index.size() <= record) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("switch at pair %0d never raised sw_settle", pair));
        return;
      end
    end
    if (rise_index[record] < pair - 1 || rise_index[record] > pair + 8)
      fail($sformatf("switch %0d: sw_settle rose at sample %0d, expected pair %0d", record, rise_index[record], pair));
    if (rise_chain[record] != field[14:12])
      fail($sformatf("switch %0d: sw_chain %0d, expected %0d", record, rise_chain[record], field[14:12]));
    blank_expected[record] = field[9:0];
    pair_expected[record] = pair;
    check_blank(record);
  endtask

  // Unknown outputs
  //
  // Control outputs must be known in every cycle after the first reset. The
  // data outputs are checked while their valid or acknowledge is high.
  bit check_outputs = 1'b0;

  always @(posedge clk_core) begin
    if (check_outputs && ($isunknown({cap_valid, sw_chain, sw_settle, scan_out}) ||
                          (cap_valid === 1'b1 && $isunknown(cap_data))))
      fail($sformatf("unknown output: cap_data %h cap_valid %b sw_chain %b sw_settle %b scan_out %b",
                     cap_data, cap_valid, sw_chain, sw_settle, scan_out));
  end

  always @(posedge clk_cfg) begin
    if (check_outputs && ($isunknown(cfg_ack) || (cfg_ack === 1'b1 && $isunknown(cfg_rdata))))
      fail($sformatf("unknown output: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
  end

  // Reset actions
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    stream_restarted();
  endtask

  task automatic first_cycle_read();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id !== BLOCK_ID)
      fail($sformatf("ID read in the first cycle after a reset returned %08h", id));
  endtask

  task automatic side_reset(input bit reference_side);
    @(negedge clk_stream);
    if (reference_side)
      rst_ref_n = 1'b0;
    else
      rst_obs_n = 1'b0;
    $display("%s low after sample %0d", reference_side ? "rst_ref_n" : "rst_obs_n", last_index);
    repeat (4) @(negedge clk_stream);
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    stream_restarted();
  endtask

  // A stream reset held low across other operations, released by a later call
  task automatic hold_reset(input bit reference_side);
    run_free();
    @(negedge clk_stream);
    if (reference_side)
      rst_ref_n = 1'b0;
    else
      rst_obs_n = 1'b0;
    repeat (16) @(negedge clk_stream);
  endtask

  task automatic release_reset();
    @(negedge clk_stream);
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    stream_restarted();
    wait_restart();
  endtask

  task automatic call_reset_core(input int delay_cycles);
    int guard;
    guard = 0;
    run_free();
    while (sw_settle !== 1'b1) begin
      @(posedge clk_core);
      guard++;
      if (guard > 100000) begin
        fail("no switch for the core reset");
        return;
      end
    end
    repeat (delay_cycles) @(posedge clk_core);
    core_reset(4);
    first_cycle_read();
    wait_restart();
  endtask

  task automatic call_reset_cfg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] new_value;
    reg_read(address, old_value);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    repeat (3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    reg_read(address, new_value);
    if (new_value !== old_value && new_value !== data)
      fail($sformatf("register %02h reads %08h after a host reset in a write, neither old %08h nor new %08h",
                     address, new_value, old_value, data));
    reg_write(address, data);
    first_cycle_read();
  endtask

  task automatic call_reset_all();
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
    stream_restarted();
    first_cycle_read();
    wait_restart();
  endtask

  // Register port and its resets
  //
  // The monitor sees only ports. cfg_ack is a register on clk_cfg, so a rise
  // first seen at one edge was made at the edge before, and is timed from it.
  localparam real PORT_CYCLE = 2.0 * CFG_HALF;
  localparam real PORT_ACK_WINDOW = 3.0 * PORT_CYCLE;
  localparam logic [7:0] PORT_REGISTER = 8'h03;
  localparam logic [31:0] PORT_RESET_VALUE = 32'd4096;
  localparam logic [31:0] PORT_OLD_VALUE = 32'h5A5A5;
  localparam logic [31:0] PORT_NEW_VALUE = 32'hC3C3C;
  localparam logic [8:0] PORT_WORD = 9'h035;
  localparam logic [63:0] PORT_WORD_OLD = 64'h1111_2222_3333_4444;
  localparam logic [63:0] PORT_ZERO_OLD = 64'h5555_6666_7777_0001;
  localparam logic [63:0] PORT_WORD_NEW = 64'h0BAD_F00D_1234_5678;
  localparam real PORT_HOST_OFFSETS [3] = '{2.0, 20.0, 38.0};

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime cfg_fall_time = 0.0;
  realtime edge_time = 0.0;
  logic ack_at_edge = 1'b0;
  logic req_at_edge = 1'b0;
  logic core_at_edge = 1'b1;
  logic cfg_at_edge = 1'b1;

  always @(negedge rst_core_n)
    core_fall_time = $realtime;

  always @(posedge rst_core_n)
    core_rise_time = $realtime;

  always @(negedge rst_cfg_n)
    cfg_fall_time = $realtime;

  always @(posedge clk_cfg) begin
    if (check_outputs && cfg_ack === 1'b1 && ack_at_edge === 1'b0) begin
      if (!cfg_at_edge)
        fail("cfg_ack rose while rst_cfg_n was low");
      else if (!core_at_edge && edge_time - core_fall_time > PORT_ACK_WINDOW)
        fail($sformatf("cfg_ack rose %0.1f ns after rst_core_n fell, with the reset still low",
                       edge_time - core_fall_time));
      if (req_at_edge !== 1'b1)
        fail("cfg_ack rose with cfg_req low");
    end
    if (check_outputs && !cfg_at_edge && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail($sformatf("cfg_ack %b, cfg_rdata %08h a clk_cfg edge after rst_cfg_n fell", cfg_ack, cfg_rdata));
    ack_at_edge = cfg_ack;
    req_at_edge = cfg_req;
    core_at_edge = rst_core_n;
    cfg_at_edge = rst_cfg_n;
    edge_time = $realtime;
  end

  // One access as cfg_access, timed at the port. The host gives the request up
  // when rst_cfg_n falls before the acknowledge, and can hold cfg_req for some
  // cycles after it.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input int hold, output bit acknowledged, output logic [31:0] read_data,
                             output realtime request_time, output realtime ack_time);
    int cycles;
    acknowledged = 1'b0;
    read_data = '0;
    ack_time = 0.0;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    request_time = $realtime;
    cycles = 0;
    while (!acknowledged && cfg_fall_time < request_time) begin
      @(posedge clk_cfg);
      cycles++;
      if (cfg_fall_time < request_time && cfg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = cfg_rdata;
        ack_time = $realtime - PORT_CYCLE;
      end else if (cycles > CFG_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %02h", address));
        finish_run();
      end
    end
    if (!acknowledged)
      return;
    if (write && read_data !== 32'h0)
      fail($sformatf("write of %02h acknowledged with cfg_rdata %08h", address, read_data));
    repeat (hold) @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 2 * CFG_TIMEOUT) begin
        fail($sformatf("acknowledge for address %02h stays high", address));
        finish_run();
      end
    end
  endtask

  task automatic port_state_write(input logic [8:0] address, input logic [63:0] word);
    reg_write(REG_STATE_ADDR, {23'h0, address});
    reg_write(REG_STATE_LO, word[31:0]);
    reg_write(REG_STATE_HI, word[63:32]);
    reg_write(REG_STATE_CMD, 32'h1);
  endtask

  // Register state before each access of a sweep: 0 writes DWELL, 1 reads it
  // and 2 writes a tap word with STATE_CMD. Tap word 0 shows a STATE_CMD that
  // runs again on the reset registers, which point it there with zero data.
  task automatic port_setup(input int kind, output bit write, output logic [7:0] address,
                            output logic [31:0] data);
    write = kind != 1;
    address = PORT_REGISTER;
    data = kind == 0 ? PORT_NEW_VALUE : 32'h0;
    if (kind == 2) begin
      port_state_write(9'h0, PORT_ZERO_OLD);
      port_state_write(PORT_WORD, PORT_WORD_OLD);
      reg_write(REG_STATE_LO, PORT_WORD_NEW[31:0]);
      reg_write(REG_STATE_HI, PORT_WORD_NEW[63:32]);
      address = REG_STATE_CMD;
      data = 32'h1;
    end else begin
      reg_write(PORT_REGISTER, PORT_OLD_VALUE);
    end
  endtask

  // Outcome of one access that met a core reset: 0 when done before it (an
  // acknowledge within three clk_cfg cycles of the fall, with its own data),
  // 1 when dropped (acknowledged after the reset with data 0, and no effect
  // after it), 2 when served after it on the reset registers. How soon the
  // host side sees the reset is not given, so a request raised from three
  // cycles before the fall to three after it may be dropped or served.
  // Before that it has passed and cannot be served, and after that (or
  // after the rise) it cannot be dropped.
  task automatic port_core_check(input int kind, input logic [31:0] value, input realtime request_time,
                                 input realtime ack_time, input realtime latency, input string point,
                                 output int outcome);
    logic [31:0] register;
    logic [63:0] word_zero;
    logic [63:0] word;
    outcome = -1;
    if (ack_time <= core_fall_time + PORT_ACK_WINDOW) begin
      outcome = 0;
      if (ack_time - request_time < latency - PORT_CYCLE)
        fail($sformatf("%s: acknowledged %0.1f ns after the request, an undisturbed access takes %0.1f ns",
                       point, ack_time - request_time, latency));
    end else if (ack_time < core_rise_time) begin
      fail($sformatf("%s: acknowledged during the core reset", point));
    end
    case (kind)
      0: begin
        reg_read(PORT_REGISTER, register);
        if (outcome < 0 && register === PORT_NEW_VALUE)
          outcome = 2;
        else if (outcome < 0 && register === PORT_RESET_VALUE)
          outcome = 1;
        else if (outcome != 0 || register !== PORT_RESET_VALUE)
          fail($sformatf("%s: DWELL reads %05h after a write acknowledged %0.1f ns after the fall", point,
                         register, ack_time - core_fall_time));
      end
      1: begin
        if (outcome < 0 && value === PORT_RESET_VALUE)
          outcome = 2;
        else if (outcome < 0 && value === 32'h0)
          outcome = 1;
        else if (outcome != 0 || value !== PORT_OLD_VALUE)
          fail($sformatf("%s: DWELL read returned %05h, acknowledged %0.1f ns after the fall", point, value,
                         ack_time - core_fall_time));
      end
      default: begin
        state_read(9'h0, word_zero);
        state_read(PORT_WORD, word);
        if (outcome < 0 && word_zero === 64'h0 && word === PORT_WORD_OLD)
          outcome = 2;
        else if (outcome < 0 && word_zero === PORT_ZERO_OLD &&
                 (word === PORT_WORD_OLD || (word === PORT_WORD_NEW && request_time < core_fall_time)))
          outcome = 1;
        else if (outcome != 0 || word_zero !== PORT_ZERO_OLD || word !== PORT_WORD_NEW)
          fail($sformatf("%s: tap words 000 %016h and %03h %016h after a STATE_CMD acknowledged %0.1f ns after the fall",
                         point, word_zero, PORT_WORD, word, ack_time - core_fall_time));
      end
    endcase
    if (outcome == 1 && (request_time > core_fall_time + PORT_ACK_WINDOW || request_time > core_rise_time))
      fail($sformatf("%s: dropped, but raised %0.1f ns after the fall", point, request_time - core_fall_time));
    if (outcome == 2 && request_time + PORT_ACK_WINDOW < core_fall_time)
      fail($sformatf("%s: served after the reset, but raised %0.1f ns before the fall", point,
                     core_fall_time - request_time));
  endtask

  // A core reset that falls at each clk_cfg cycle of an access, from lead
  // cycles before the request on, and at offsets clk_core cycles into it
  task automatic port_core_sweep(input int kind, input logic [31:0] field);
    int length;
    int offsets;
    int lead;
    int count;
    bit write;
    bit acknowledged;
    int outcome;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    realtime latency;
    realtime whole;
    int outcomes [3];
    length = field[7:0];
    offsets = field[15:8];
    lead = field[23:16];
    count = field[31:24];
    outcomes = '{0, 0, 0};
    run_free();
    latency = 1.0e9;
    repeat (4) begin
      port_setup(kind, write, address, data);
      repeat (lead) @(posedge clk_cfg);
      port_access(write, address, data, 2, acknowledged, value, request_time, ack_time);
      whole = $realtime - request_time;
      if (ack_time - request_time < latency)
        latency = ack_time - request_time;
    end
    for (int point = 0; point < count; point++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        port_setup(kind, write, address, data);
        fork
          begin
            repeat (lead) @(posedge clk_cfg);
            port_access(write, address, data, 2, acknowledged, value, request_time, ack_time);
          end
          begin
            repeat (point + 1) @(posedge clk_cfg);
            #2;
            repeat (offset) @(negedge clk_core);
            core_reset(length);
          end
        join
        port_core_check(kind, value, request_time, ack_time, latency,
                        $sformatf("core reset of %0d cycles at cycle %0d and %0d clk_core cycles of an access of kind %0d",
                                  length, point - lead, offset, kind), outcome);
        if (outcome >= 0)
          outcomes[outcome]++;
      end
    end
    $display("core reset of %0d cycles in %0d accesses of kind %0d (%0.1f ns to cfg_ack, %0.1f ns in all): %0d done before it, %0d dropped, %0d served after it",
             length, count * offsets, kind, latency, whole, outcomes[0], outcomes[1], outcomes[2]);
    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
    reg_write(REG_STATE_ADDR, 32'h0);
    reg_write(REG_STATE_LO, 32'h0);
    reg_write(REG_STATE_HI, 32'h0);
    wait_restart();
  endtask

  // A request raised in the first clk_cfg cycle after a core reset with the
  // port idle, at each clk_core offset of the reset in a clk_cfg cycle
  task automatic port_core_first(input int length);
    bit acknowledged;
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    run_free();
    for (int offset = 0; offset < 6; offset++) begin
      for (int write = 0; write < 2; write++) begin
        reg_write(PORT_REGISTER, PORT_OLD_VALUE);
        @(posedge clk_cfg);
        #2;
        repeat (offset) @(negedge clk_core);
        core_reset(length);
        port_access(write, PORT_REGISTER, PORT_NEW_VALUE, 0, acknowledged, value, request_time, ack_time);
        if (write)
          reg_read(PORT_REGISTER, value);
        if (write && value !== PORT_NEW_VALUE)
          fail($sformatf("DWELL reads %05h after a write in the first clk_cfg cycle after a core reset of %0d cycles",
                         value, length));
        if (!write && value !== PORT_RESET_VALUE)
          fail($sformatf("DWELL read in the first clk_cfg cycle after a core reset of %0d cycles returned %05h",
                         length, value));
      end
    end
    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
    wait_restart();
  endtask

  // A host reset that falls at each clk_cfg cycle of a write or read of DWELL.
  // The request is raised just after edge 0, so it passes at edge 2. A reset
  // before edge 1 keeps it from running and one after edge 3 lets it run, and
  // one between may do either. The first request after the reset shows which.
  task automatic port_cfg_sweep(input bit read, input logic [31:0] field);
    int length;
    int count;
    bit acknowledged;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] again;
    realtime request_time;
    realtime ack_time;
    real offset;
    int outcomes [2];
    string point;
    string kind;
    length = field[7:0];
    count = field[15:8];
    kind = "write";
    if (read)
      kind = "read";
    outcomes = '{0, 0};
    for (int position = 0; position < count; position++) begin
      for (int index = 0; index < 3; index++) begin
        offset = PORT_HOST_OFFSETS[index];
        point = $sformatf("host reset of %0d cycles at %0.1f ns after edge %0d of a %s", length, offset,
                          position, kind);
        reg_write(PORT_REGISTER, PORT_OLD_VALUE);
        repeat (8) @(posedge clk_cfg);
        fork
          port_access(!read, PORT_REGISTER, PORT_NEW_VALUE, 0, acknowledged, value, request_time, ack_time);
          begin
            @(posedge clk_cfg);
            #(position * PORT_CYCLE + offset);
            rst_cfg_n = 1'b0;
            cfg_req = 1'b0;
            #(length * PORT_CYCLE);
            rst_cfg_n = 1'b1;
          end
        join
        if (read && acknowledged && value !== PORT_OLD_VALUE)
          fail($sformatf("%s: read returned %05h", point, value));
        if (read) begin
          port_access(1'b0, REG_ID, 32'h0, 0, acknowledged, first, request_time, ack_time);
          if (first !== BLOCK_ID)
            fail($sformatf("%s: ID read in the first cycle after it returned %08h", point, first));
        end else begin
          port_access(1'b0, PORT_REGISTER, 32'h0, 0, acknowledged, first, request_time, ack_time);
          repeat (20) @(posedge clk_cfg);
          reg_read(PORT_REGISTER, again);
          if (again !== first)
            fail($sformatf("%s: DWELL read %05h in the first cycle after it and %05h later", point, first, again));
          if (first !== PORT_OLD_VALUE && first !== PORT_NEW_VALUE)
            fail($sformatf("%s: DWELL reads %05h", point, first));
          else if (position == 0 && first !== PORT_OLD_VALUE)
            fail($sformatf("%s: the write ran, but the request had not passed", point));
          else if (position >= 3 && first !== PORT_NEW_VALUE)
            fail($sformatf("%s: the write did not run, but the request had passed", point));
          if (position == 1 || position == 2)
            outcomes[first === PORT_NEW_VALUE]++;
        end
      end
    end
    if (!read)
      $display("host reset of %0d cycles within a cycle of the passing edge: the write ran %0d times, %0d not",
               length, outcomes[1], outcomes[0]);
    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
  endtask

  // A write that waits in the core for a swap whose sample clocks are stopped,
  // met by a core reset. The streams run again once the reset has ended.
  task automatic port_held_core(input logic [7:0] address, input logic [31:0] field);
    int position;
    int offset;
    int length;
    bit acknowledged;
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    position = field[20:16];
    offset = field[23:21];
    length = field[31:24];
    if (stream_go) begin
      fail("held access: the sample clocks are running");
      return;
    end
    fork
      port_access(1'b1, address, {16'h0, field[15:0]}, 0, acknowledged, value, request_time, ack_time);
      begin
        @(posedge clk_cfg);
        #(position * PORT_CYCLE + 2.0);
        repeat (offset) @(negedge clk_core);
        core_reset(length);
        repeat (16) @(posedge clk_core);
        run_free();
      end
    join
    $display("write of %02h held in a swap, core reset of %0d cycles %0.1f ns after the request, acknowledged %0.1f ns after its end",
             address, length, core_fall_time - request_time, ack_time - core_rise_time);
    if (ack_time < core_rise_time)
      fail($sformatf("write of %02h held in a swap acknowledged before the core reset ended", address));
    wait_restart();
  endtask

  // The same with a host reset. A passed write runs once the swap has ended,
  // and an ID read raised in the first cycle after the reset waits for it.
  task automatic port_held_cfg(input logic [7:0] address, input logic [31:0] field);
    int position;
    real offset;
    int length;
    int guard;
    bit acknowledged;
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    realtime resume_time;
    position = field[20:16];
    offset = field[26:21];
    length = field[31:27];
    if (stream_go) begin
      fail("held access: the sample clocks are running");
      return;
    end
    fork
      port_access(1'b1, address, {16'h0, field[15:0]}, 0, acknowledged, value, request_time, ack_time);
      begin
        @(posedge clk_cfg);
        #(position * PORT_CYCLE + offset);
        rst_cfg_n = 1'b0;
        cfg_req = 1'b0;
        #(length * PORT_CYCLE);
        rst_cfg_n = 1'b1;
      end
    join
    if (acknowledged)
      fail($sformatf("write of %02h held in a swap was acknowledged", address));
    fork
      port_access(1'b0, REG_ID, 32'h0, 0, acknowledged, value, request_time, ack_time);
      begin
        repeat (300) @(posedge clk_core);
        resume_time = $realtime;
        run_free();
      end
    join
    $display("write of %02h held in a swap, host reset at %0.1f ns after edge %0d: ID read in the first cycle acknowledged %0.1f ns after the streams ran again",
             address, offset, position, ack_time - resume_time);
    if (value !== BLOCK_ID)
      fail($sformatf("ID read in the first cycle after a host reset returned %08h", value));
    if (position >= 3 && ack_time < resume_time)
      fail($sformatf("ID read after a host reset was served before the passed write of %02h ran", address));
    guard = 0;
    while (sw_settle !== 1'b0) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) begin
        fail("the blank after a held write does not end");
        return;
      end
    end
  endtask

  // A core reset and a stream reset, each low over its own span of clk_core
  // cycles, with both sample clocks running
  task automatic stale_resets(input bit reference_side, input logic [31:0] field);
    int core_from;
    int core_to;
    int stream_from;
    int stream_to;
    int last;
    core_from = field[7:0];
    core_to = core_from + field[15:8];
    stream_from = field[23:16];
    stream_to = stream_from + field[31:24];
    last = core_to > stream_to ? core_to : stream_to;
    run_free();
    @(negedge clk_core);
    for (int cycle = 0; cycle <= last; cycle++) begin
      rst_core_n = !(cycle >= core_from && cycle < core_to);
      if (reference_side)
        rst_ref_n = !(cycle >= stream_from && cycle < stream_to);
      else
        rst_obs_n = !(cycle >= stream_from && cycle < stream_to);
      if (cycle < last)
        @(negedge clk_core);
    end
    stream_restarted();
    first_cycle_read();
    wait_restart();
  endtask

  // A host reset at each cycle of a register access
  task automatic sweep_cfg();
    logic [31:0] value;
    for (int position = 0; position < 16; position++) begin
      @(posedge clk_cfg);
      #1;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = REG_COEF_ADDR;
      cfg_wdata = position;
      repeat (position) @(posedge clk_cfg);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      repeat (4) @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      first_cycle_read();
      reg_write(REG_COEF_ADDR, 32'h20 + position);
      reg_read(REG_COEF_ADDR, value);
      if (value !== 32'h20 + position)
        fail($sformatf("COEF_ADDR reads %08h after a host reset at position %0d", value, position));
    end
  endtask

  // A core reset at each point of a register access
  task automatic sweep_core();
    logic [31:0] value;
    int cycles;
    run_free();
    for (int position = 0; position < 16; position++) begin
      fork
        begin
          reg_write(REG_COEF_ADDR, position + 1);
        end
        begin
          @(posedge clk_cfg);
          repeat (1 + 4 * position) @(posedge clk_core);
          core_reset(4);
        end
      join
      reg_read(REG_COEF_ADDR, value);
      if (value !== 32'h0 && value !== position + 1)
        fail($sformatf("COEF_ADDR reads %08h after a core reset at position %0d", value, position));
      wait_restart();
    end
    first_cycle_read();
  endtask

  // A second stream reset at each point of a restart, then exact pair counting
  task automatic sweep_stream();
    logic [31:0] pairs;
    int start;
    for (int position = 0; position < 16; position++) begin
      run_free();
      side_reset(1'b1);
      repeat (position) @(negedge clk_stream);
      side_reset(1'b0);
      wait_restart();
      pause_here();
      reg_write(REG_STAT_PAIRS, 32'h0);
      start = next_index;
      run_to(start + 64);
      reg_read(REG_STAT_PAIRS, pairs);
      if (pairs !== 32'd64)
        fail($sformatf("%0d pairs counted for 64 samples after a restart at position %0d", pairs, position));
    end
    run_free();
  endtask

  // A stream reset at a given number of core cycles after sw_chain next changes,
  // or after the call when wait_switch is 0. The reset is held for four cycles of
  // its clock, counted from wherever it falls, and then for hold more core cycles.
  // With stopped set it is asserted before the paused streams run again.
  task automatic reset_timed(input bit reference_side, input bit wait_switch, input int cycles,
                             input int hold, input bit stopped);
    logic [2:0] chain;
    int guard;
    chain = sw_chain;
    if (!stopped)
      run_free();
    guard = 0;
    while (wait_switch && sw_chain === chain) begin
      @(posedge clk_core);
      guard++;
      if (guard > 100000) begin
        fail("no switch for the timed stream reset");
        return;
      end
    end
    repeat (cycles) @(posedge clk_core);
    #1;
    if (reference_side)
      rst_ref_n = 1'b0;
    else
      rst_obs_n = 1'b0;
    if (settle_seen)
      rise_restarted[$] = 1'b1;
    $display("%s low %0d core cycles after %s, after sample %0d", reference_side ? "rst_ref_n" : "rst_obs_n",
             cycles, wait_switch ? "sw_chain changed" : "the call", last_index);
    run_free();
    #(8 * STREAM_HALF);
    @(negedge clk_stream);
    repeat (hold) @(posedge clk_core);
    #1;
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    stream_restarted();
    wait_restart();
  endtask

  task automatic access_timed(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    $display("access during a swap took %0d host cycles, others at most %0d", last_cycles, normal_cycles);
    if (last_cycles > normal_cycles + 8)
      fail($sformatf("access during a swap took %0d host cycles, more than a 32-cycle swap allows", last_cycles));
  endtask

  // A register access made while the sample clocks are stopped in a swap must
  // wait for the swap, which waits for the clocks. The clocks restart after
  // the given number of core cycles and run to the next pause.
  task automatic stopped_access(input logic [7:0] address, input logic [31:0] data,
                                input int wait_cycles, input int resume);
    bit done;
    int guard;
    logic [31:0] unused;
    done = 1'b0;
    if (stream_go) begin
      fail("stopped access: the sample clocks are running");
      return;
    end
    fork
      begin
        cfg_access(1'b1, address, data, unused);
        done = 1'b1;
      end
      begin
        repeat (wait_cycles) @(posedge clk_core);
        if (done)
          fail($sformatf("access to %02h finished while the sample clocks were stopped in a swap", address));
        stop_at = resume;
        stream_go = 1'b1;
        guard = 0;
        while (stream_go) begin
          @(posedge clk_core);
          guard++;
          if (guard > 2000000) begin
            fail("streams did not reach the pause after a stopped access");
            finish_run();
          end
        end
      end
    join
    $display("access to %02h with the sample clocks stopped for %0d core cycles took %0d host cycles",
             address, wait_cycles, last_cycles);
    drain();
  endtask

  task automatic do_call(input int action, input logic [7:0] address, input logic [31:0] data);
    case (action)
      CALL_RESET_CORE: begin
        call_reset_core(data);
      end
      CALL_RESET_REF: begin
        run_free();
        side_reset(1'b1);
        wait_restart();
      end
      CALL_RESET_OBS: begin
        run_free();
        side_reset(1'b0);
        wait_restart();
      end
      CALL_RESET_CFG: begin
        call_reset_cfg(address, data);
      end
      CALL_RESET_ALL: begin
        run_free();
        call_reset_all();
      end
      CALL_SWEEP_CFG: begin
        sweep_cfg();
      end
      CALL_SWEEP_STREAM: begin
        sweep_stream();
      end
      CALL_SWEEP_CORE: begin
        sweep_core();
      end
      CALL_ACCESS_TIMED: begin
        access_timed(address, data);
      end
      CALL_HOLD_RESET: begin
        hold_reset(data[0]);
      end
      CALL_RELEASE_RESET: begin
        release_reset();
      end
      CALL_RESET_TIMED: begin
        reset_timed(data[16], data[17], data[15:0], data[27:20], data[18]);
      end
      CALL_HOLD_FALL: begin
        hold_fall(data[16], data[17], data[15:0]);
      end
      CALL_HOLD_RISE: begin
        hold_rise(data);
      end
      CALL_STOP_REF: begin
        stop_clock(1'b0, data[15:0], data[31:16]);
      end
      CALL_RESUME_REF: begin
        resume_clock(1'b0, data[0]);
      end
      CALL_STOP_OBS: begin
        stop_clock(1'b1, data[15:0], data[31:16]);
      end
      CALL_RESUME_OBS: begin
        resume_clock(1'b1, data[0]);
      end
      CALL_ACQUIRE_END: begin
        acquire_end(data[27], data[26], data[25:20], data[19:12], int'($signed(data[11:0])), address);
      end
      CALL_PORT_CORE_SWEEP: begin
        port_core_sweep(address, data);
      end
      CALL_PORT_CORE_FIRST: begin
        port_core_first(data);
      end
      CALL_PORT_CFG_SWEEP: begin
        port_cfg_sweep(address[0], data);
      end
      CALL_PORT_HELD_CORE: begin
        port_held_core(address, data);
      end
      CALL_PORT_HELD_CFG: begin
        port_held_cfg(address, data);
      end
      CALL_STALE_RESETS: begin
        stale_resets(address[0], data);
      end
      default: begin
        fail($sformatf("unknown action %0d", action));
      end
    endcase
  endtask

  // Operations
  task automatic wait_blocks(input int count);
    int guard;
    guard = 0;
    while (strict_blocks < count) begin
      @(posedge clk_core);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("%0d capture blocks received, the model expects %0d", strict_blocks, count));
        return;
      end
    end
  endtask

  task automatic stat_check(input int pairs_expected);
    logic [31:0] pairs;
    logic [31:0] cycles;
    real ratio;
    reg_read(REG_STAT_PAIRS, pairs);
    reg_read(REG_STAT_CYCLES, cycles);
    if (pairs !== pairs_expected)
      fail($sformatf("STAT_PAIRS %0d, but %0d samples were accepted outside blanking", pairs, pairs_expected));
    if (cycles == 0) begin
      fail("STAT_CYCLES is 0");
      return;
    end
    ratio = real'(pairs) / real'(cycles);
    $display("FIGURE aligned_per_valid_cycle %0.4f", ratio);
    if (ratio < 0.999)
      fail($sformatf("aligned samples per valid cycle %0.4f is below 1.0", ratio));
    if (pairs > cycles)
      fail($sformatf("STAT_PAIRS %0d is above STAT_CYCLES %0d", pairs, cycles));
  endtask

  task automatic sync_index(input int index);
    if (!index_known) begin
      repeat (200) @(posedge clk_stream);
      wait_restart();
      repeat (64) @(posedge clk_stream);
    end
    pause_here();
    next_index = index;
    last_index = index - 1;
    index_known = 1'b1;
    ref_lag = 0;
    obs_lag = 0;
    if (restart_marked) begin
      restart_marked = 1'b0;
      restart_armed = 1'b1;
      restart_base = index;
    end
    drive_samples();
  endtask

  function automatic logic signed [31:0] high_half(input logic [63:0] word);
    return word[63:32];
  endfunction

  function automatic logic signed [31:0] low_half(input logic [63:0] word);
    return word[31:0];
  endfunction

  // Outcome of the last branch read, where the specification leaves the order free
  int branch = 0;

  // Held stream resets and a stopped sample clock
  int hold_fall_sample = 0;

  task automatic check_pair_zero(input int zero_sample);
    $display("pair 0 is sample %0d after the release, the restart was seen over at sample %0d",
             zero_sample - restart_release, restart_seen_over - restart_release);
    if (zero_sample <= restart_release)
      fail($sformatf("pair 0 of the new counts was taken %0d samples before the release",
                     restart_release - zero_sample + 1));
    else if (zero_sample > restart_seen_over)
      fail($sformatf("pair 0 of the new counts was taken %0d samples after STATUS showed the restart over",
                     zero_sample - restart_seen_over));
  endtask

  task automatic wait_restart_over();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[6]) begin
        restart_seen_over = sample_count;
        restart_marked = 1'b1;
        return;
      end
    end
    fail("STATUS restart busy stays set");
  endtask

  task automatic drop_stream_reset(input bit reference_side);
    if (reference_side)
      rst_ref_n = 1'b0;
    else
      rst_obs_n = 1'b0;
    if (settle_seen)
      rise_restarted[$] = 1'b1;
    hold_fall_sample = sample_count;
  endtask

  task automatic release_stream_reset();
    rst_ref_n = 1'b1;
    rst_obs_n = 1'b1;
    restart_release = sample_count;
    stream_restarted();
  endtask

  // A stream reset that falls now, or cycles core cycles after sw_chain next changes
  task automatic hold_fall(input bit reference_side, input bit wait_switch, input int cycles);
    logic [2:0] chain;
    int guard;
    chain = sw_chain;
    run_free();
    if (wait_switch) begin
      guard = 0;
      while (sw_chain === chain) begin
        @(posedge clk_core);
        guard++;
        if (guard > 100000) begin
          fail("no switch for the held stream reset");
          return;
        end
      end
      repeat (cycles) @(posedge clk_core);
      #1;
    end else begin
      @(negedge clk_stream);
    end
    drop_stream_reset(reference_side);
    $display("%s low after sample %0d", reference_side ? "rst_ref_n" : "rst_obs_n", last_index);
  endtask

  // Release after exactly samples rising edges of its clock in reset, then an
  // access in the first host cycle after it
  task automatic hold_rise(input int samples);
    if (sample_count - hold_fall_sample > samples)
      fail($sformatf("stream reset held %0d samples, longer than the %0d asked", sample_count - hold_fall_sample,
                     samples));
    do
      @(negedge clk_stream);
    while (sample_count - hold_fall_sample < samples);
    release_stream_reset();
    $display("stream reset released after %0d samples", sample_count - hold_fall_sample);
    first_cycle_read();
    wait_restart_over();
  endtask

  // One sample clock held low for a number of samples while the other runs
  // on. The call returns wait samples into the stop.
  task automatic stop_clock(input bit observation_side, input int samples, input int wait_samples);
    run_free();
    @(negedge clk_stream);
    if (observation_side) begin
      obs_stop_left = samples;
      wait (obs_stopped);
    end else begin
      ref_stop_left = samples;
      wait (ref_stopped);
    end
    $display("%s stopped for %0d samples after sample %0d", observation_side ? "clk_obs" : "clk_ref", samples,
             last_index - (observation_side ? obs_lag : ref_lag));
    repeat (wait_samples) @(posedge clk_stream);
  endtask

  task automatic resume_clock(input bit observation_side, input bit restart);
    if (!(observation_side ? obs_stopped : ref_stopped))
      fail($sformatf("%s ran again before the accesses made while it was stopped had finished",
                     observation_side ? "clk_obs" : "clk_ref"));
    if (observation_side)
      wait (!obs_stopped);
    else
      wait (!ref_stopped);
    restart_release = sample_count;
    $display("%s runs again, %0d samples behind", observation_side ? "clk_obs" : "clk_ref",
             observation_side ? obs_lag : ref_lag);
    if (restart) begin
      stream_restarted();
      wait_restart_over();
    end
  endtask

  // A CTRL write whose cfg_req rises at a clk_cfg edge, with the release of a
  // stream reset placed offset ns from that edge, so that the write lands in
  // the last cycles of the restart or just after it. The reset falls length
  // samples before its release, or cycles core cycles after sw_chain changes.
  task automatic acquire_end(input bit reference_side, input bit wait_switch, input int cycles,
                             input int length, input int offset, input logic [31:0] control);
    realtime start;
    realtime release_time;
    realtime fall_time;
    int edges;
    logic [31:0] unused;
    run_free();
    if (wait_switch)
      hold_fall(reference_side, 1'b1, cycles);
    @(posedge clk_cfg);
    start = $realtime;
    edges = int'((length * 2.0 * STREAM_HALF + 280.0) / (2.0 * CFG_HALF)) + 1;
    release_time = start + edges * 2.0 * CFG_HALF + 1.0 + offset;
    fall_time = release_time - length * 2.0 * STREAM_HALF;
    fork
      begin
        repeat (edges - 1) @(posedge clk_cfg);
        cfg_access(1'b1, REG_CTRL, control, unused);
      end
      begin
        if (!wait_switch) begin
          #(fall_time - start);
          drop_stream_reset(reference_side);
        end
        #(release_time - $realtime);
        release_stream_reset();
      end
    join
    $display("%s released %0d ns from the CTRL request, after %0d samples in reset",
             reference_side ? "rst_ref_n" : "rst_obs_n", offset, restart_release - hold_fall_sample);
    wait_restart_over();
  endtask

  task automatic run_ops();
    int pc;
    logic [63:0] op;
    logic [63:0] word;
    logic [63:0] want;
    logic [7:0] code;
    logic [8:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    longint difference;
    longint tolerance;
    int guard;
    pc = 0;
    mask = '1;
    forever begin
      op = ops[pc];
      pc++;
      code = op[63:56];
      address = op[48:40];
      data = op[31:0];
      tolerance = longint'(data);
      case (code)
        OP_RUN: begin
          run_to(data);
        end
        OP_WRITE: begin
          reg_write(address[7:0], data);
        end
        OP_READ: begin
          reg_read(address[7:0], value);
          if ((value & mask) !== data)
            fail($sformatf("register %02h reads %08h (mask %08h), expected %08h", address[7:0], value, mask, data));
          mask = '1;
        end
        OP_MASK: begin
          mask = data;
        end
        OP_STATE: begin
          want = ops[pc];
          pc++;
          state_read(address, word);
          if (word !== want)
            fail($sformatf("state word %03h reads %016h, model %016h", address, word, want));
        end
        OP_TAP_NEAR: begin
          want = ops[pc];
          pc++;
          state_read(address, word);
          difference = longint'(low_half(word)) - longint'(low_half(want));
          if (difference > tolerance || -difference > tolerance)
            fail($sformatf("tap word %03h reads %016h, model %016h", address, word, want));
          difference = longint'(high_half(word)) - longint'(high_half(want));
          if (difference > tolerance || -difference > tolerance)
            fail($sformatf("tap word %03h reads %016h, model %016h", address, word, want));
        end
        OP_LOOP_NEAR: begin
          want = ops[pc];
          pc++;
          state_read(address, word);
          difference = longint'(word[23:0]) - longint'(want[23:0]);
          if (difference > tolerance || -difference > tolerance)
            fail($sformatf("loop word %03h reads %016h, model %016h", address, word, want));
        end
        OP_DELAY_NEAR: begin
          want = ops[pc];
          pc++;
          reg_read(REG_DELAY, value);
          difference = longint'(value[23:0]) - longint'(want[23:0]);
          if (difference > tolerance || -difference > tolerance)
            fail($sformatf("DELAY reads %06h, more than %0d from the true delay %06h", value[23:0], data, want[23:0]));
        end
        OP_READY: begin
          ready_mode = data;
        end
        OP_SWITCH_SEEN: begin
          switch_seen(op[47:32], data);
        end
        OP_GAP_REF, OP_GAP_OBS: begin
          gap_start[code == OP_GAP_OBS].push_back(data);
          gap_length[code == OP_GAP_OBS].push_back(op[47:32]);
        end
        OP_REF_IDLE: begin
          idle_chains.push_back(address[7:0]);
          idle_start.push_back(data);
          idle_length.push_back(ops[pc]);
          pc++;
          if (!stream_go && data == next_index)
            drive_samples();
        end
        OP_BRANCH: begin
          want = ops[pc];
          pc++;
          reg_read(address[7:0], value);
          if ((value & mask) === data) begin
            branch = 0;
          end else if ((value & mask) === want[31:0]) begin
            branch = 1;
          end else begin
            fail($sformatf("register %02h reads %08h (mask %08h), expected %08h or %08h",
                           address[7:0], value, mask, data, want[31:0]));
            branch = 0;
          end
          $display("register %02h reads %08h, outcome %0d", address[7:0], value, branch);
          mask = '1;
        end
        OP_JUMP: begin
          if (address[8] || branch == address[0])
            pc = data;
        end
        OP_WRITE_AT: begin
          word = ops[pc];
          pc++;
          run_free();
          guard = 0;
          while (last_index < int'(word[31:0])) begin
            @(posedge clk_core);
            guard++;
            if (guard > 2000000) begin
              fail("streams did not reach the timed write");
              finish_run();
            end
          end
          reg_write(address[7:0], data);
          $display("write of %08h to %02h started at sample %0d, acknowledged at sample %0d",
                   data, address[7:0], word[31:0], last_index);
        end
        OP_STOPPED_ACCESS: begin
          word = ops[pc];
          pc++;
          stopped_access(address[7:0], data, word[63:32], word[31:0]);
        end
        OP_MUTE: begin
          mute_chain.push_back(op[47:45]);
          mute_length.push_back(op[44:32]);
          mute_start.push_back(data);
          // A window that starts at the sample already on the port applies to it too
          if (!stream_go && data == next_index)
            drive_samples();
        end
        OP_VALID_FROM: begin
          valid_from = data;
          if (!stream_go)
            drive_samples();
        end
        OP_CALL: begin
          do_call(address[3:0], {3'b0, address[8:4]}, data);
        end
        OP_CAPTURE_WAIT: begin
          wait_blocks(data);
        end
        OP_STAT_CHECK: begin
          stat_check(data);
        end
        OP_SYNC: begin
          sync_index(data);
        end
        OP_LENIENT: begin
          strict = 1'b0;
        end
        OP_STRICT: begin
          guard = 0;
          while (idle_cycles < 600 || block_word >= 0) begin
            @(posedge clk_core);
            guard++;
            if (guard > 100000) begin
              fail("capture does not go idle");
              break;
            end
          end
          strict = 1'b1;
        end
        OP_FREE: begin
          run_free();
        end
        OP_WAIT_SETTLE: begin
          run_free();
          guard = 0;
          while (!(sw_settle === 1'b1 && rise_index.size() > switches_checked)) begin
            @(posedge clk_core);
            guard++;
            if (guard > 200000) begin
              fail("no switch arrived");
              break;
            end
          end
          repeat (data) @(posedge clk_core);
        end
        OP_END: begin
          wait_blocks(strict_blocks);
          repeat (2000) @(posedge clk_core);
          if (expected[expected_pointer][63:56] != 8'hFF)
            fail($sformatf("the model expects more capture blocks than the %0d received", strict_blocks));
          for (int record = 0; record < blank_length.size(); record++)
            if (blank_length[record] == -1)
              fail($sformatf("switch %0d: sw_settle never fell", record));
          if (rise_index.size() != switches_checked)
            fail($sformatf("sw_settle rose for %0d switches, the model makes %0d", rise_index.size(), switches_checked));
          $display("%s: %0d blocks checked against the model, %0d checked for form, %0d switches",
                   test_name, strict_blocks, lenient_blocks, rise_index.size());
          return;
        end
        OP_CALL_WIDE: begin
          do_call(int'(address[7:0]), op[39:32], data);
        end
        OP_DELAY_FREE: begin
          delay_free = data[0];
        end
        OP_PORT_CALL: begin
          do_call(op[47:40], op[39:32], data);
        end
        default: begin
          fail($sformatf("unknown operation %016h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  // Between two cases of a run: all resets at their minimum length, and the
  // bench's stimulus, capture and switch records cleared.
  task automatic between_cases();
    run_free();
    valid_from = 32'h7FFFFFFF;
    gap_start[0].delete();
    gap_length[0].delete();
    gap_start[1].delete();
    gap_length[1].delete();
    mute_chain.delete();
    mute_start.delete();
    mute_length.delete();
    idle_chains.delete();
    idle_start.delete();
    idle_length.delete();
    ready_mode = 0;
    ref_stop_left = 0;
    obs_stop_left = 0;
    wait (!ref_stopped && !obs_stopped);
    call_reset_all();
    ref_lag = 0;
    obs_lag = 0;
    delay_free = 1'b0;
    restart_marked = 1'b0;
    restart_armed = 1'b0;
    rise_index.delete();
    rise_chain.delete();
    rise_paused.delete();
    fall_index.delete();
    fall_paused.delete();
    rise_restarted.delete();
    blank_length.delete();
    blank_expected.delete();
    pair_expected.delete();
    switches_checked = 0;
    branch = 0;
    lag_low = 0;
    lag_high = -1;
    strict = 1'b1;
    expected_pointer = 0;
    strict_blocks = 0;
    lenient_blocks = 0;
    index_known = 1'b0;
  endtask

  task automatic load_case(input string name);
    foreach (ops[i])
      ops[i] = 'x;
    foreach (expected[i])
      expected[i] = 'x;
    $readmemh({"tests/cases/", name, ".ops.hex"}, ops);
    $readmemh({"tests/cases/", name, ".cap.hex"}, expected);
    if ($isunknown(ops[0]) || ops[0][63:56] != OP_SYNC || $isunknown(expected[0])) begin
      $display("BENCH FAIL no case named %s", name);
      $finish;
    end
  endtask

  // Main sequence
  realtime case_deadline;
  int timeout_us;

  initial begin
    real period;
    int start_delay;
    string names [$];
    int from;
    if ($value$plusargs("test=%s", test_list))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    timeout_us = 4000;
    if ($value$plusargs("timeout_us=%d", timeout_us))
      ;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i])
      load_case(names[i]);
    test_name = names[0];
    load_case(test_name);
    $readmemh("tests/cases/reference.hex", reference_table);
    $readmemh("tests/cases/observation.hex", observation_table);
    $display("test %s, seed %0d", test_list, seed);

    case_deadline = timeout_us * 1000.0;
    fork
      forever begin
        #1000;
        if ($realtime > case_deadline) begin
          fail($sformatf("watchdog: case %s did not finish in %0d us", test_name, timeout_us));
          finish_run();
        end
      end
    join_none

    // All resets together at their minimum length. reset_all starts from
    // whatever state the block powers up in, with the clocks running.
    if (test_name == "reset_all") begin
      rst_core_n = 1'b1;
      rst_ref_n = 1'b1;
      rst_obs_n = 1'b1;
      rst_cfg_n = 1'b1;
      stream_go = 1'b1;
      start_delay = 40 + $urandom % 200;
      repeat (start_delay) begin
        @(negedge clk_core);
        cap_ready = $urandom;
      end
      call_reset_all_start();
    end else begin
      stream_go = 1'b1;
      #200;
      rst_core_n = 1'b1;
      rst_ref_n = 1'b1;
      rst_obs_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    repeat (8) @(posedge clk_cfg);
    check_outputs = 1'b1;
    run_ops();
    for (int i = 1; i < names.size(); i++) begin
      test_name = names[i];
      $display("case %s at %0t", test_name, $time);
      between_cases();
      load_case(test_name);
      case_deadline = $realtime + timeout_us * 1000.0;
      run_ops();
    end
    finish_run();
  end

  task automatic call_reset_all_start();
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
  endtask

endmodule
