# Pins by interface: the streams and the capture port on the north edge, control on the west

source flow/libraries.tcl
read_db build/floorplan/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  error "pins: no macro matches $pattern"
}

# Pins go in the given order at an even pitch of whole tracks, centred on the stretch.
proc place_in_order {pins edge from to pitch} {
  global die_top
  set track [expr {$edge eq "north" ? 0.48 : 0.42}]
  set layer [expr {$edge eq "north" ? "Metal4" : "Metal3"}]
  set pitch [expr {max($track, floor($pitch / $track) * $track)}]
  set span [expr {($to - $from)}]
  if {[llength $pins] * $pitch > $span} {
    error "pins: [llength $pins] pins do not fit $span um of the $edge edge at $pitch um"
  }
  set start [expr {round(($from + ($span - ([llength $pins] - 1) * $pitch) / 2) / $track) * $track}]
  foreach pin $pins {
    if {$edge eq "north"} {
      place_pin -pin_name $pin -layer $layer -location [list $start $die_top] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list 0 $start] -force_to_die_boundary
    }
    set start [expr {$start + $pitch}]
  }
}

# north edge, west to east
lassign [macro_box *obs_fifo*] obs_left obs_right
lassign [macro_box *ref_delay*] ref_left ref_right
set obs_pins [concat [bus obs_data 32] obs_valid]
place_in_order $obs_pins north $obs_left $obs_right 4.8
place_in_order {clk_obs clk_core clk_ref} north $obs_right $ref_left 9.6

# The DFE's frozen order is chain 0 to 7, I before Q, LSB first, and the valids after the
# data, which is plain bit order of ref_data. The pins sit right above the delay RAM.
set ref_pins [concat [bus ref_data 256] [bus ref_valid 8]]
place_in_order $ref_pins north $ref_left $ref_right [expr {($ref_right - $ref_left) / [llength $ref_pins]}]

set cap_pins [concat [bus cap_data 64] cap_valid cap_ready]
place_in_order $cap_pins north [expr {$ref_right + 20}] [expr {$die_right - 20}] 2.4

# west edge, north to south, over the middle of the block where the control logic sits
set west_pins [concat \
  [bus sw_chain 3] sw_settle \
  cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] clk_cfg cfg_ack [bus cfg_rdata 32] \
  rst_core_n rst_ref_n rst_obs_n rst_cfg_n \
  scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set west_pins [lreverse $west_pins]
place_in_order $west_pins west [expr {0.25 * $die_top}] [expr {0.75 * $die_top}] 4.2

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}

write_db build/floorplan/3_pins.odb
