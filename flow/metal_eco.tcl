# Metal-only ECO on a routed database: spare cells are wired into the logic by hand
# edits, and only the nets whose pins change are routed again. No cell is added,
# removed, moved or resized, and nothing is repaired. ECO_NAME names the ECO and its
# build folder, ECO_START the routed database and ECO_EDITS the edit script.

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
file mkdir $eco_folder/reports $eco_folder/final

# The grid owns TopMetal1 and Metal5 carries the tree's trunks. The ECO's nets get
# guides on Metal2 to Metal4 only, so that Metal5, Via4 and the layers above keep every
# shape. The detailed router keeps Metal5 as its top layer, since a net with wire above
# its top layer is routed anew.
set top_layer Metal5
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15

set block [ord::get_db_block]

# start database
set start_instances {}
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "$eco: start database with [dict size $start_instances] instances"

# timing of the start database on its extracted wires
extract_corners $eco_folder/parasitics_before
timing_summary "$eco before"
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 1 -digits 3 > $eco_folder/reports/setup_${scene}_before.rpt
  report_checks -scene $scene -path_delay min -group_path_count 1 -digits 3 > $eco_folder/reports/hold_${scene}_before.rpt
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return ""
}

proc eco_net_or_new {name} {
  set net [eco_find Net $name]
  if {$net ne ""} {
    return $net
  }
  if {![string match ${::eco}_net_* $name]} {
    error "$::eco: no net $name"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The spare cells are dont_touch, so that no repair takes them. The mark is lifted for
# each connection and set again after it.
proc with_touch {inst net script} {
  set inst_mark [$inst isDoNotTouch]
  set net_mark [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_mark} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_mark
  if {$net_mark} {
    $net setDoNotTouch 1
  }
}

# The two commands of a metal-only edit script
proc eco_connect {name pin net_name} {
  set inst [eco_find Inst $name]
  if {$inst eq ""} {
    error "$::eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    error "$::eco: $name has no input pin $pin"
  }
  set net [eco_net_or_new $net_name]
  with_touch $inst [$iterm getNet] {
    $iterm disconnect
    $iterm connect $net
  }
}

# A spare cell's output drives a net that nothing else drives.
proc eco_drive {name pin net_name} {
  if {![string match spare_* $name]} {
    error "$::eco: $name is not a spare cell"
  }
  set inst [eco_find Inst $name]
  if {$inst eq ""} {
    error "$::eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "$::eco: $name has no output pin $pin"
  }
  set net [eco_net_or_new $net_name]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      error "$::eco: $net_name is driven by [[$other getInst] getName]"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    error "$::eco: $name/$pin already drives [[$iterm getNet] getName]"
  }
  with_touch $inst NULL {
    $iterm connect $net
  }
}

# The extracted wires of the start no longer fit the nets that the edits change, so
# estimates stand in until the wires are extracted again.
estimate_parasitics -placement
set pins_before [net_pins]
global_route -start_incremental
source $::env(ECO_EDITS)

# Every net whose pins changed loses its wires and is routed again. A net left with no
# pin is a fault of the edits.
set touched {}
dict for {name entries} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
  set net [$block findNet $name]
  if {[llength $entries] == 0} {
    error "$eco: net $name has no pin left"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "$eco: [llength $touched] nets with changed pins: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $eco_folder/reports/drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
check_antennas -report_file $eco_folder/reports/antenna.rpt

# no cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_instances $name]} {
    puts "$eco: cell $name added"
    incr changed
    continue
  }
  lassign [dict get $start_instances $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "$eco: cell $name moved or resized"
    incr changed
  }
}
set count [llength [$block getInsts]]
if {$count != [dict size $start_instances]} {
  puts "$eco: [expr {[dict size $start_instances] - $count}] cells removed"
  incr changed
}
if {$changed} {
  error "$eco: the cells of the start database changed"
}
puts "$eco: cells of the start database unchanged, $count cells"

# Scan chains from each scan_in port through the SCD pins to scan_out, as placement
# reports them, for the scan flush of the final netlist. Hold buffers and delay cells
# may stand between a flop and the next one's SCD pin.
proc chain_step {net} {
  set found {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $found $ports]
}

proc chain_of {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set clocks {}
  while 1 {
    lassign [chain_step $net] next ports
    if {[llength $next] > 1} {
      error "$::eco: chain $index forks after [lindex $flops end]"
    }
    if {[llength $next] == 0} break
    set next [lindex $next 0]
    lappend flops [$next getName]
    set clock_net [[$next findITerm CLK] getNet]
    if {[regexp {^clknet_.*_(clk_[a-z]+)$} [$clock_net getName] -> clock]} {
      lappend clocks $clock
    }
    set net [[$next findITerm Q] getNet]
  }
  if {"scan_out\[$index\]" ni $ports} {
    error "$::eco: chain $index does not end at scan_out\[$index\]"
  }
  return [list $flops [lsort -unique $clocks]]
}
set channel [open $eco_folder/final/chains.log w]
for {set index 0} {$index < 8} {incr index} {
  lassign [chain_of $index] flops clocks
  set line "scan chain $index: [llength $flops] flops on [join $clocks ,], ends at [lindex $flops end]"
  puts $channel $line
  puts "$eco: $line"
}
close $channel

write_db $eco_folder/final/lestes_orx.odb
write_def $eco_folder/final/lestes_orx.def
write_verilog $eco_folder/final/lestes_orx.v

# timing after the ECO
extract_corners $eco_folder/parasitics
timing_summary $eco
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 1 -digits 3 > $eco_folder/reports/setup_${scene}.rpt
  report_checks -scene $scene -path_delay min -group_path_count 1 -digits 3 > $eco_folder/reports/hold_${scene}.rpt
}
report_checks -scene slow -path_delay max -through [get_pins spare_*/*] -group_path_count 5 -digits 3 \
  > $eco_folder/reports/setup_spares.rpt
report_checks -scene fast -path_delay min -through [get_pins spare_*/*] -group_path_count 5 -digits 3 \
  > $eco_folder/reports/hold_spares.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_folder/reports/electrical.rpt
puts [format "$eco: %.0f um2 of standard cells" [cell_area]]
