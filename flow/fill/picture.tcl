# Picture of a filled region, for doc/layout_fill.png (make picture-fill):
# Metal2 alone, with its wires, pins and fill, where a capture bank's
# keep-out meets the core; supply wires and other layers hidden
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set options [list {Nets/Power false} {Nets/Ground false} {{Shape Types/Fills} true}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne $::env(LAYER)} {
    lappend options [list "Layers/[$layer getName]" false]
  }
}
set args {}
foreach option $options {
  lappend args -display_option $option
}
save_image -area $::env(AREA_UM) -width 720 {*}$args $::env(IMAGE_FILE)
