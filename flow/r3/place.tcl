# Placement: global placement, scan stitching, spare cells, repair and detailed placement

source flow/libraries.tcl
read_db build/floorplan/lestes_orx.odb
read_sdc constraints/func.sdc
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source tools/wire_estimates.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir build/place/reports

# global placement
global_placement -timing_driven -routability_driven -density 0.60
write_db build/place/1_global.odb

# The detailed placer empties a partial blockage as if it were a full one, so the
# channels' density limit serves global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains by location and the scan_en tree
source flow/scan_stitch.tcl
write_db build/place/2_stitched.odb

# spare cells, off the chains
source flow/spares.tcl
write_db build/place/3_spares.odb

# Every port that switches meets a buffer first, scan ports and resets included, placed
# at its pin. buffer_ports leaves out the clock ports, whose root buffers come with the
# trees, and scan_en and test_mode, which are constant in every mode.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# buffer_ports passes over some of the reset inputs (rst_core_n, rst_ref_n and rst_obs_n),
# so every other port that still meets logic gets its buffer from insert_buffer.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk_core clk_ref clk_obs clk_cfg scan_en test_mode}} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      lappend port_buffers [list $bterm [$iterm getInst]]
      set buffered 1
    }
  }
  if {$buffered} continue
  set pin [$bterm getBBox]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net]
  lappend port_buffers [list $bterm [sta::sta_to_db_inst $buffer]]
}

# The timing repairs after the tree would take the buffers off the reset ports again, so
# every port buffer is kept as placed.
set_dont_touch [get_cells [lmap entry $port_buffers { [lindex $entry 1] getName }]]

# Slew, capacitance, fanout and long wires. Placement estimates fall short of the extracted
# wires at the slow corner, so the limits keep a margin here. Slews over 1 ns come from weak
# gates on long wires, which cost setup time once routed and left an SRAM data pin over its
# 0.595 ns limit behind a gate that no sizing could mend, so this repair holds every net
# to 1 ns.
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
repair_design -cap_margin 15 -slew_margin 10

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name build/place/reports/check_placement.rpt

# Every endpoint must be constrained before the tree is built on this placement. The
# spare flops have their clock pins tied low, so only those pins may be unclocked.
with_output_to_variable setup_findings { check_setup -verbose }
set findings {}
set spare_clocks 0
foreach line [split $setup_findings "\n"] {
  if {[regexp {^\s*spare_\d+_flop\d/CLK$} $line]} {
    incr spare_clocks
  } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ unclocked register} $line]} {
    lappend findings $line
  }
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "place: constraints leave endpoints untimed"
}
puts "place: $spare_clocks spare flop clock pins tied low"

# slow corner timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > build/place/reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > build/place/reports/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end > build/place/reports/slack_by_group.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/reports/electrical.rpt
foreach clock {clk_core clk_ref clk_obs clk_cfg} {
  set setup [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
  set hold [lindex [find_timing_paths -path_group $clock -path_delay min] 0]
  puts [format "place: %s worst setup slack %.3f ns, hold %.3f ns" $clock \
    [get_property $setup slack] [get_property $hold slack]]
}
puts [format "place: total negative setup slack %.3f ns" [total_negative_slack -max]]

# cells and area after placement
set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
puts [format "place: %d cells, %.0f um2 of cells, core %.2f x %.2f um" $cells $cell_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# distance of each port buffer from its pin
set farthest 0.0
foreach entry $port_buffers {
  lassign $entry bterm inst
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d port buffers, the farthest %.1f um from its pin" [llength $port_buffers] $farthest]

write_db build/place/lestes_orx.odb
write_def build/place/lestes_orx.def
write_verilog build/place/lestes_orx.v
