# Layout picture from a DEF, for doc/layout.png (make picture)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# supply wires hidden, so the cells show
save_image -width 540 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(IMAGE_FILE)
