# Registers of the patched RTL that ECO 3 builds from spare flops: the synthesized
# register, then the spare flop that carries it in the layout
u_cfg_port.request_passed spare_39_flop0
