# Wire estimates of the layout tool, from the kit's extraction rules

# With the rules read, estimates on placed and globally routed wires follow the extraction
# that times the routed block. The Metal2 and Metal3 averages of set_wire_rc alone read
# clk_core's worst routed paths about 1.2 ns short, so the repairs ahead of routing did not
# see them. The call must come after every set_wire_rc, which would put the averages back.
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
