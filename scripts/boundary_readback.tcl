# Setup and hold slack at the block's ports, from the flat block or from its timing model in a wrapper

set view $::env(READBACK_VIEW)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# port groups of this mode
set channel [open $::env(READBACK_GROUPS)]
set rows {}
foreach row [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $row ,] group clock direction modes names
  if {$mode in $modes} {
    lappend rows [list $group $clock $direction $names]
  }
}
close $channel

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

    # The models carry the recovery and removal checks of each reset synchronizer against
    # its clock, so the flat block is timed the same way, without its wire bound and hold
    # waiver. Ports that case analysis holds but the models time in this mode are freed,
    # with no budget from their clock's reference register, as in the wrapper.
    set held {}
    foreach {match port} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $text] {
      lappend held $port
    }
    set freed {}
    foreach row $rows {
      lassign $row group clock direction names
      if {$direction eq "reset"} {
        unset_path_exceptions -from [get_ports $names]
      } elseif {$direction eq "input" && $names in $held} {
        set_input_delay 0.0 -clock $clock -reference_pin [get_pins [dict get $references $clock]] -add_delay \
          [get_ports $names]
        lappend freed $names
      }
    }
    foreach port [lsort -unique $freed] {
      unset_case_analysis [get_ports $port]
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

# Worst setup and hold slack from each input and reset and to each output, against the
# clock of its group in the port table. Paths into a port start at that same clock, because
# scan_en counts from all four and would otherwise be judged on a crossing.
foreach row $rows {
  lassign $row group clock direction names
  if {$direction ni {input reset output}} continue
  puts [format "boundary readback: %s %s %s period %s %.4f" $view $mode $corner $clock [get_property [get_clocks $clock] period]]
  foreach port [get_ports $names] {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      if {$direction ne "output"} {
        set paths [find_timing_paths -path_delay $side -from $port -to [get_clocks $clock] \
          -group_path_count 1000000 -endpoint_path_count 16]
      } else {
        set paths [find_timing_paths -path_delay $side -from [get_clocks $clock] -to $port]
      }
      set slack none
      foreach path $paths {
        if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.6f $slack]
      }
      puts "boundary readback: $view $mode $corner port $group $name $check $slack"
    }
  }
}
