# Scan insertion: every flop becomes its scan twin, left unstitched until placement, and
# the clock gates that synthesis made take the RTL's test enable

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

# The RTL's own gates share one test enable, scan_en AND test_mode. Synthesis ties the
# test input of the gates that it makes from load enables low, and each joins that net
# here, so that every gate opens in shift and follows its enable in capture.
set scan_en [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set test_enables {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tied 1
    }
  }
  if {!$tied} {
    dict set test_enables [$net getName] $net
  }
}
if {[dict size $test_enables] != 1} {
  error "scan swap: the RTL's clock gates have [dict size $test_enables] test enable nets, not one"
}
set test_enable [lindex [dict values $test_enables] 0]
set driver ""
set driver_inputs {}
foreach iterm [$test_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver ne ""} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend driver_inputs [$iterm getNet]
    }
  }
}
if {[llength $driver_inputs] != 2 || [lsearch -exact $driver_inputs $scan_en] < 0 || [lsearch -exact $driver_inputs $test_mode] < 0} {
  error "scan swap: the test enable [$test_enable getName] is not driven from scan_en and test_mode alone"
}
puts "scan swap: test enable [$test_enable getName] from [$driver getName] ([[$driver getMaster] getName])"

set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq $test_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  $test_pin disconnect
  $test_pin connect $test_enable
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
puts "scan swap: $joined clock gates joined to the test enable, $removed ties removed"

write_db build/floorplan/2_scan.odb
