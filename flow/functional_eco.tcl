# A functional ECO on a routed database: netlist edits, placement of the new cells in
# free sites, incremental routing of the touched nets, and repair where the edit cost
# slack. ECO_NAME names the ECO and its build folder, ECO_START the routed database that
# it starts from and ECO_EDITS its edit script.

source flow/corners.tcl
source flow/timing_summary.tcl
set eco $::env(ECO_NAME)
set eco_folder build/$eco
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source tools/layout_settings.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
file mkdir $eco_folder/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix ${eco}_

# start database
set start_instances {}
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "$::eco: start database with [dict size $start_instances] instances"

# start cells that moved or changed size
proc start_changes {} {
  set moved 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_instances $name]} continue
    lassign [dict get $::start_instances $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  return [list $moved $resized]
}

# Pins and places of every net, to find the nets whose wires the edit invalidates
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Names in the edit script are those of the written netlist; the database escapes the
# brackets of names that are not buses.
proc eco_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "$::eco: no net $name"
}

proc eco_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "$::eco: no instance $name"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The four commands of the edit script. A net that an edit names and the database
# lacks is made only under the ECO's own prefix, so that a misspelt start net stops
# the stage.
proc eco_net_or_new {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match ${::prefix}net_* $name]} {
    error "$::eco: no net $name"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_gate {name master pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "$::eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$::eco: $master has no pin $pin"
    }
    $iterm connect [eco_net_or_new $net_name]
    lappend ::eco_touched_nets $net_name
  }
  lappend ::eco_new_instances $name
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    error "$::eco: $name has no input pin $pin"
  }
  lappend ::eco_touched_nets [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [eco_net_or_new $net_name]
}

proc eco_split {net_name new_name} {
  set net [eco_net $net_name]
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    error "$::eco: $net_name has no driver"
  }
  set target [eco_net_or_new $new_name]
  $driver disconnect
  $driver connect $target
  lappend ::eco_touched_nets $net_name $new_name
}

proc eco_undrive {net_name} {
  set net [eco_net $net_name]
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    error "$::eco: $net_name has no driver"
  }
  lappend ::eco_orphans [[$driver getInst] getName]
  $driver disconnect
  lappend ::eco_touched_nets $net_name
}

set pins_before [net_pins]
set eco_orphans {}
set eco_new_instances {}
set eco_touched_nets {}
global_route -start_incremental

# netlist edits, written out by hand and checked against the patched synthesis
source $::env(ECO_EDITS)
puts "$::eco: [llength $eco_new_instances] gates added by the edits"

# Gates whose outputs no longer reach a load go, from the nets that the edits left.
# Registers, macros, clock cells and the tree are never taken.
proc drivers_of {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      lappend result [[$driver getInst] getName]
    }
  }
  return $result
}

set removed {}
set candidates [lsort -unique [concat $eco_orphans [drivers_of [lsort -unique $eco_touched_nets]]]]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $removed $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*gcp* [$master getName]]
        || [string match clk* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    if {$loads > 0} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set inet [$iterm getNet]
      if {$inet eq "NULL" || [$inet isSpecial] || [$iterm isOutputSignal]} continue
      lappend inputs [$inet getName]
    }
    dict set removed $name [$master getName]
    odb::dbInst_destroy $inst
    lappend next {*}[drivers_of $inputs]
  }
  set candidates [lsort -unique $next]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "$::eco: [dict size $removed] gates removed that lost their loads"
set channel [open $::eco_folder/reports/removed.txt w]
dict for {name master} $removed {
  puts $channel "$name $master"
}
close $channel

