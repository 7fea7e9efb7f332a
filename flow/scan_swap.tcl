# Scan insertion: every flop becomes its scan twin, left unstitched until placement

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

write_db build/floorplan/2_scan.odb
