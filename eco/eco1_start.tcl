# Sweep start of ECO 1, written out by hand. The old start condition keeps its gate on
# a net of its own, and a multiplexer in front of the start net takes the load term
# alone while a swap runs. The swap term arrives late from the state store, so it
# passes two gates only: the swap's idle decode and the multiplexer's select.
set start_net [eco_net _019278_]
set old_driver [driver_iterm $start_net]
set old_start [odb::dbNet_create $block eco1_net_start_old]
$old_driver disconnect
$old_driver connect $old_start

# not swapping: no swap start and the state store's busy decode low
set idle [odb::dbNet_create $block eco1_net_swap_idle]
set inst [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco1_swap_idle]
[$inst findITerm A] connect [eco_net u_sequencer.swap_start]
[$inst findITerm B_N] connect [eco_net _003636_]
[$inst findITerm Y] connect $idle
lappend eco_new_instances eco1_swap_idle

# the load term, load and load_sweep, from its complement
set load_term [odb::dbNet_create $block eco1_net_start_load]
set inst [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco1_start_load]
[$inst findITerm A] connect [eco_net _010637_]
[$inst findITerm Y] connect $load_term
lappend eco_new_instances eco1_start_load

set inst [odb::dbInst_create $block [$db findMaster sg13g2_mux2_2] eco1_start]
[$inst findITerm A0] connect $load_term
[$inst findITerm A1] connect $old_start
[$inst findITerm S] connect $idle
[$inst findITerm X] connect $start_net
lappend eco_new_instances eco1_start
lappend eco_touched_nets eco1_net_start_old eco1_net_swap_idle eco1_net_start_load u_sequencer.swap_start _003636_ _010637_
