# Worst setup path of each class of clk_core path, and of each crossing's bound, on a
# layout database at the slow corner. Words in the environment: PATH_DB (the database),
# PATH_SPEF (optional, the slow corner's extracted wires, with the clock trees propagated;
# otherwise placement estimates from the extraction rules and ideal clocks) and PATH_REPORT.

source flow/libraries.tcl
read_db $::env(PATH_DB)
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PATH_SPEF)
} else {
  read_sdc constraints/func.sdc
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  source tools/wire_estimates.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set srams {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [$inst getName]
  } elseif {[string match *slgcp* $master] && ![string match spare_* [$inst getName]]} {
    lappend gate_pins [$inst getName]/GATE
  }
}

set report [open $::env(PATH_REPORT) w]
proc worst {report label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0 {*}$args]
  set worst_path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$worst_path eq ""} {
    puts $report [format "%-22s no path" $label]
    return
  }
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  puts $report [format "%-22s %7.3f ns  %5d failing  %s -> %s" $label [get_property $worst_path slack] \
    [llength $paths] $start $end]
}

# clk_core classes
worst $report "sram read" -from [get_cells $srams] -to [get_clocks clk_core]
worst $report "sram inputs" -to [get_cells $srams]
worst $report "core reset" -from [get_cells -quiet {u_rst_core.*}]
worst $report "equalizer" -to [get_cells -quiet {u_aligner.u_equalizer.*}]
worst $report "lms update" -to [get_cells -quiet {u_aligner.u_lms.*}]
worst $report "residual" -to [get_cells -quiet {u_aligner.u_residual.*}]
worst $report "tracker" -to [get_cells -quiet {u_aligner.u_tracker.*}]
worst $report "clock-gate enables" -to [get_pins $gate_pins]
worst $report "capture outputs" -to [get_ports {cap_data* cap_valid}]
worst $report "switch outputs" -to [get_ports {sw_chain* sw_settle}]
worst $report "all clk_core" -to [get_clocks clk_core]

# crossing bounds
foreach {launch capture} {clk_core clk_ref clk_ref clk_core clk_core clk_obs clk_obs clk_core clk_core clk_cfg clk_cfg clk_core} {
  worst $report "$launch to $capture" -from [get_clocks $launch] -to [get_clocks $capture]
}

# the worst endpoints of the core clock
puts $report ""
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -to [get_clocks clk_core]] {
  puts $report [format "%7.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
