# A grid that reaches the chip's own layer
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0
set_routing_layers -signal Metal2-TopMetal1