# Each new gate starts at the centre of the pins that it connects, and the fill cells
# around it are taken out, so that the legalizer finds free sites there. Every cell of
# the start database is fixed meanwhile.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [$inst getName]]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
# The new gates are placed by a few rounds of moving each to the centre of the placed
# pins that it connects, start cells and new gates alike, so that a chain of new gates
# stays together between its sources and its loads.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[$peer getName] eq [$inst getName] || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 12} {incr round} {
  foreach name $eco_new_instances {
    set inst [$block findInst $name]
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      if {$round > 0} {
        error "$::eco: $name connects to nothing that is placed"
      }
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

set fill_removed 0
set halo [expr {12 * $dbu}]
foreach name $eco_new_instances {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  dict for {row fills} $fill_rows {
    if {abs($row - $y) > $halo} continue
    set kept {}
    foreach entry $fills {
      lassign $entry fx fill_name
      if {abs($fx - $x) < $halo + $width} {
        set filler [$block findInst $fill_name]
        if {$filler ne "NULL"} {
          odb::dbInst_destroy $filler
          incr fill_removed
        }
      } else {
        lappend kept $entry
      }
    }
    dict set fill_rows $row $kept
  }
}
puts "$::eco: $fill_removed fill cells taken out around the new gates"
puts "$::eco: after fill removal, start cells moved and resized: [start_changes]"

# Repairs touch only the new gates, the nets whose pins the edit changed and buffers of
# their own: every other cell and net of the start database is held as it is, because
# the repairs would otherwise rebuild nets all over the die on estimated wires.
set eco_nets [dict create]
dict for {name entries} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
    dict set eco_nets $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_instances [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "$::eco: [dict size $eco_nets] nets open to repair"

proc reroute_touched {pins_before} {
  set touched 0
  dict for {name entries} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_folder/reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
  return $touched
}

proc legalize_new {} {
  detailed_placement
  global_connect
}

# The legalizer and the repairs move only what the edit and the repairs added: every
# placed cell of the start database is fixed until the end of the stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_instances [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# electrical repair of the new drivers on estimated wires, then the first route
estimate_parasitics -placement
repair_design -cap_margin 5 -slew_margin 5 -buffer_gain 0
puts "$::eco: before repair, start cells moved and resized: [start_changes]"
legalize_new
set rerouted [reroute_touched $pins_before]
puts "$::eco: after legalize, start cells moved and resized: [start_changes]"
puts "$::eco: $rerouted nets routed again"

# timing on the extracted wires, and one round of repair where the edit missed
extract_corners $::eco_folder/parasitics_routed
timing_summary "$eco routed"
proc worst_slack {delay scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -scene $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set worst_setup [worst_slack max slow]
set worst_hold [worst_slack min {slow fast}]
report_checks -scene slow -path_delay max -path_group clk_core -group_path_count 3 -digits 3 -fields {fanout cap slew} > $::eco_folder/reports/setup_routed.rpt
puts [format "$::eco: routed setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
# Up to three rounds of repair where the edit missed, each on the extracted wires of
# the last route. Only the new gates and the nets of the edit are open to it.
for {set round 1} {$round <= 3 && ($worst_setup < 0.0 || $worst_hold < 0.0)} {incr round} {
  set pins_routed [net_pins]
  global_route -start_incremental
  repair_design -cap_margin 5 -slew_margin 5
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
  set_case_analysis 0 [get_ports scan_en]
  legalize_new
  set again [reroute_touched $pins_routed]
  extract_corners $::eco_folder/parasitics_routed
  set worst_setup [worst_slack max slow]
  set worst_hold [worst_slack min {slow fast}]
  puts [format "$::eco: repair round %d, %d nets routed again, setup %.3f ns, hold %.3f ns" $round $again $worst_setup $worst_hold]
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $held {
  [$block findInst $name] setPlacementStatus PLACED
}

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $::eco_folder/reports/check_placement.rpt
check_antennas -report_file $::eco_folder/reports/antenna.rpt

# no start cell moved
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_instances $name]} continue
  lassign [dict get $start_instances $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_instances [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
puts "$::eco: $added cells added, [dict size $removed] removed, $moved moved, $resized resized"
set channel [open $::eco_folder/reports/changed_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_instances $name]} continue
  lassign [dict get $start_instances $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts $channel "$name $master [[$inst getMaster] getName] $location [$inst getLocation]"
  }
}
close $channel
if {$moved} {
  error "$::eco: $moved cells of the start database moved"
}

write_db $::eco_folder/final/lestes_orx.odb
write_def $::eco_folder/final/lestes_orx.def
write_verilog $::eco_folder/final/lestes_orx.v

# timing after the ECO
extract_corners $::eco_folder/parasitics
timing_summary $eco
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -digits 3 > $::eco_folder/reports/setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -digits 3 > $::eco_folder/reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_folder/reports/electrical.rpt
puts [format "$::eco: %.0f um2 of standard cells" [cell_area]]
