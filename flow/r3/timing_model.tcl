# Liberty timing model of the routed block in one mode at one corner

set mode $::env(TIMING_MODEL_MODE)
set corner $::env(TIMING_MODEL_CORNER)
if {$mode ni {func shift}} {
  error "timing model: no mode named $mode"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "timing model: no corner named $corner"
  }
}

# Each model is written in a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output.
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(TIMING_MODEL_DATABASE)
read_spef -corner $corner $::env(TIMING_MODEL_PARASITICS)

# The constraints are read without set_driving_cell, because the model would otherwise
# count the buf_4 at each input into every arc and the top adds its own driver.
set folder $::env(TIMING_MODEL_WORK)
file mkdir $folder
foreach name [list $mode common] {
  set channel [open constraints/$name.sdc]
  set text [read $channel]
  close $channel
  set dropped [regsub -all -line {^[ \t]*set_driving_cell .*$} $text {} text]
  regsub -all {constraints/(r3/)?common\.sdc} $text $folder/common.sdc text
  set channel [open $folder/$name.sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "timing model: $dropped set_driving_cell lines left out of constraints/$name.sdc"
}
set ::clock_tree_built 1
read_sdc $folder/$mode.sdc
set_propagated_clock [all_clocks]
source tools/view_settings.tcl

# The model gives each reset the removal check of its synchronizer against the
# synchronizer's clock, beside the recovery check that it carries as a setup arc. The
# block waives removal because the release passes two stages, but the chip needs both
# sides of the window to time a release from its own registers.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ref_n rst_obs_n rst_cfg_n}]

# Case analysis holds scan_en and test_mode at 1 in shift, which would leave them without
# arcs. Freed here, they get setup and hold against each clock whose scan flops or clock
# gates they reach, at the shift clocks and margins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

set model $::env(TIMING_MODEL_OUT)
file mkdir [file dirname $model]
write_timing_model -scene $corner -library_name lestes_orx_${mode}_$corner -cell_name lestes_orx $model
puts "timing model: wrote $model"
