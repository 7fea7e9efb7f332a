# Spare-cell clusters for metal-only ECOs, sourced by the placement stage after stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Eleven clusters across and six up, 204 by 185 um apart, so that every point of the
# core lies within 140 um of one. A cluster that would fall on a macro or its keep-out goes
# to the nearest free point of the same column or row.
set pitch_x 210.0
set pitch_y 190.0
set spare_gates {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  buf sg13g2_buf_2
}
set spare_flops {flop0 flop1}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# keep-outs: every macro with its halo
set keepouts {}
set halo [expr {round(12 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($pitch_x * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($pitch_y * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]
set step [expr {round(5 * $dbu)}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set found ""
    for {set distance 0} {$distance < round(150 * $dbu) && $found eq ""} {incr distance $step} {
      foreach {dx dy} [list 0 $distance 0 -$distance $distance 0 -$distance 0] {
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]
            && ![blocked $cx $cy $keepouts]} {
          set found [list $cx $cy]
          break
        }
      }
    }
    if {$found eq ""} {
      error "spares: no free point within 150 um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lappend sites $found
  }
}

# Each cluster: eight gates, a clock gate and two scan flops, every input low, clock pins
# too. A tree that reached the 66 clusters cost 0.8 mW, so an ECO that uses a flop joins
# its clock pin, or the cluster's gate, to the nearest leaf net of clk_core. A low tie
# drives at most eight inputs, the library's fanout limit.
set low_master [spare_master sg13g2_tielo]
set gate_master [spare_master sg13g2_slgcp_1]
set flop_master [spare_master sg13g2_sdfrbpq_1]
set count 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$cluster
  set members {}
  set low_pins {}

  foreach {role master_name} $spare_gates {
    set inst [odb::dbInst_create $block [spare_master $master_name] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
    lappend members $inst
  }

  set gate [odb::dbInst_create $block $gate_master ${prefix}_clock_gate]
  lappend low_pins [$gate findITerm CLK] [$gate findITerm GATE] [$gate findITerm SCE]
  lappend members $gate
  foreach role $spare_flops {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_$role]
    foreach pin {CLK D SCD SCE RESET_B} {
      lappend low_pins [$flop findITerm $pin]
    }
    lappend members $flop
  }

  set tie 0
  for {set first 0} {$first < [llength $low_pins]} {incr first 8} {
    set low [odb::dbInst_create $block $low_master ${prefix}_tie_$tie]
    set low_net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$low findITerm L_LO] connect $low_net
    foreach iterm [lrange $low_pins $first [expr {$first + 7}]] {
      $iterm connect $low_net
    }
    lappend members $low
    incr tie
  }

  # a row of cells from the site eastwards, legalized with the rest later
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    incr count
  }
  incr cluster
}
global_connect

# Repair must neither buffer nor remove them, nor the ties' nets.
set_dont_touch [get_cells spare_*]
puts [format "spares: %d clusters of %d cells, %d cells, %d by %d sites" $cluster [llength $members] $count $columns $rows]
