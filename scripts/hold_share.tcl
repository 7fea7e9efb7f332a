# Share of the standard-cell area taken by hold buffers, against the specification's 8%

source flow/corners.tcl
read_db $::env(HOLD_SHARE_DB)

# The specification's 8%, or a tighter one for the bad case that shows the check failing
set limit_pct 8.0
if {[info exists ::env(HOLD_SHARE_LIMIT)]} {
  set limit_pct $::env(HOLD_SHARE_LIMIT)
}
if {$limit_pct > 8.0} {
  error "hold share: a limit of $limit_pct% is looser than the specification's 8%"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold*, and delay cells serve hold alone, except for the
# trim and root stages of the clock schedule.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match sram_clock_trim* $name] || [string match *_root_delay* $name]} continue
  if {[string match hold* $name] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  error "hold share: no standard cells in $::env(HOLD_SHARE_DB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "hold share: %d hold buffers, %.0f um2 of %.0f um2 of standard cells, %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
puts $text
set channel [open $::env(HOLD_SHARE_OUT) w]
puts $channel $text
close $channel
if {$share > $limit_pct} {
  puts "hold share: over the limit"
  exit 1
}
