# Slack per clock at each corner, and the area of the standard cells

proc timing_summary {stage} {
  foreach scene {slow fast} {
    foreach clock {clk_core clk_ref clk_obs clk_cfg} {
      set setup [lindex [find_timing_paths -path_group $clock -path_delay max -scene $scene] 0]
      set hold [lindex [find_timing_paths -path_group $clock -path_delay min -scene $scene] 0]
      set tns 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay max -scene $scene \
          -group_path_count 100000 -slack_max 0.0] {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "%s: %s %-8s setup WNS %7.3f ns TNS %8.3f ns, hold WNS %7.3f ns" $stage $scene $clock \
        [get_property $setup slack] $tns [get_property $hold slack]]
    }
  }
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
