# Setup and hold slack at the block's ports, from the flat block or from its timing model in a wrapper

set view $::env(READBACK_VIEW)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

switch $view {
  flat {
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)

    # Clock insertion of the block: the arrival at the register that each clock's port
    # delays count from, as the constraints name it.
    set channel [open $::env(READBACK_SDC)]
    set text [read $channel]
    close $channel
    set references [dict create]
    sta::worst_slack_cmd max
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{(\S+)\}\]} $text] {
      dict set references $clock $pin
    }
    dict for {clock pin} $references {
      set pin [get_pins $pin]
      puts [format "boundary readback: %s %s %s insertion %s %.6f %.6f" $view $mode $corner $clock \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  model {
    # The chip-side budgets are moved by the insertion that the flat run found.
    set channel [open $::env(READBACK_INSERTION_LOG)]
    foreach line [split [read $channel] \n] {
      if {[regexp "^boundary readback: flat $mode $corner insertion (\\S+) (\\S+) (\\S+)\$" $line -> clock early late]} {
        set insertion($clock,min) $early
        set insertion($clock,max) $late
      }
    }
    close $channel
    foreach clock {clk_core clk_ref clk_obs clk_cfg} {
      if {![info exists insertion($clock,max)]} {
        error "boundary readback: $::env(READBACK_INSERTION_LOG) gives no insertion of $clock"
      }
    }
    source $::env(READBACK_SDC)
  }
  default {
    error "boundary readback: no view named $view"
  }
}

# Worst setup and hold slack from each input and to each output, against the clock of its
# group in the port table
set channel [open $::env(READBACK_GROUPS)]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
foreach row $rows {
  lassign [split $row ,] group clock direction names
  if {$direction ni {input output}} continue
  puts [format "boundary readback: %s %s %s period %s %.4f" $view $mode $corner $clock [get_property [get_clocks $clock] period]]
  foreach port [get_ports $names] {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -path_delay $side -from $port -to [get_clocks $clock]]
      } else {
        set paths [find_timing_paths -path_delay $side -from [get_clocks $clock] -to $port]
      }
      set slack none
      if {[llength $paths]} {
        set slack [format %.6f [get_property [lindex $paths 0] slack]]
      }
      puts "boundary readback: $view $mode $corner port $group $name $check $slack"
    }
  }
}
