# Floorplan picture of the routed layout, without its signal wiring

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOORPLAN_PICTURE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# grid and port layers only, with no signal wiring and no cell shapes
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
set port_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set port_layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach layer [dict keys $port_layers] {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/*/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Cell density in 25 um bins, over the grid so that the straps show through faintly. The
# density counts macro area, so bins that a macro fills are left out and show the grid.
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_heatmap Placement Alpha 200
gui::set_heatmap Placement DisplayMax 99
gui::set_heatmap Placement ShowMax 0
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild

# Macros with name and size. The signal pins are highlighted, and a row of arrows inside
# the macro points at the edge that holds them.
set arrows_up [join [lrepeat 9 \u25b2] "     "]
set arrows_down [join [lrepeat 9 \u25bc] "     "]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }

  set stems {}
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    regsub {\[.*} [[$iterm getMTerm] getName] {} stem
    dict set stems $stem 1
    set pin [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  foreach stem [dict keys $stems] {
    select -type ITerm -name "[$inst getName]/$stem*" -highlight 1
  }

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set pin_y [expr {$pin_y / $pins / $micron}]
  if {$pin_y > $y} {
    set edge [expr {[$box yMax] / double($micron)}]
    add_label -position [list $x $edge] -anchor "top center" -color yellow -size 7 $arrows_up
  } else {
    set edge [expr {[$box yMin] / double($micron)}]
    add_label -position [list $x $edge] -anchor "bottom center" -color yellow -size 7 $arrows_down
  }

  set name [regsub -all {(^|\.)u_} [$inst getName] {\1}]
  set name [regsub {(\.ram)?\.macro$} $name {}]
  regexp {_(\dP)_(\d+x\d+)_} [$master getName] -> ports words
  add_label -position [list $x [expr {$y - ($edge - $y) / 4}]] -anchor center -color white -size 10 "$name  $words $ports"
}

# ports by group, named beside their edge
set port_groups {
  obs {obs_*}
  clk {clk_core clk_obs clk_ref}
  {ref, chain 0 to 7} {ref_*}
  cap {cap_*}
  cfg {cfg_* clk_cfg}
  {scan, rst} {scan_* test_mode rst_*}
  sw {sw_*}
}
foreach {label patterns} $port_groups {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {$y > $die_top - 1} {
    add_label -position [list $x [expr {$die_top + 50}]] -anchor "bottom center" -color white -size 10 $label
  } else {
    add_label -position [list -14 $y] -anchor "right center" -color white -size 10 $label
  }
}

save_image -area [list -170 -30 [expr {$die_right + 250}] [expr {$die_top + 100}]] -width 1200 \
  $::env(FLOORPLAN_PICTURE_OUT)
