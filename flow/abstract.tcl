# LEF abstract of the routed block

read_db build/eco/lestes_orx.odb
file mkdir build/views

# Every layer that the block uses is blocked over the whole outline, so the top routes
# across the block on TopMetal2 alone and reaches the pins at their edges.
write_abstract_lef -bloat_occupied_layers build/views/lestes_orx.lef
