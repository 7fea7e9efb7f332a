// Lestes-ORX observation-path aligner
`default_nettype none

module lestes_orx #(
  parameter int EQ_TAPS = 3
) (
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         clk_obs,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_ref_n,
  input  logic         rst_obs_n,
  input  logic         rst_cfg_n,
  input  logic [255:0] ref_data,
  input  logic [7:0]   ref_valid,
  input  logic [31:0]  obs_data,
  input  logic         obs_valid,
  output logic [63:0]  cap_data,
  output logic         cap_valid,
  input  logic         cap_ready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [2:0]   sw_chain,
  output logic         sw_settle,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Aligner timing that the capture header needs: cycles from pair_strobe
  // to the back end, and back-end steps from a pair to its cap_strobe.
  localparam int FRONT_CYCLES = 7;
  localparam int CAPTURE_LAG = 3;

  logic rst_core_sync;
  logic rst_ref;
  logic rst_obs;
  logic rst_cfg;
  logic gate_test_enable;

  logic        hold;
  logic        stream_run;
  logic        restarted;
  logic        ref_request;
  logic        ref_ack;
  logic        obs_request;
  logic        obs_ack;
  logic        select_req;
  logic        select_ack;

  logic        obs_avail;
  logic [15:0] obs_wcount;
  logic        obs_pop;
  logic [31:0] obs_rdata;
  logic        ref_ren;
  logic [7:0]  ref_raddr;
  logic [31:0] ref_rdata;
  logic [15:0] ref_wcount;

  logic        pair_strobe;
  logic [15:0] pair_count;
  logic        pair_ready;
  logic        adapt_allow;
  logic [15:0] switch_index;
  logic        quiet;
  logic [EQ_TAPS*64-1:0] taps_out;
  logic [EQ_TAPS*64-1:0] taps_in;
  logic [23:0] delay_out;
  logic [23:0] integ_out;
  logic [23:0] delay_in;
  logic [23:0] integ_in;
  logic        load;
  logic        load_next;
  logic [19:0] dwell_adapted;
  logic [39:0] dwell_err_sum;
  logic [39:0] dwell_obs_sum;
  logic        load_sweep;
  logic        sweep_running;
  logic        sweep_swept;
  logic        sweep_locked;
  logic        sweep_lock;
  logic        sweep_fail;
  logic        sweep_start;
  logic        sweep_resume;
  logic        cap_strobe;
  logic [63:0] cap_word;
  logic [23:0] cap_delay;

  logic        access_start;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        enable;
  logic        lms_enable;
  logic        track_enable;
  logic        capture_enable;
  logic        acquire;
  logic [7:0]  chain_mask;
  logic [19:0] dwell;
  logic [9:0]  blank;
  logic [4:0]  mu;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [3:0]  good_shift;
  logic [3:0]  lock_shift;
  logic [13:0] cold_delay;
  logic        host_switch;

  logic        swap_start;
  logic        writeback;
  logic [2:0]  out_chain;
  logic        swap_busy;
  logic [15:0] valid;
  logic [7:0]  good;
  logic [7:0]  stale;
  logic [7:0]  lock_failed;

  logic        coef_req;
  logic        coef_we;
  logic [5:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_done;
  logic [63:0] coef_rdata;
  logic        state_req;
  logic        state_we;
  logic        state_loop;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic        valid_req;
  logic [15:0] valid_wdata;
  logic        state_done;
  logic [63:0] state_rdata;
  logic [31:0] cap_drops;
  logic        cap_drops_clear;

  // Clock gates open in shift alone. In capture (test_mode high, scan_en low) they follow
  // their enables as in functional operation.
  assign gate_test_enable = scan_en & test_mode;

  // resets
  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst(rst_core_sync)
  );

  // The core reset reaches several thousand registers, so it is registered once more
  // beside each unit. Every core register therefore enters and leaves reset one cycle later.
  localparam int CORE_LEAVES = 9;
  localparam int LEAF_RESTART = 0;
  localparam int LEAF_OBS = 1;
  localparam int LEAF_REF = 2;
  localparam int LEAF_ALIGNER = 3;
  localparam int LEAF_SEQUENCER = 4;
  localparam int LEAF_STATE = 5;
  localparam int LEAF_CAPTURE = 6;
  localparam int LEAF_PORT = 7;
  localparam int LEAF_REGS = 8;

  logic [CORE_LEAVES-1:0] rst_core;

  reset_tree #(.LEAVES(CORE_LEAVES)) u_rst_core_tree (
    .clk(clk_core),
    .rst(rst_core_sync),
    .leaves(rst_core)
  );

  reset_sync u_rst_ref (
    .clk(clk_ref),
    .rst_n_async(rst_ref_n),
    .rst(rst_ref)
  );

  reset_sync u_rst_obs (
    .clk(clk_obs),
    .rst_n_async(rst_obs_n),
    .rst(rst_obs)
  );

  reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_n_async(rst_cfg_n),
    .rst(rst_cfg)
  );

  // stream memories
  restart_control u_restart (
    .clk(clk_core),
    .rst(rst_core[LEAF_RESTART]),
    .ref_request(ref_request),
    .ref_ack(ref_ack),
    .ref_reset(rst_ref),
    .obs_request(obs_request),
    .obs_ack(obs_ack),
    .obs_reset(rst_obs),
    .obs_count(obs_wcount[4:0]),
    .ref_count(ref_wcount[4:0]),
    .load_next(load_next),
    .hold(hold),
    .stream_run(stream_run),
    .restarted(restarted)
  );

  obs_fifo u_obs_fifo (
    .clk_obs(clk_obs),
    .rst_obs(rst_obs),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .hold(hold),
    .obs_request(obs_request),
    .obs_ack(obs_ack),
    .clk_core(clk_core),
    .rst_core(rst_core[LEAF_OBS]),
    .stream_run(stream_run),
    .obs_avail(obs_avail),
    .obs_wcount(obs_wcount),
    .obs_pop(obs_pop),
    .obs_rdata(obs_rdata)
  );

  ref_delay_line u_ref_delay (
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .hold(hold),
    .ref_request(ref_request),
    .ref_ack(ref_ack),
    .chain_level(sw_chain),
    .switch_level(switch_index),
    .select_req(select_req),
    .select_ack(select_ack),
    .clk_core(clk_core),
    .rst_core(rst_core[LEAF_REF]),
    .stream_run(stream_run),
    .ref_ren(ref_ren),
    .ref_raddr(ref_raddr),
    .ref_rdata(ref_rdata),
    .ref_wcount(ref_wcount)
  );

  // datapath
  aligner #(.EQ_TAPS(EQ_TAPS)) u_aligner (
    .clk(clk_core),
    .rst(rst_core[LEAF_ALIGNER]),
    .gate_test_enable(gate_test_enable),
    .obs_avail(obs_avail),
    .obs_pop(obs_pop),
    .obs_rdata(obs_rdata),
    .ref_ren(ref_ren),
    .ref_raddr(ref_raddr),
    .ref_rdata(ref_rdata),
    .ref_wcount(ref_wcount),
    .stream_run(stream_run),
    .pair_strobe(pair_strobe),
    .pair_count(pair_count),
    .pair_ready(pair_ready),
    .adapt_allow(adapt_allow),
    .switch_index(switch_index),
    .lms_enable(lms_enable),
    .track_enable(track_enable),
    .mu(mu),
    .kp(kp),
    .ki(ki),
    .acquire(acquire),
    .lock_shift(lock_shift),
    .blanking(sw_settle),
    .swapping(swap_start || swap_busy),
    .quiet(quiet),
    .taps_out(taps_out),
    .delay_out(delay_out),
    .integ_out(integ_out),
    .load(load),
    .load_sweep(load_sweep),
    .taps_in(taps_in),
    .delay_in(delay_in),
    .integ_in(integ_in),
    .dwell_adapted(dwell_adapted),
    .dwell_err_sum(dwell_err_sum),
    .dwell_obs_sum(dwell_obs_sum),
    .sweep_running(sweep_running),
    .sweep_swept(sweep_swept),
    .sweep_locked(sweep_locked),
    .sweep_lock(sweep_lock),
    .sweep_fail(sweep_fail),
    .sweep_start(sweep_start),
    .sweep_resume(sweep_resume),
    .cap_strobe(cap_strobe),
    .cap_word(cap_word),
    .cap_delay(cap_delay),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata)
  );

  // control
  sequencer u_sequencer (
    .clk(clk_core),
    .rst(rst_core[LEAF_SEQUENCER]),
    .enable(enable),
    .chain_mask(chain_mask),
    .dwell(dwell),
    .blank(blank),
    .host_switch(host_switch),
    .stream_run(stream_run),
    .pair_strobe(pair_strobe),
    .pair_count(pair_count),
    .sweep_start(sweep_start),
    .sweep_resume(sweep_resume),
    .adapt_allow(adapt_allow),
    .switch_index(switch_index),
    .sw_chain(sw_chain),
    .sw_settle(sw_settle),
    .swap_start(swap_start),
    .writeback(writeback),
    .out_chain(out_chain),
    .swap_busy(swap_busy),
    .select_req(select_req),
    .select_ack(select_ack)
  );

  state_store #(.EQ_TAPS(EQ_TAPS)) u_state_store (
    .clk(clk_core),
    .rst(rst_core[LEAF_STATE]),
    .gate_test_enable(gate_test_enable),
    .swap_start(swap_start),
    .pair_strobe(pair_strobe),
    .writeback(writeback),
    .out_chain(out_chain),
    .in_chain(sw_chain),
    .swap_busy(swap_busy),
    .quiet(quiet),
    .taps_out(taps_out),
    .delay_out(delay_out),
    .integ_out(integ_out),
    .dwell_adapted(dwell_adapted),
    .dwell_err_sum(dwell_err_sum),
    .dwell_obs_sum(dwell_obs_sum),
    .acquire(acquire),
    .swept(sweep_swept),
    .locked(sweep_locked),
    .sweep_lock(sweep_lock),
    .sweep_fail(sweep_fail),
    .load(load),
    .load_next(load_next),
    .load_sweep(load_sweep),
    .taps_in(taps_in),
    .delay_in(delay_in),
    .integ_in(integ_in),
    .good_shift(good_shift),
    .cold_delay(cold_delay),
    .restarted(restarted),
    .host_req(state_req),
    .host_we(state_we),
    .host_loop(state_loop),
    .host_addr(state_addr),
    .host_wdata(state_wdata),
    .valid_req(valid_req),
    .valid_wdata(valid_wdata),
    .host_done(state_done),
    .host_rdata(state_rdata),
    .valid(valid),
    .good(good),
    .stale(stale),
    .lock_failed(lock_failed)
  );

  capture #(
    .FRONT_CYCLES(FRONT_CYCLES),
    .CAPTURE_LAG(CAPTURE_LAG)
  ) u_capture (
    .clk(clk_core),
    .rst(rst_core[LEAF_CAPTURE]),
    .gate_test_enable(gate_test_enable),
    .capture_enable(capture_enable),
    .stream_run(stream_run),
    .load(load),
    .chain(sw_chain),
    .pair_strobe(pair_strobe),
    .cap_strobe(cap_strobe),
    .cap_word(cap_word),
    .cap_delay(cap_delay),
    .cap_drops(cap_drops),
    .cap_drops_clear(cap_drops_clear),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready)
  );

  // register port
  cfg_port u_cfg_port (
    .clk_cfg(clk_cfg),
    .rst_cfg(rst_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_core(clk_core),
    .rst_core(rst_core[LEAF_PORT]),
    .access_start(access_start),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk(clk_core),
    .rst(rst_core[LEAF_REGS]),
    .access_start(access_start),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .enable(enable),
    .lms_enable(lms_enable),
    .track_enable(track_enable),
    .capture_enable(capture_enable),
    .acquire(acquire),
    .chain_mask(chain_mask),
    .dwell(dwell),
    .blank(blank),
    .mu(mu),
    .kp(kp),
    .ki(ki),
    .good_shift(good_shift),
    .lock_shift(lock_shift),
    .cold_delay(cold_delay),
    .host_switch(host_switch),
    .chain(sw_chain),
    .in_dwell(adapt_allow),
    .blanking(sw_settle),
    .swap_busy(swap_busy),
    .stream_run(stream_run),
    .sweep_running(sweep_running),
    .stale(stale),
    .good(good),
    .lock_failed(lock_failed),
    .valid(valid),
    .delay(delay_out),
    .pair_strobe(pair_strobe),
    .pair_ready(pair_ready),
    .cap_drops(cap_drops),
    .cap_drops_clear(cap_drops_clear),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .state_req(state_req),
    .state_we(state_we),
    .state_loop(state_loop),
    .state_addr(state_addr),
    .state_wdata(state_wdata),
    .valid_req(valid_req),
    .valid_wdata(valid_wdata),
    .state_done(state_done),
    .state_rdata(state_rdata)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule

`default_nettype wire
