# Routing: global route, antenna repair, detailed route, fill and the final views

source flow/corners.tcl
source flow/timing_summary.tcl
read_db build/cts/lestes_orx.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source tools/layout_settings.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source tools/wire_estimates.tcl
file mkdir build/route/reports build/final

# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin access alone. TopMetal1
# carries only the grid and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowding Metal2 slows detailed routing most, so global routing leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
global_route -congestion_report_file build/route/reports/congestion.rpt -verbose
write_db build/route/1_global.odb

# Detailed routing starts only from a global route that nearly meets timing.
estimate_parasitics -global_routing
timing_summary "global route"
set worst_setup [lindex [find_timing_paths -path_delay max -scene slow] 0]
report_checks -scene slow -path_delay max -group_path_count 5 -digits 3 > build/route/reports/setup_global.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -digits 3 > build/route/reports/hold_global.rpt
if {[get_property $worst_setup slack] < -0.15} {
  error [format "route: setup slack %.3f ns at global route, see build/route/reports/setup_global.rpt" \
    [get_property $worst_setup slack]]
}

# antennas, with a margin under the kit's ratios
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose -report_file_name build/route/reports/check_placement.rpt
write_db build/route/2_antenna.odb

# detailed route
detailed_route -output_drc build/route/reports/drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
write_db build/route/3_detailed.odb

# filler cells, without decap, and supply pins onto their nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name build/route/reports/check_placement_final.rpt
check_antennas -report_file build/route/reports/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db build/final/lestes_orx.odb
write_def build/final/lestes_orx.def
write_verilog build/final/lestes_orx.v

# timing on extracted wires at both corners
extract_corners build/route/parasitics
timing_summary route
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -digits 3 > build/route/reports/setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -digits 3 > build/route/reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/route/reports/electrical.rpt
puts [format "route: %.0f um2 of standard cells" [cell_area]]
