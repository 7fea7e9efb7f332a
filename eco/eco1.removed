# Cells of the start database that ECO 1 removes, each with its reason: name master :: reason.
# The frozen table of the sign-off configuration is generated from the ECO stage's list of
# removed cells and these lines, which must name the same cells.
_055022_ sg13g2_inv_1 :: the complement of FINISH && reads_done (net _003345_) becomes that of load_next, driven by eco1_load_wait
_074278_ sg13g2_nor2_1 :: the next state of restarted becomes a level, driven by eco1_restarted_next
