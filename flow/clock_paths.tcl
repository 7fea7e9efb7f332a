# SRAM clock pins, the registers on their paths, and clock latency at a pin

# {instance side clock} for every SRAM clock pin on a clock net, BIST clocks aside
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach side {A B} {
      set iterm [$inst findITerm ${side}_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend found [list [$inst getName] $side [clock_of_net [$iterm getNet]]]
    }
  }
  return $found
}

# The clock port that drives a net, through the buffers and delay cells of the tree
proc clock_of_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      error "clock paths: [$net getName] is not driven through buffers from a clock port"
    }
    set net [[$driver findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Clock pins of the registers of the SRAM port's own domain that launch into its inputs
# (into) or capture from its outputs (from)
proc port_registers {inst_name side clock} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set name [get_property $pin lib_pin_name]
    if {![string match ${side}_* $name] || [string match *BIST* $name]
        || $name in [list ${side}_CLK ${side}_DLY]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set domain [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set domain [get_full_name $cell] 1
  }
  set found [dict create into {} from {}]
  foreach {direction cells} [list \
      into [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only -only_cells -flat] : {}}] \
      from [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -only_cells -flat] : {}}]] {
    set names {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || ![dict exists $domain $name]} continue
      lappend names $name/CLK
    }
    dict set found $direction [lsort -unique $names]
  }
  return $found
}

# Clock latency at a pin, midway between early and late, as sign-off takes it
proc latency {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock paths: no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Arrival to aim an SRAM clock pin at: the planned offset before the mean of the port's
# registers, held inside the window that keeps every path between the least and the
# most offset, with a guard band on both sides where the window allows it
proc aim_for {registers scene planned least most guard} {
  set times [lmap pin $registers { latency $pin $scene }]
  set low [expr {[tcl::mathfunc::max {*}$times] - $most + $guard}]
  set high [expr {[tcl::mathfunc::min {*}$times] - $least - $guard}]
  set aim [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $planned}]
  if {$low > $high} {
    return [expr {($low + $high) / 2.0}]
  }
  expr {min(max($aim, $low), $high)}
}

# Arrival window of an SRAM clock pin that keeps every path between the least and the most
# offset, with the guard band inside it
proc window_for {registers scene least most guard} {
  set times [lmap pin $registers { latency $pin $scene }]
  list [expr {[tcl::mathfunc::max {*}$times] - $most + $guard}] \
    [expr {[tcl::mathfunc::min {*}$times] - $least - $guard}]
}

# Buffers and delay cells that trim an SRAM clock pin
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Tries every cell on each trim instance in series and keeps the choice that brings the
# pin's slow-corner arrival nearest the aim; refresh updates the parasitics after a swap.
# Given a window, a choice inside it wins over one nearer the aim outside it, because
# the cells' delays come in coarse steps. Returns the miss and the cells.
proc sweep_trim {pin_name aim instances refresh {window {}}} {
  global trim_cells
  set choices {{}}
  foreach instance $instances {
    set longer {}
    foreach choice $choices {
      foreach cell $trim_cells {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }
  set best ""
  foreach choice $choices {
    foreach instance $instances cell $choice {
      replace_cell $instance $cell
    }
    eval $refresh
    set arrival [latency $pin_name slow]
    set miss [expr {$arrival - $aim}]
    set score [expr {abs($miss)}]
    if {[llength $window]} {
      lassign $window low high
      set score [expr {$score + 10.0 * max(0.0, $low - $arrival, $arrival - $high)}]
    }
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $miss $choice $score]
    }
  }
  foreach instance $instances cell [lindex $best 1] {
    replace_cell $instance $cell
  }
  eval $refresh
  lrange $best 0 1
}
