# Layout picture from a DEF, drawn by openroad offscreen

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells of the whole block, so they are drawn
# only in a close-up of an area (x0 y0 x1 y1 in um), and there only above Metal5.
if {[info exists ::env(PICTURE_AREA)]} {
    set options {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4} {
        lappend options -display_option [list Layers/$layer false]
    }
    save_image -resolution 0.1 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_PNG)
} else {
    save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
}
