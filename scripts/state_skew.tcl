# Arrival of each bit of the register port's core state at its synchronizer, at the slow
# corner on the extracted wires of the routed block, counted from the launching clk_core
# edge at the port: clock latency to the state register, then the data path.

source flow/corners.tcl
source flow/clock_paths.tcl
read_db build/eco/lestes_orx.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner build/eco/parasitics/$corner.spef
}

foreach bit {0 1} {
  set register [get_cells "u_cfg_port.core_state\\\[$bit\\\]*"]
  set stage [get_cells "u_cfg_port.u_state_sync.stage1\\\[$bit\\\]*"]
  if {[llength $register] != 1 || [llength $stage] != 1} {
    error "state skew: bit $bit has [llength $register] state registers and [llength $stage] first stages"
  }
  set clock_pin [get_full_name [get_pins -of_objects $register -filter "name == CLK"]]
  set path [lindex [find_timing_paths -scene slow -path_delay max \
    -from [get_pins -of_objects $register -filter "name == Q"] -to [get_pins -of_objects $stage -filter "name == D"]] 0]
  if {$path eq ""} {
    error "state skew: no path from core_state bit $bit to its synchronizer"
  }
  set clock [latency $clock_pin slow]
  set data [get_property $path arrival]
  puts [format "state skew: bit %d clock %.3f ns data %.3f ns at synchronizer %.3f ns" $bit $clock $data \
    [expr {$clock + $data}]]
}
