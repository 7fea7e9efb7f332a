# Picture of the routed layout, drawn from its DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def build/eco/lestes_orx.def

# signal wiring with the macros, without the grid and the filler cells
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {{Instances/Physical/Fill cell} false} \
  build/picture/lestes_orx_routed.png
