# Scan stitching by location, eight chains each inside one clock domain, and the scan_en tree

set block [ord::get_db_block]

# clock domain of every scan flop
set domain_of [dict create]
foreach clock {clk_core clk_ref clk_obs clk_cfg} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain_of $inst]} {
      error "scan stitch: [$inst getName] is clocked by both [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} {
    error "scan stitch: [$inst getName] has no clock domain"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers and inverters, which repair and synthesis put on resets and stored complements
proc passes_through {inst} {
  regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# A synchronizer's first stage is taken to be any flop with a flop of another domain in the
# logic before its D pin, or with its asynchronous reset straight from a port. A chain must
# not end on one, because scan_out would then follow a flop that can go metastable.
proc first_stage {inst} {
  upvar domain_of domain_of
  set reset [[$inst findITerm RESET_B] getNet]
  while {$reset ne "NULL" && [llength [$reset getBTerms]] == 0} {
    set source [driver_of $reset]
    if {$source eq "NULL" || ![passes_through $source]} break
    set reset [[$source findITerm A] getNet]
  }
  if {$reset ne "NULL" && [llength [$reset getBTerms]] > 0} {
    return 1
  }
  set domain [dict get $domain_of $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set source [driver_of $net]
    if {$source eq "NULL" || [[$source getMaster] isBlock]} continue
    if {[dict exists $domain_of $source]} {
      if {[dict get $domain_of $source] ne $domain} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of the given height, north to south, west to east and back in turn
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {-int($y / $band)}]
    set x [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $x $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(30 * $dbu)}]

# chains 0 to 4 split clk_core into slices from west to east
set core_flops {}
set chain_flops [dict create]
dict for {inst clock} $domain_of {
  switch $clock {
    clk_core { lappend core_flops [list [lindex [location $inst] 0] $inst] }
    clk_ref { dict lappend chain_flops 5 $inst }
    clk_obs { dict lappend chain_flops 6 $inst }
    clk_cfg { dict lappend chain_flops 7 $inst }
  }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set slice [expr {int(ceil([llength $core_flops] / 5.0))}]
for {set chain 0} {$chain < 5} {incr chain} {
  dict set chain_flops $chain [lrange $core_flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# each chain: scan_in, the flops in order, then scan_out from the flop nearest the west edge
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [serpentine [dict get $chain_flops $chain] $band]
  if {[llength $flops] == 0} {
    error "scan stitch: chain $chain has no flops"
  }
  if {[lindex [location [lindex $flops 0]] 0] < [lindex [location [lindex $flops end]] 0]} {
    set flops [lreverse $flops]
  }
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      error "scan stitch: [$flop getName] is stitched twice"
    }
    $scd connect $previous
    set previous [net_of [$flop findITerm Q] "scan_q_[$flop getId]"]
  }

  # scan_out was tied low in the netlist, so the tie goes with its net
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set tie [driver_of $tied]
      if {[llength [$tied getITerms]] == 1 && $tie ne "NULL"} {
        odb::dbInst_destroy $tie
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $flops] flops on [dict get $domain_of [lindex $flops 0]], ends at [[lindex $flops end] getName]"
}

# scan_en tree: groups of at most eight loads, nearest together, each behind a buffer
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set loads [lmap inst [dict keys $domain_of] { $inst findITerm SCE }]
set level 0
while {[llength $loads] > 8} {
  set ordered [serpentine [lmap iterm $loads { $iterm getInst }] [expr {$band * (1 << $level)}]]
  set by_inst [dict create]
  foreach iterm $loads {
    dict set by_inst [$iterm getInst] $iterm
  }
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set name "scan_en_buffer_${level}_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      [dict get $by_inst $inst] connect $net
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm $loads {
  $iterm connect $scan_en_net
}
puts "scan_en tree: $level levels of sg13g2_buf_4"
