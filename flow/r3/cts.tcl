# Clock trees and the SRAM clock schedule

source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_paths.tcl
read_db build/place/lestes_orx.odb
read_sdc constraints/func.sdc
source tools/layout_settings.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source tools/wire_estimates.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir build/cts/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned_offset 0.5
set least_offset 0.4
set most_offset 0.8

# SRAM clock pins and the registers on their paths
set sram_pins [sram_clock_pins]
if {[llength $sram_pins] != 9} {
  error "cts: expected 9 SRAM clock pins, found [llength $sram_pins]"
}
set registers_of [dict create]
foreach entry $sram_pins {
  lassign $entry inst_name side clock
  set registers [concat {*}[dict values [port_registers $inst_name $side $clock]]]
  if {[llength $registers] == 0} {
    error "cts: no register of $clock on the paths of $inst_name/${side}_CLK"
  }
  dict set registers_of "$inst_name/${side}_CLK" [lsort -unique $registers]
}

# The tree builder would balance the SRAM pins with the registers, so they are taken off
# their clock nets until the register trees stand.
foreach entry $sram_pins {
  lassign $entry inst_name side clock
  [[$block findInst $inst_name] findITerm ${side}_CLK] disconnect
}

# Register trees planned for power: no buffer above the 8x drive. The 16x buffers of
# release 1.2's trees cost more in their own pins and inside than the levels that they
# save, and a tree of 2x and 4x buffers alone ran over the insertion limit on its
# trunk (run record 17, Trial layouts).
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc port_net {clock} {
  [[ord::get_db_block] findBTerm $clock] getNet
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clk_ref and clk_obs: a fixed delay stage between the port and the register tree
set stage_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach clock {clk_ref clk_obs} {
  set net [port_net $clock]
  lassign [location_of [lindex [$net getBTerms] 0]] x y
  set y [expr {$y - round(20 * $dbu)}]
  set stage [insert_buffer -net [$net getName] -buffer_cell [lindex $stage_cells 0] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_root_delay -net_name ${clock}_tree]
  set best ""
  foreach cell $stage_cells {
    replace_cell $stage $cell
    estimate_parasitics -placement
    set delay [expr {[latency [get_full_name $stage]/X slow] - [latency [get_full_name $stage]/A slow]}]
    if {$best eq "" || abs($delay - 0.5) < abs([lindex $best 1] - 0.5)} {
      set best [list $cell $delay]
    }
  }
  replace_cell $stage [lindex $best 0]
  puts [format "cts: %s root delay stage %s, %.3f ns at the slow corner" $clock {*}$best]
}
estimate_parasitics -placement

# Tree nets ahead of any gate or inversion, with the count of their loads
proc tree_nets {clock} {
  set found {}
  set pending [list [port_net $clock]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
    lappend found [list $net $loads]
  }
  return $found
}

proc driver_pin {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $clock
}

# Each SRAM pin hangs on the tree net nearest its aim, ahead of any gate, behind a trim
# buffer or delay cell whose size is chosen by the arrival that it gives. Where one cell
# leaves the pin more than 30 ps off its aim, a second cell goes in series if that comes
# nearer. The trims are chosen on estimated wires, which read up to 60 ps off the
# extracted ones here, so the aim keeps 50 ps inside the window.
set refresh {estimate_parasitics -placement}
set index 0
foreach entry $sram_pins {
  lassign $entry inst_name side clock
  set pin_name "$inst_name/${side}_CLK"
  set aim [aim_for [dict get $registers_of $pin_name] slow $planned_offset $least_offset $most_offset 0.05]
  set window [window_for [dict get $registers_of $pin_name] slow $least_offset $most_offset 0.05]
  set iterm [[$block findInst $inst_name] findITerm ${side}_CLK]
  lassign [location_of $iterm] pin_x pin_y
  set macro_box [[$block findInst $inst_name] getBBox]
  set keep [expr {round(12 * $dbu)}]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set buffer_y [expr {[$macro_box yMin] - $keep}]
  } else {
    set buffer_y [expr {[$macro_box yMax] + $keep}]
  }
  set buffer_location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]

  # The write clocks of the 2P macros are taken ahead of the root delay stage. Elsewhere
  # the candidates are ranked by the net's arrival, a buffer and 0.25 ns per mm of wire.
  set candidates {}
  if {$clock in {clk_ref clk_obs}} {
    set candidates [list [list 0.0 [port_net $clock]]]
  } else {
    foreach item [tree_nets $clock] {
      lassign $item net loads
      if {$loads >= 8} continue
      set driver [driver_pin $net $clock]
      if {$driver eq $clock} {
        set arrival 0.0
        lassign [location_of [lindex [$net getBTerms] 0]] x y
      } else {
        set arrival [latency $driver slow]
        lassign [location_of [[$block findInst [file dirname $driver]] findITerm X]] x y
      }
      set wire [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($dbu) / 1000.0 * 0.25}]
      lappend candidates [list [expr {abs($arrival + 0.12 + $wire - $aim)}] $net]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 9]
  }

  # A trim wire loads its tree net, and a long one slowed a 4x tree buffer and every
  # register behind it by up to 0.2 ns, so each candidate also pays for the delay that
  # it adds to the net's other loads beyond 20 ps.
  set best ""
  set buffer ""
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set before [lmap load $loads { latency $load slow }]
    if {$buffer eq ""} {
      $iterm connect $net
      set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell sg13g2_buf_2 \
        -location $buffer_location -buffer_name sram_clock_trim_$index -net_name sram_clock_$index]
    } else {
      set input [[sta::sta_to_db_inst $buffer] findITerm A]
      $input disconnect
      $input connect $net
    }
    lassign [sweep_trim $pin_name $aim [list $buffer] $refresh $window] miss cells
    set added 0.0
    foreach load $loads time $before {
      set added [expr {max($added, [latency $load slow] - $time)}]
    }
    set score [expr {abs($miss) + 4.0 * max(0.0, $added - 0.02)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $added]
    }
    if {abs($miss) < 0.03 && $added <= 0.02} break
  }
  set net [lindex $best 1]
  puts [format "cts: %s adds %.3f ns to the other loads of %s" $pin_name [lindex $best 2] [$net getName]]
  set input [[sta::sta_to_db_inst $buffer] findITerm A]
  $input disconnect
  $input connect $net
  set instances [list $buffer]
  lassign [sweep_trim $pin_name $aim $instances $refresh $window] miss cells
  if {abs($miss) >= 0.03} {
    set second [insert_buffer -load_pins [list $pin_name] -buffer_cell sg13g2_buf_1 \
      -location $buffer_location -buffer_name sram_clock_trim_${index}_b -net_name sram_clock_${index}_b]
    lassign [sweep_trim $pin_name $aim [concat $instances [list $second]] $refresh $window] pair_miss pair_cells
    if {abs($pair_miss) < abs($miss)} {
      set miss $pair_miss
      set cells $pair_cells
    } else {
      set second [sta::sta_to_db_inst $second]
      set between [[$second findITerm A] getNet]
      set after [[$second findITerm X] getNet]
      $iterm disconnect
      odb::dbInst_destroy $second
      odb::dbNet_destroy $after
      $iterm connect $between
      lassign [sweep_trim $pin_name $aim $instances $refresh $window] miss cells
    }
  }
  puts [format "cts: %s on %s behind %s, %+.3f ns from its aim" $pin_name [$net getName] [join $cells " and "] $miss]
  incr index
}

# new clock cells into the rows
detailed_placement
check_placement -verbose -report_file_name build/cts/reports/check_placement_tree.rpt

write_db build/cts/1_tree.odb
write_def build/cts/1_tree.def
