{
  "top": "lestes_orx",
  "files": [
    "build/eco3/src/rtl/aligner.sv",
    "build/eco3/src/rtl/capture.sv",
    "build/eco3/src/rtl/cfg_port.sv",
    "build/eco3/src/rtl/cfg_regs.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/coef_store.sv",
    "build/eco3/src/rtl/delay_sweep.sv",
    "build/eco3/src/rtl/delay_tracker.sv",
    "build/eco3/src/rtl/equalizer.sv",
    "build/eco3/src/rtl/fd_filter.sv",
    "build/eco3/src/rtl/lestes_orx.sv",
    "build/eco3/src/rtl/lms_update.sv",
    "build/eco3/src/rtl/obs_fifo.sv",
    "build/eco3/src/rtl/ref_delay_line.sv",
    "build/eco3/src/rtl/ref_select.sv",
    "build/eco3/src/rtl/ref_window.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/residual.sv",
    "build/eco3/src/rtl/restart_control.sv",
    "build/eco3/src/rtl/sample_encode.sv",
    "build/eco3/src/rtl/sequencer.sv",
    "build/eco3/src/rtl/sram_1p_256x64.sv",
    "build/eco3/src/rtl/sram_1p_64x64.sv",
    "build/eco3/src/rtl/sram_2p_256x32.sv",
    "build/eco3/src/rtl/stat_counter.sv",
    "build/eco3/src/rtl/state_store.sv",
    "build/eco3/src/rtl/stream_restart.sv",
    "build/eco3/src/rtl/sync_2ff.sv"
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
      "build/eco3/src/tb/lestes_orx_tb.sv"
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
