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
# Core fixed at RTL freeze (commit aacb87d): 8,432 sites by 263 rows, 4,047.36 x
# 994.14 um, which gave 52.0% with the synthesized area of that commit.
set core_sites 8432
set core_rows 263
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
set macro_spacing 2.88

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set stream_pin_span 280
set pin_corner_keepout 20

# Power grid
set rail_width 0.44
# Each TopMetal2 strap is three bars of 29 um with slits of 6 um between
# them, under the slit rule's 30 um a bar, 99 um in all. Its taps stay 53 um
# wide, centred where those of releases 1.0 to 1.3 lay, and the strap keeps
# that centre. With 53 um straps the grid's fall along the block drove up to
# 0.96 of the LEF limit through the Metal1 rails at 1.25 times the peak (run
# r22), because sign-off's solver joins the rail under each cell's supply pin
# and the rails then carry a share of the straps' current between the
# TopMetal1 stacks. The bars are joined only at the ends, under the taps,
# since sign-off's drop analysis takes a closed piece over a TopVia2 array as
# a crossing wire that the strap's current must pass through. The TopMetal1
# straps are 12 um, which gives each Metal1 to TopMetal1 stack 20% more cuts
# than 10 um straps, whose stacks nearest the taps reached 0.65 of the LEF
# limit.
set tm2_strap_width 99.0
set tm2_bars 3
set tm2_bar_gap 6.0
set tm2_bar_end 12.0
set tm2_tap_width 53.0
set tm1_strap_width 12.0
set tm1_strap_pitch 100.0
# Each SRAM is fed at one point, and the Via4 array on the pin under the feed
# carries most of its current: 7 um straps give it 1.4 times the cuts of 5 um
# ones and keep Metal5 over the SRAMs at 56%, under the kit's 60% density.
set m5_strap_width 7.0
set m5_strap_pitch 25.0
set pad_pin_depth 10.0

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
set timing_driven 1
# Extraction at sign-off reads about a tenth more load than the estimates,
# so slew and capacitance are repaired with that much in hand (percent).
set design_margin 20

# Scan chains
set scan_chains 8
set scan_balance 0.10
set scan_row_band 15.0
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Clock tree
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_spacing 250.0
set clock_max_skew 0.15
set clock_sink_cluster 8
# Leaf clusters wider than this left clock pins at over 0.2 ns of slew.
set clock_cluster_diameter 60.0
set sram_clock_lead 1.0
set clock_match_span 400.0
set clock_match_tolerance 0.15
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Timing repair
# Hold into the SRAMs needs a margin of about 0.1 ns at sign-off.
set setup_margin 0.1
set hold_margin 0.1

# Cut resistances (ohms) that replace the platform's wire model for every
# estimate and extraction, by layer. The platform gives each cut a tenth of
# the kit's resistance, while sign-off extracts with the kit's, so long wires
# read faster in the flow than at sign-off unless the kit's values are used.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Global route
set route_layer_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route and fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Sign-off scales the nominal extraction by 1.12 at the slow corner and by
# 0.88 at the fast one. It read setup about 0.37 ns and hold about 0.08 ns
# worse than the routed extraction here, so the routed repair keeps more.
set routed_setup_margin 0.4
set routed_hold_margin 0.15

# ECO
# Sign-off's modes, each timed at every corner
set eco_modes {func shift mbist}
# The ECO times on sign-off's own parasitics, so its margins only cover the
# nets that it routes again (ns, and percent of the slew and load limits).
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_design_margin 5
# Hold ends that repair leaves get delay cells ahead of the pin, up to one a
# round, where setup has this much room (ns).
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_rounds 4
set eco_delay_room 1.0

# ECO 2
# A layout net that the new cells read farther than this from its own pins
# gets a buffer at its driver for them (um).
set eco2_buffer_cell sg13g2_buf_4
set eco2_buffer_distance 150.0
# First half width of the search for filler sites around a new cell (um)
set eco2_site_window 10.0
# Cost of a routed Metal1 or Metal2 shape over a site, as distance (um)
set eco2_wire_penalty 5.0
# Setup slack that the new cells' sizes aim for (ns) on the stage's own
# extraction, which read the loader's worst path 0.25 ns better than sign-off
set eco2_setup_margin 0.4
# IHP's fanout limit, and the buffer that keeps new loads within it
set eco2_max_fanout 8
set eco2_fanout_buffer sg13g2_buf_2
