# Timing repair on the built trees at both corners, setup then hold

source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_paths.tcl
read_db build/cts/1_tree.odb

# Port budgets follow the tree once it is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source tools/layout_settings.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source tools/wire_estimates.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Shift paths get hold repair only while scan_en is free, so its case analysis is lifted
# for the repairs. The shift mode's hold checks use the same trees and margins.
unset_case_analysis [get_ports scan_en]

# SRAM inputs keep 0.1 ns of hold in hand, the other ends 0.03 ns. The extra 0.07 ns sits
# on the SRAM clock pins as hold uncertainty for the repairs only.
set sram_pins [lmap entry [sram_clock_pins] { lassign $entry inst_name side; get_pins $inst_name/${side}_CLK }]
if {[llength $sram_pins] != 9} {
  error "cts repair: expected 9 SRAM clock pins, found [llength $sram_pins]"
}
set_clock_uncertainty -hold 0.12 $sram_pins

# repair, setup then hold
estimate_parasitics -placement
timing_summary "cts before repair"
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name build/cts/reports/check_placement.rpt

# reports under the committed constraints
unset_clock_uncertainty -hold $sram_pins
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
timing_summary cts
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -digits 3 > build/cts/reports/setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -digits 3 > build/cts/reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cts/reports/electrical.rpt
puts [format "cts: %.0f um2 of standard cells" [cell_area]]

write_db build/cts/lestes_orx.odb
write_def build/cts/lestes_orx.def
