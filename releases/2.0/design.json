{
 "top": "lestes_orx",
 "files": [
  "releases/2.0/rtl/aligner.sv",
  "releases/2.0/rtl/capture.sv",
  "releases/2.0/rtl/cfg_port.sv",
  "releases/2.0/rtl/cfg_regs.sv",
  "releases/2.0/rtl/clock_gate.sv",
  "releases/2.0/rtl/coef_store.sv",
  "releases/2.0/rtl/delay_sweep.sv",
  "releases/2.0/rtl/delay_tracker.sv",
  "releases/2.0/rtl/equalizer.sv",
  "releases/2.0/rtl/fd_filter.sv",
  "releases/2.0/rtl/lestes_orx.sv",
  "releases/2.0/rtl/lms_update.sv",
  "releases/2.0/rtl/obs_fifo.sv",
  "releases/2.0/rtl/ref_delay_line.sv",
  "releases/2.0/rtl/ref_select.sv",
  "releases/2.0/rtl/ref_window.sv",
  "releases/2.0/rtl/reset_sync.sv",
  "releases/2.0/rtl/residual.sv",
  "releases/2.0/rtl/restart_control.sv",
  "releases/2.0/rtl/sample_encode.sv",
  "releases/2.0/rtl/sequencer.sv",
  "releases/2.0/rtl/sram_1p_256x64.sv",
  "releases/2.0/rtl/sram_1p_64x64.sv",
  "releases/2.0/rtl/sram_2p_256x32.sv",
  "releases/2.0/rtl/stat_counter.sv",
  "releases/2.0/rtl/state_store.sv",
  "releases/2.0/rtl/stream_restart.sv",
  "releases/2.0/rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.272,
   "target_ns": 7.272
  },
  {
   "port": "clk_ref",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_obs",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_cfg",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ref_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_obs_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lestes_orx_tb",
  "files": [
   "releases/2.0/tb/lestes_orx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=switch,restart_blank,swap_restart_hold +seed=1",
   "+test=swap,swap_stopped,swap_restart_stopped,hold_swap_ref,hold_swap_obs +seed=1",
   "+test=track,swap_restart_obs +seed=1",
   "+test=capture_stall,meet,swap_reset_core,acquire_end_dwell,stale_overlap +seed=1",
   "+test=reset_core,acquire_lock_meet,acquire_end_swap,port_core_reset_read,port_swap_core_reset +seed=1",
   "+test=reset_ref,reset_cfg,restart_words,stop_ref_fill,stop_ref_short,stop_obs,port_cfg_reset,port_swap_cfg_reset +seed=1",
   "+test=reset_obs,acquire_reset_obs,hold_ref,hold_obs +seed=1",
   "+test=reset_all,port_core_reset_write +seed=2",
   "+test=reset_transfer,swap_restart_ref +seed=1",
   "+test=acquire_cold,acquire_short,acquire_idle +seed=1",
   "+test=acquire_muted,acquire_switch,acquire_any_peak +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lestes_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_aligned_per_valid_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
