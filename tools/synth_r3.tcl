# Synthesis of lestes_orx with gatesyn, release 3.0: release 2.0's script, with the rewrites
# that are hardest to prove left out
# Words: netlist sdc eq_taps source..

lassign $argv netlist sdc eq_taps
set sources [lrange $argv 3 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count 4

# libraries, the macros' Liberty last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are put in by the layout, so synthesis must not use them as multiplexed flops.
# The hold cell and the second-drive reset flop are barred as in the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Every register of the source stays under its own name and polarity, so that
# sign-off's register checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_core_n rst_ref_n rst_obs_n rst_cfg_n}
read_rtl -top lestes_orx -parameter EQ_TAPS=$eq_taps {*}$sources
link_design lestes_orx

read_sdc -read_dir /opt/signoff $sdc

# Load enables become clock gates with a test input, held at most 32 registers each.
# Synthesis ties the test input low, and the layout's scan step joins it to test_mode.
# The equivalence proof also builds the design without them (SYNTH_CLOCK_GATING=off),
# as the middle step between the RTL and the gated netlist.
if {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING) eq "off"} {
  set_clock_gating -off
} else {
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 32
}

# A synthesis of an edited text, whose netlist is to be proved against an earlier one's
# layout, builds its operators as that synthesis did: SYNTH_GUIDE names the earlier run's
# choices.txt (synthesize -like). Without it the netlist is as before.
set like {}
if {[info exists env(SYNTH_GUIDE)] && $env(SYNTH_GUIDE) ne ""} {
  set like [list -like $env(SYNTH_GUIDE)]
}

# The inner stages guide the equivalence proof and leave the netlist as it is. At 6.510 ns
# the gated build and the ungated one of the proof's middle step built the equalizer's
# low products of tap 2 in different forms, and their proof left 17 registers undecided
# in 600 s. With -provable both build them alike, and the proof closes in under a minute.
synthesize -provable -stages [file dirname $netlist]/stages {*}$like
write_hints [file dirname $netlist]/stages
# how the operators were built, for a later run's SYNTH_GUIDE; the netlist stays the same
report_choices > [file dirname $netlist]/choices.txt
report_design_area
report_cell_usage -flat
report_checks -path_count 1
report_wns
write_netlist $netlist
