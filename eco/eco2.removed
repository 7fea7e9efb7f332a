# Cells of the start database that ECO 2 removes, each with its reason: name master :: reason.
# The frozen table of the sign-off configuration is generated from the ECO stage's list of
# removed cells and these lines, which must name the same cells.
_064834_ sg13g2_nand2_1 :: the reset term that held read_hold (net _013156_) becomes its load term, driven by eco2_read_load
_065186_ sg13g2_nor2b_1 :: the reset term that held the other read_hold bits (net _013508_) becomes their keep term, driven by eco2_read_keep
_065747_ sg13g2_nand2b_1 :: the busy term of core_state[1], whose only load was _065748_, is decoded again in eco2_busy_stay
_065748_ sg13g2_nand3_1 :: the next state of core_state[1] becomes eco2_state1_next, which walks a core reset to CLEAR
_065814_ sg13g2_and2_1 :: the reset gate of the request synchronizer's second stage, which loses its reset
_065817_ sg13g2_nor2_1 :: the reset gate of the request synchronizer's first stage, which loses its reset
