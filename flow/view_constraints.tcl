# Stand-alone constraints of one mode on the routed block, for both corners

set mode $::env(VIEW_CONSTRAINTS_MODE)
set out $::env(VIEW_CONSTRAINTS_OUT)
if {$mode ni {func shift}} {
  error "view constraints: no mode named $mode"
}

source flow/corners.tcl
source tools/view_settings.tcl
read_db build/eco/lestes_orx.odb
foreach corner {slow fast} {
  read_spef -corner $corner build/eco/parasitics/$corner.spef
}

# With both corners loaded, at_mean_arrival picks the register nearest the mean arrival at
# both, so one file serves both corners.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set folder build/view_constraints
file mkdir $folder
write_sdc -no_timestamp $folder/${mode}_written.sdc

# comments of the sources
set source_lines {}
foreach name [list $mode common] {
  set channel [open constraints/$name.sdc]
  lappend source_lines {*}[split [read $channel] \n]
  close $channel
}

proc source_comment {pattern} {
  set comment {}
  foreach line $::source_lines {
    set line [string trim $line]
    if {[string match "#*" $line]} {
      lappend comment $line
      continue
    }
    if {[regexp -- $pattern $line]} {
      if {![llength $comment]} {
        error "view constraints: no comment above '$line' in constraints/"
      }
      return [join $comment \n]
    }
    set comment {}
  }
  error "view constraints: nothing in constraints/ matches $pattern"
}

# Each exception that write_sdc gives back is matched to its source line, whose comment
# goes right above it.
set exception_sources {
  {^set_case_analysis .*scan_en}                        {^set_case_analysis .*scan_en}
  {^set_case_analysis .*test_mode}                      {^set_case_analysis .*test_mode}
  {^set_max_delay .*-from \[get_clocks}                 {^set_max_delay .*get_clocks \$launch}
  {^set_max_delay .*-from \[list \[get_clocks}          {^set_max_delay .*get_clocks \$launch}
  {^set_max_delay .*-from \[(list \[)?get_ports}        {^set_max_delay .*reset_inputs}
  {^set_false_path -hold .*-from \[(list \[)?get_clocks} {^set_false_path -hold .*get_clocks \$launch}
  {^set_false_path -hold .*-from \[(list \[)?get_ports}  {^set_false_path -hold .*reset_inputs}
}

# written commands, one a line
set channel [open $folder/${mode}_written.sdc]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text { } text
set sections [dict create]
foreach line [split $text \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
  set command [lindex [split $line] 0]
  switch -glob -- $command {
    create_clock - set_clock_uncertainty - set_propagated_clock {
      dict lappend sections clocks $line
    }
    set_case_analysis {
      dict lappend sections case $line
    }
    set_timing_derate - set_max_fanout {
      dict lappend sections margins $line
    }
    set_driving_cell {
      # The library name would tie the drive to the corner that was loaded first.
      regsub { -library \S+} $line {} line
      regsub { -input_transition_rise 0\.0+ -input_transition_fall 0\.0+} $line {} line
      dict lappend sections boundary $line
    }
    set_load {
      dict lappend sections boundary $line
    }
    set_input_delay - set_output_delay {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
        error "view constraints: no clock in '$line'"
      }
      dict lappend sections ports,$clock $line
    }
    set_max_delay - set_false_path {
      dict lappend sections exceptions $line
    }
    default {
      error "view constraints: write_sdc gave a command that is not sorted: $line"
    }
  }
}

proc put_section {channel label lines} {
  if {![llength $lines]} return
  puts $channel ""
  puts $channel "# $label"
  foreach line $lines {
    puts $channel $line
  }
}

proc put_exceptions {channel lines} {
  foreach line $lines {
    set found 0
    foreach {written original} $::exception_sources {
      if {[regexp -- $written $line]} {
        puts $channel [source_comment $original]
        set found 1
        break
      }
    }
    if {!$found} {
      error "view constraints: no source comment for '$line'"
    }
    puts $channel $line
  }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# Lestes-ORX constraints of the $mode mode on the routed block, for the slow and fast corners"
put_section $channel "clocks" [dict get $sections clocks]
puts $channel ""
puts $channel "# case analysis"
put_exceptions $channel [dict get $sections case]
put_section $channel "margins" [dict get $sections margins]
put_section $channel "drive and load at the boundary" [dict get $sections boundary]

# Port delays by clock, with the reference register and its arrival at both corners
set arrival_pattern {\(%s \^\) r ([0-9.]+):([0-9.]+)}
foreach clock {clk_ref clk_obs clk_core clk_cfg} {
  if {![dict exists $sections ports,$clock]} continue
  set lines [dict get $sections ports,$clock]
  set references [lsort -unique [lmap line $lines {
    regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin
    set pin
  }]]
  if {[llength $references] != 1 || $references eq ""} {
    error "view constraints: $clock port delays name the reference pins {$references}, not one"
  }
  set reference [lindex $references 0]
  set pin [get_pins $reference]
  set arrivals {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp [format $arrival_pattern $clock] $text -> early late]} {
      error "view constraints: no rising arrival of $clock at $reference"
    }
    lappend arrivals [format "%.3f to %.3f ns %s" $early $late $corner]
    puts [format "view constraints: %s %s mean arrival %.3f ns, reference %s early %.3f late %.3f" \
      $mode $clock [mean_clock_arrival $clock $corner] $reference $early $late]
  }
  puts $channel ""
  puts $channel "# $clock ports"
  puts $channel "# Delays count from the clock at the register nearest the mean arrival,"
  puts $channel "# $reference,"
  puts $channel "# which the timer finds at [join $arrivals { and }] (early to late)."
  foreach line $lines {
    puts $channel $line
  }
}

puts $channel ""
puts $channel "# exceptions"
put_exceptions $channel [dict get $sections exceptions]
close $channel
puts "view constraints: wrote $out"
