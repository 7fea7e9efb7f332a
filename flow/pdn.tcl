# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's supply pins

source flow/libraries.tcl
read_db build/floorplan/3_pins.odb

# supply nets, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 belongs to the chip, so the grid stops at TopMetal1. Metal5 runs east to
# west like the rails and cannot feed them, so the rails take stacked vias from TopMetal1
# and Metal5 straps are drawn only where they cross the SRAM supply pins. Straps of
# Metal5 over the cell rows left whole rails without vias (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -followpins -width 0.44
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins run upright on Metal4, so dense Metal5 straps cross them and
# reach the TopMetal1 straps that pass over the macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin must be on its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/floorplan/lestes_orx.odb
write_def build/floorplan/lestes_orx.def
