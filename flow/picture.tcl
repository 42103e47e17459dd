# ============================================================================
# picture.tcl : layout picture of a placed level from its DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; the grid and the routing layers would hide them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
