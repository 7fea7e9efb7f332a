# Routed ECO: repair of the last slew, capacitance, setup and hold misses on extracted wires

source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_paths.tcl
read_db build/final/lestes_orx.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source tools/layout_settings.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source tools/wire_estimates.tcl
file mkdir build/eco/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# timing on the routed wires
extract_corners build/eco/parasitics_before
timing_summary "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/eco/reports/electrical_before.rpt

# Pins and places of every net, to find the nets that the repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

remove_fillers
set pins_before [net_pins]
global_route -start_incremental

# The SRAM clock trims were chosen on estimated wires, so each is chosen again on the
# extracted ones, before the repairs and after them. The new routes of the trim and clock
# nets move the offsets by up to 60 ps, so the aim keeps 80 ps inside the window.
proc trim_again {{only {}}} {
  foreach entry [sram_clock_pins] {
    lassign $entry inst_name side clock
    set pin_name $inst_name/${side}_CLK
    if {[llength $only] && $pin_name ni $only} continue
    set registers [concat {*}[dict values [port_registers $inst_name $side $clock]]]
    set aim [aim_for $registers slow 0.5 0.4 0.8 0.08]
    set window [window_for $registers slow 0.4 0.8 0.08]
    set instances {}
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm ${side}_CLK] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sram_clock_trim_* [$driver getName]]} break
      set instances [linsert $instances 0 [get_cells [$driver getName]]]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $instances] == 0} {
      error "eco: $pin_name has no trim cell"
    }
    lassign [sweep_trim $pin_name $aim $instances {} $window] miss cells
    puts [format "eco: %s behind %s, %+.3f ns from its aim" $pin_name [join $cells " and "] $miss]
  }
}
trim_again

# Repairs, with the same hold margins as after the tree. The rerouted nets come out a little
# longer than their estimates, so the slew and capacitance limits keep 5% in hand.
repair_design -cap_margin 5 -slew_margin 5

# The kit has one size of o21ai, a221oi and several other gates, so behind a long wire
# repair_design cannot always bring an SRAM input under the views' 0.595 ns slew limit.
# Each SRAM input still over 0.54 ns gets a buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_input_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} continue
    set pin [get_pins [$inst getName]/$name]
    if {[get_property $pin slew_max] < 0.54} continue
    set box [$iterm getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    if {[$box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$box yCenter]} {
      set y [expr {[$macro_box yMin] / double($dbu) - 6.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + 6.0}]
    }
    insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name sram_input -net_name sram_input
    incr sram_input_buffers
  }
}
puts "eco: $sram_input_buffers SRAM inputs buffered for slew"

# Sign-off reads an older revision of the cell Liberty than the flow, with smaller pin
# capacitances, and the chip may time the block with either. The setup margin keeps the
# flow's own view positive too, where 0.02 ns left it at +0.002 ns.
repair_timing -setup -setup_margin 0.10 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
set sram_pins [lmap entry [sram_clock_pins] { lassign $entry inst_name side; get_pins $inst_name/${side}_CLK }]
set_clock_uncertainty -hold 0.12 $sram_pins
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
unset_clock_uncertainty -hold $sram_pins
set_case_analysis 0 [get_ports scan_en]
trim_again
detailed_placement

# The detailed router keeps standing wires, so the touched nets lose theirs and are
# routed again.
set touched 0
dict for {name entries} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc build/eco/reports/drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1

# On the detailed routes a trim can still leave its pin outside the window (the obs FIFO
# write clock once came out at 0.39 ns), so every SRAM clock pin is measured on the
# extracted wires, and a pin within 20 ps of an edge is trimmed again and routed once more.
proc routed_offsets {pin_name} {
  lassign [split [file tail $pin_name] _] side
  set inst_name [file dirname $pin_name]
  set clock [clock_of_net [[[[ord::get_db_block] findInst $inst_name] findITerm ${side}_CLK] getNet]]
  set sram_time [latency $pin_name slow]
  set offsets [lmap register [concat {*}[dict values [port_registers $inst_name $side $clock]]] {
    expr {[latency $register slow] - $sram_time}
  }]
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

proc reroute_touched {pins_before label} {
  global_route -start_incremental
  set touched 0
  dict for {name entries} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets routed $label"
  global_route -end_incremental
  detailed_route -output_drc build/eco/reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
}

extract_corners build/eco/parasitics_routed
set pins_routed [net_pins]
set again {}
foreach entry [sram_clock_pins] {
  lassign $entry inst_name side clock
  set pin_name $inst_name/${side}_CLK
  lassign [routed_offsets $pin_name] least most
  puts [format "eco: %s routed offset %.3f to %.3f ns" $pin_name $least $most]
  if {$least < 0.42 || $most > 0.78} {
    lappend again $pin_name
  }
}

# A trim that stays late at every size hangs on a tree net that is itself late. The tap
# RAM's trim once sat on a 1.6 mm leaf net and stayed 0.13 ns late at every size, also
# beside the net's driver. Such a trim moves up one level of the tree, beside the driver
# of the net above, and is sized again on the new routes.
set moved {}
if {[llength $again]} {
  trim_again $again
  set block [ord::get_db_block]
  set moves {}
  foreach pin_name $again {
    lassign [routed_offsets $pin_name] least most
    if {$least >= 0.42} continue
    set net [[[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]] getNet]
    set first ""
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sram_clock_trim_* [$driver getName]]} break
      set first $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || $first eq ""} continue
    set upper [[$driver findITerm A] getNet]
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend moves [list $pin_name $first $net $upper [$iterm getInst]]
      }
    }
  }

  # The timer sees a moved trim's new input net only on the next extraction, so the
  # trims are placed before they are connected, and the edits are made in the database.
  foreach move $moves {
    lassign $move pin_name first net upper upper_driver
    $first setLocation {*}[$upper_driver getLocation]
    $first swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
  detailed_placement
  foreach move $moves {
    lassign $move pin_name first net upper upper_driver
    set input [$first findITerm A]
    $input disconnect
    $input connect $upper
    puts "eco: $pin_name trim [$first getName] moved from [$net getName] to [$upper getName]"
    lappend moved $pin_name
  }
  reroute_touched $pins_routed "once more"
  puts "eco: [llength $again] SRAM clock pins trimmed again, [llength $moved] trims moved"
}

if {[llength $moved]} {
  extract_corners build/eco/parasitics_moved
  set pins_moved [net_pins]
  trim_again $moved
  detailed_placement
  reroute_touched $pins_moved "after the moved trims were sized"
  foreach pin_name $moved {
    lassign [routed_offsets $pin_name] least most
    puts [format "eco: %s offset %.3f to %.3f ns before the last routes" $pin_name $least $most]
  }
}

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name build/eco/reports/check_placement.rpt
check_antennas -report_file build/eco/reports/antenna.rpt

write_db build/eco/lestes_orx.odb
write_def build/eco/lestes_orx.def
write_verilog build/eco/lestes_orx.v

# timing after the ECO
extract_corners build/eco/parasitics
timing_summary eco
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -digits 3 > build/eco/reports/setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -digits 3 > build/eco/reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/eco/reports/electrical.rpt
puts [format "eco: %.0f um2 of standard cells" [cell_area]]
