# LEF abstract of the routed block, before the TopMetal1 blockage is opened over the power pins

read_db build/eco/lestes_orx.odb
file mkdir build/abstract

# Every layer that the block uses is blocked over the whole outline, so the top routes
# across the block on TopMetal2 and reaches the signal pins at their edges.
write_abstract_lef -bloat_occupied_layers build/abstract/lestes_orx_raw.lef
