{
 "top": "lestes_orx",
 "files": [
  "releases/1.0/rtl/aligner.sv",
  "releases/1.0/rtl/capture.sv",
  "releases/1.0/rtl/cfg_port.sv",
  "releases/1.0/rtl/cfg_regs.sv",
  "releases/1.0/rtl/clock_gate.sv",
  "releases/1.0/rtl/coef_store.sv",
  "releases/1.0/rtl/delay_sweep.sv",
  "releases/1.0/rtl/delay_tracker.sv",
  "releases/1.0/rtl/equalizer.sv",
  "releases/1.0/rtl/fd_filter.sv",
  "releases/1.0/rtl/lestes_orx.sv",
  "releases/1.0/rtl/lms_update.sv",
  "releases/1.0/rtl/obs_fifo.sv",
  "releases/1.0/rtl/ref_delay_line.sv",
  "releases/1.0/rtl/ref_select.sv",
  "releases/1.0/rtl/ref_window.sv",
  "releases/1.0/rtl/reset_sync.sv",
  "releases/1.0/rtl/residual.sv",
  "releases/1.0/rtl/restart_control.sv",
  "releases/1.0/rtl/sample_encode.sv",
  "releases/1.0/rtl/sequencer.sv",
  "releases/1.0/rtl/sram_1p_256x64.sv",
  "releases/1.0/rtl/sram_1p_64x64.sv",
  "releases/1.0/rtl/sram_2p_256x32.sv",
  "releases/1.0/rtl/stat_counter.sv",
  "releases/1.0/rtl/state_store.sv",
  "releases/1.0/rtl/stream_restart.sv",
  "releases/1.0/rtl/sync_2ff.sv"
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
   "releases/1.0/tb/lestes_orx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=switch +seed=1",
   "+test=swap,swap_stopped +seed=1",
   "+test=track +seed=1",
   "+test=capture_stall,meet +seed=1",
   "+test=reset_core +seed=1",
   "+test=reset_ref,reset_cfg +seed=1",
   "+test=reset_obs,acquire_reset_obs +seed=1",
   "+test=reset_all +seed=2",
   "+test=reset_transfer +seed=1",
   "+test=acquire_cold,acquire_short,acquire_idle +seed=1",
   "+test=acquire_muted,acquire_switch +seed=1"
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