# Picture of a metal-only ECO's area: the nets whose pins the edits change, drawn over
# the cells, and the spare cells in use selected

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Nets named in the edit script, and the nets of the spare cells that it names
set block [ord::get_db_block]
set edits [read [open $::env(PICTURE_EDITS)]]
set nets {}
set cells {}
foreach line [split $edits \n] {
  if {[string match "#*" [string trim $line]]} continue
  foreach word [regexp -all -inline {\S+} [string map {\{ "" \} ""} $line]] {
    if {[regexp {^spare_\d+_\w+$} $word]} {
      lappend cells $word
    } elseif {[$block findNet $word] ne "NULL" || [$block findNet [string map {[ \\[ ] \\]} $word]] ne "NULL"} {
      lappend nets $word
    }
  }
}
foreach name [lsort -unique $cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
set nets [lsort -unique $nets]
puts "picture: [llength $nets] nets, [llength [lsort -unique $cells]] spare cells"
gui::clear_highlights -1
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  gui::highlight_net $name 0
}
foreach name [lsort -unique $cells] {
  gui::highlight_inst $name 1
}

# the port's area: the changed nets over the cells, without any other wiring
set options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -width 1200 {*}$options \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_OUT)
exit
