# Scan insertion: every flop becomes its scan twin, left unstitched until placement, and
# the clock gates that synthesis made open in test mode

source flow/libraries.tcl
read_db build/floorplan/1_floorplan.odb

# The twins have two more pins, so each flop is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# Nothing sequential but the clock gates may stay without a scan input.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  if {[$master isSequential] && [$master findMTerm SCD] eq "NULL"} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Synthesis ties the test input of the gates that it makes from load enables low. Each
# joins test_mode here, as the RTL's own gates do, so that scan shift and capture clock
# every register behind them.
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq $test_mode} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
    error "scan swap: the test input of [$inst getName] is on [$net getName], neither test_mode nor a low tie"
  }
  $test_pin disconnect
  $test_pin connect $test_mode
  dict set ties [$driver getName] $driver
  incr joined
}

# ties left without a load
set removed 0
dict for {name driver} $ties {
  set net [[$driver findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan swap: $joined clock gates joined to test_mode, $removed ties removed"

write_db build/floorplan/2_scan.odb
