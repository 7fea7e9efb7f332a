# Floorplan of release 2.0: outline, rows, tracks, the macros along the data flow and their keep-outs

source flow/libraries.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog build/synth/lestes_orx.v
link_design lestes_orx
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after scan insertion, for the utilization report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The die is the outline frozen at RTL freeze (2,625,300 um2), made exactly 2:1 with the
# north edge long on the placement grid: 300 rows high and 4,725 sites wide.
set site_width 0.48
set row_height 3.78
set die_height [expr {300 * $row_height}]
set die_width [expr {2 * $die_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' own pin grid, which the kit's layer pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# macros by role
proc macro_by_role {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "floorplan: no $master instance matches $pattern"
  }
  return [lsort $found]
}
set obs_fifo [macro_by_role RM_IHPSG13_2P_256x32_c2_bm_bist *obs_fifo*]
set ref_delay [macro_by_role RM_IHPSG13_2P_256x32_c2_bm_bist *ref_delay*]
set coef [macro_by_role RM_IHPSG13_1P_64x64_c2_bm_bist *coef*]
set loop [macro_by_role RM_IHPSG13_1P_64x64_c2_bm_bist *loop*]
set tap [macro_by_role RM_IHPSG13_1P_64x64_c2_bm_bist *tap*]
set capture [macro_by_role RM_IHPSG13_1P_256x64_c2_bm_bist *capture*]
if {[llength $capture] != 2 || [llength $obs_fifo] != 1 || [llength $ref_delay] != 1
    || [llength $coef] != 1 || [llength $loop] != 1 || [llength $tap] != 1} {
  error "floorplan: macro roles do not match the seven planned macros"
}
lassign $capture capture0 capture1

# Every SRAM has its signal pins on the south edge of its LEF, so MX turns them north.
# The reference path runs east to west: the delay RAM under the reference pins, the
# coefficient RAM right below it, so that the window and the fractional-delay filter
# sit between the two. The tap RAM moves to the south band, back to back with capture
# bank 1 and facing the logic, as the loop RAM does above bank 0, which frees the west
# half of the second row for logic. The capture banks keep their pins on the south
# channel (run record 17, Floorplan).
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set middle [expr {$margin_x + $core_width / 2.0}]
set north_channel 150.0
set south_channel 100.0
set macro_gap 80.0
set halo 10.0
set spine_gap [expr {2 * $halo}]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

lassign [macro_size $obs_fifo] width_2p height_2p
lassign [macro_size $coef] width_64 height_64
lassign [macro_size $capture0] width_cap height_cap

set row1_y [snap [expr {$core_top - $north_channel - $height_2p}] $row_height]
set row2_y [snap [expr {$row1_y - $spine_gap - $height_64}] $row_height]
set capture_y [snap [expr {$core_bottom + $south_channel}] $row_height]
set loop_y [expr {$capture_y + $height_cap + $spine_gap}]
set west_2p [snap [expr {$middle - $macro_gap / 2 - $width_2p}] $site_width]
set east_2p [snap [expr {$middle + $macro_gap / 2}] $site_width]
set west_1p [snap [expr {$middle - $macro_gap / 2 - $width_64}] $site_width]
set east_1p [snap [expr {$middle + $macro_gap / 2}] $site_width]

if {$west_1p - $halo < $core_left || $loop_y + $height_64 + $halo > $row2_y - $halo} {
  error "floorplan: the macro spines do not fit a core of $core_width x $core_height um"
}

place_macro -macro_name $obs_fifo -location [list $west_2p $row1_y] -orientation MX -exact
place_macro -macro_name $ref_delay -location [list $east_2p $row1_y] -orientation MX -exact
place_macro -macro_name $coef -location [list $east_1p $row2_y] -orientation R0 -exact
place_macro -macro_name $tap -location [list $east_1p $loop_y] -orientation MX -exact
place_macro -macro_name $loop -location [list $west_1p $loop_y] -orientation MX -exact
place_macro -macro_name $capture0 -location [list $west_1p $capture_y] -orientation R0 -exact
place_macro -macro_name $capture1 -location [list $east_1p $capture_y] -orientation R0 -exact

# keep-outs: rows are cut and a hard blockage drawn around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set keep [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
  }
}

# The north channel carries the 264-bit reference bus down to the delay RAM and the
# south channel the capture read-out, so both are held at half density for routing.
proc partial_blockage {x1 y1 x2 y2 density} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
}
set core_right [expr {$margin_x + $core_width}]
partial_blockage $core_left [expr {$row1_y + $height_2p + $halo}] $core_right $core_top 50.0
partial_blockage $core_left $core_bottom $core_right [expr {$capture_y - $halo}] 50.0

# macros must lie in the core, on the grid and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

file mkdir build/floorplan
write_db build/floorplan/1_floorplan.odb
