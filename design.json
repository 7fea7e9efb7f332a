{
 "top": "lestes_orx",
 "files": [
  "rtl/aligner.sv",
  "rtl/capture.sv",
  "rtl/cfg_port.sv",
  "rtl/cfg_regs.sv",
  "rtl/clock_gate.sv",
  "rtl/coef_store.sv",
  "rtl/delay_sweep.sv",
  "rtl/delay_tracker.sv",
  "rtl/equalizer.sv",
  "rtl/fd_filter.sv",
  "rtl/lestes_orx.sv",
  "rtl/lms_update.sv",
  "rtl/obs_fifo.sv",
  "rtl/ref_delay_line.sv",
  "rtl/ref_select.sv",
  "rtl/ref_window.sv",
  "rtl/reset_sync.sv",
  "rtl/reset_tree.sv",
  "rtl/residual.sv",
  "rtl/restart_control.sv",
  "rtl/sample_encode.sv",
  "rtl/sequencer.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/sram_1p_64x64.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/stat_counter.sv",
  "rtl/state_store.sv",
  "rtl/stream_restart.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.51,
   "target_ns": 6.51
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
   "tb/lestes_orx_tb.sv"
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
   "+test=reset_ref,reset_cfg,restart_words,stop_ref_fill,stop_ref_short,stop_obs,port_cfg_reset,port_swap_cfg_reset,port_held_write,port_held_read,port_held_switch +seed=1",
   "+test=reset_obs,acquire_reset_obs,hold_ref,hold_obs,port_held_core +seed=1",
   "+test=reset_all,port_core_reset_write,port_repeat,port_bridge,port_held_acked +seed=2",
   "+test=reset_transfer,swap_restart_ref +seed=1",
   "+test=port_power_up_held,acquire_cold,acquire_short,acquire_idle +seed=1",
   "+test=port_power_up,acquire_muted,acquire_switch,acquire_any_peak,port_earliest,port_busy +seed=1"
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
   "constraints/r3/func.sdc",
   "constraints/r3/shift.sdc"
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
