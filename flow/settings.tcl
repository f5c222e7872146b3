# Flow settings of tcf_top, by stage

# Run
set threads 8

# Libraries
set corners {slow fast}
set liberty_corner(slow) slow_1p08V_125C
set liberty_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp}

# Floorplan
# Standard cells, counted with their scan flops, plus macros over the core.
set core_utilization 0.52
set outline_aspect 4.0
# Whole sites and tracks across, whole rows up, so rows and tracks agree
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78

# Bands between the macro rows, from south to north, which divide the free
# height in these proportions
set lane_band 290
set centre_channel 200
set tracklet_band 130

# Macros
set bank_gap 200
set buffer_gap 300
set macro_halo 10.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set stream_pin_span 280
set pin_corner_keepout 20

# Power grid
set rail_width 0.44
set tm2_strap_width 53.0
set tm1_strap_width 10.0
set tm1_strap_pitch 100.0
set m5_strap_width 5.0
set m5_strap_pitch 25.0
set pad_pin_depth 10.0

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
set timing_driven 1
