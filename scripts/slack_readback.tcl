# Worst slack of the hand-off constraints on the final netlist, one mode at one corner

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design lestes_orx
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# Every loaded net must have its extracted wire, or it would be timed as an ideal one.
report_parasitic_annotation

# The worst slack of each kind of check, as sign-off groups them: register setup and hold,
# output setup and hold, recovery and removal.
foreach side {max min} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [string map {{ } _} [$end check_role]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
  }
  dict for {role slack} $worst {
    puts [format "slack readback: %s %s %s %.6f" $mode $corner $role $slack]
  }
}
