# Layout picture
# Usage: openroad -exit scripts/layout_picture.tcl, with PICTURE_DEF and PICTURE_PNG set
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Read the technology, cells and macros
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set view $platform_dir/lef/$macro.lef
    if {![file exists $view]} { set view $sram_lef/$macro.lef }
    read_lef $view
}
read_def $::env(PICTURE_DEF)

# Draw the whole die without the supply nets, which would cover the cells
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture written to $::env(PICTURE_PNG)"
