# Final netlist of the routed block, with and without supply pins

read_db build/eco/lestes_orx.odb
file mkdir build/views
write_verilog build/views/lestes_orx.v
write_verilog -include_pwr_gnd build/views/lestes_orx_pg.v
puts "view netlist: wrote build/views/lestes_orx.v and build/views/lestes_orx_pg.v"
