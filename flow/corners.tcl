# Kit views at the slow and fast corners, for the stages from the clock tree on

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The first file read sets the units, so the cells come before the macros.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Repairs take no clock gate, hold-only latch or scan flop of their own.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2}

# Parasitics of the routed wires at both corners. The kit's extraction rules are nominal,
# so the slow corner takes their capacitance times 1.12 and the fast corner times 0.88,
# as sign-off does, while resistance stays nominal. The factor goes into each SPEF file's
# capacitance unit.
proc extract_corners {folder} {
  file mkdir $folder
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $folder/nominal.spef
  set channel [open $folder/nominal.spef]
  set text [read $channel]
  close $channel
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
      error "extract corners: $folder/nominal.spef has no capacitance unit of 1 PF"
    }
    set channel [open $folder/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $folder/$corner.spef
  }
}
