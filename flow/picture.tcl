set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_refs/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply straps and fill cells that would hide them
save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
