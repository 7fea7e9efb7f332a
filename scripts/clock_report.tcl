# Insertion delay, skew and the SRAM clock offsets at both corners, and the skew schedule

source flow/corners.tcl
source flow/clock_paths.tcl
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# limits of the Lestes-ORX specification, section "Clock tree and skew schedule"
set limits [dict create insertion 2.7 skew 0.6 planned 0.5 least_offset 0.4 most_offset 0.8 \
  largest_offset 1.0]
if {[info exists ::env(CLOCK_REPORT_LIMITS)] && $::env(CLOCK_REPORT_LIMITS) ne ""} {
  source $::env(CLOCK_REPORT_LIMITS)
}

# extracted wires on a routed database, estimated ones on a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corners [file dirname $::env(CLOCK_REPORT_OUT)]/parasitics
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "clock report: MISS $text"
}

proc stats {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]
}

# register clock pins of each domain, SRAMs aside, and the spare flops, whose gates stay shut
set scenes {slow fast}
set domains {}
set spares ""
if {[info exists ::env(CLOCK_REPORT_SPARES)]} {
  set spares $::env(CLOCK_REPORT_SPARES)
}
# spare flops that an ECO put to use, which count with their domain
set used {}
if {[info exists ::env(CLOCK_REPORT_USED)]} {
  set used $::env(CLOCK_REPORT_USED)
}
foreach clock {clk_core clk_ref clk_obs clk_cfg} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {$spares ne "" && [string match $spares [$inst getName]] && [$inst getName] ni $used} continue
    lappend pins [get_full_name $pin]
  }
  dict set domains $clock $pins
}

# insertion delay and skew
set latency_of [dict create]
set domain_rows {}
dict for {clock pins} $domains {
  foreach scene $scenes {
    set times {}
    foreach pin $pins {
      set time [latency $pin $scene]
      dict set latency_of $scene $pin $time
      lappend times $time
    }
    lassign [stats $times] least mean most
    set skew [expr {$most - $least}]
    lappend domain_rows [list $clock $scene [llength $pins] $least $mean $most $skew]
    puts [format "clock report: %s %s %d registers, insertion %.3f / %.3f / %.3f ns, skew %.3f ns" \
      $clock $scene [llength $pins] $least $mean $most $skew]
    if {$scene eq "slow" && $most > [dict get $limits insertion]} {
      miss [format "%s insertion delay %.3f ns over %.3f ns" $clock $most [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
      miss [format "%s skew %.3f ns over %.3f ns at the %s corner" $clock $skew [dict get $limits skew] $scene]
    }
  }
}

# Every path between an SRAM port and a register of its domain is held to the offset
# window at the slow corner, where the schedule was planned. At the fast corner every
# delay shrinks with the cells, so there the offset must only stay positive and within
# the largest scheduled offset.
set offset_rows {}
set path_rows {}
foreach entry [sram_clock_pins] {
  lassign $entry inst_name side clock
  set sram_pin $inst_name/${side}_CLK
  set registers [port_registers $inst_name $side $clock]
  set row [list $sram_pin $clock [llength [dict get $registers into]] [llength [dict get $registers from]]]
  foreach scene $scenes {
    set sram_time [latency $sram_pin $scene]
    set offsets {}
    foreach direction {into from} {
      foreach pin [dict get $registers $direction] {
        set offset [expr {[dict get $latency_of $scene $pin] - $sram_time}]
        lappend offsets $offset
        lappend path_rows [list $sram_pin $direction [string range $pin 0 end-4] $scene $sram_time $offset]
      }
    }
    lassign [stats $offsets] least mean most
    lappend row $least $mean $most
    puts [format "clock report: %s %s offset %.3f / %.3f / %.3f ns over %d paths" \
      $sram_pin $scene $least $mean $most [llength $offsets]]
    if {$scene eq "slow"} {
      set low [dict get $limits least_offset]
      set high [dict get $limits most_offset]
    } else {
      set low 0.0
      set high [dict get $limits largest_offset]
    }
    if {$least < $low || $most > $high} {
      miss [format "%s offset %.3f to %.3f ns outside %.2f to %.2f ns at the %s corner" \
        $sram_pin $least $most $low $high $scene]
    }
  }
  lappend offset_rows $row
}

# the skew schedule
set out $::env(CLOCK_REPORT_OUT)
file mkdir [file dirname $out]
set csv [file rootname $out].csv
set channel [open $csv w]
puts $channel "sram_pin,direction,register,corner,sram_latency_ns,offset_ns"
foreach row $path_rows {
  puts $channel [join [lreplace $row 4 5 [format %.4f [lindex $row 4]] [format %.4f [lindex $row 5]]] ,]
}
close $channel

proc rst_table {channel header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $channel $rule
  puts $channel [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]
  puts $channel $rule
  foreach row $rows {
    puts $channel [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]
  }
  puts $channel $rule
}

set channel [open $out w]
puts $channel "Lestes-ORX skew schedule"
puts $channel "========================"
puts $channel ""
puts $channel "Measured on [file tail $::env(CLOCK_REPORT_DB)] with [expr {$routed ? {extracted} : {estimated}}] wires."
puts $channel "Latencies are midway between early and late arrival, in ns. Every SRAM clock pin is"
puts $channel [format "scheduled %.2f ns ahead of the registers on its own paths, and each path's offset must lie" \
  [dict get $limits planned]]
puts $channel [format "between %.2f and %.2f ns at the slow corner and between 0 and %.2f ns at the fast corner." \
  [dict get $limits least_offset] [dict get $limits most_offset] [dict get $limits largest_offset]]
puts $channel "Each path is listed in [file tail $csv]."
puts $channel ""
puts $channel "Offsets"
puts $channel "-------"
puts $channel ""
set rows {}
foreach row $offset_rows {
  lassign $row pin clock into from slow_least slow_mean slow_most fast_least fast_mean fast_most
  lappend rows [list $pin $clock "$into in, $from out" [format %.2f [dict get $limits planned]] \
    [format "%.3f / %.3f / %.3f" $slow_least $slow_mean $slow_most] \
    [format "%.3f / %.3f / %.3f" $fast_least $fast_mean $fast_most]]
}
rst_table $channel {{SRAM clock pin} Clock Paths Planned {Slow min / mean / max} {Fast min / mean / max}} $rows
puts $channel ""
puts $channel "Register trees"
puts $channel "--------------"
puts $channel ""
set rows [lmap row $domain_rows {
  lassign $row clock scene count least mean most skew
  list $clock $scene $count [format "%.3f / %.3f / %.3f" $least $mean $most] [format %.3f $skew]
}]
rst_table $channel {Clock Corner Registers {Insertion min / mean / max} Skew} $rows
puts $channel ""
if {[llength $misses]} {
  puts $channel "Missed targets"
  puts $channel "--------------"
  puts $channel ""
  foreach text $misses {
    puts $channel "- $text"
  }
} else {
  puts $channel "Every target of the schedule is met."
}
close $channel
puts "clock report: wrote $out and $csv"

if {[llength $misses]} {
  puts "clock report: [llength $misses] targets missed"
  exit 1
}
puts "clock report: every target met"
