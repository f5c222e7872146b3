# Flow settings of tcf28_top, the derivative at 28 pads per lane
#
# flow/setup.tcl reads these after flow/settings.tcl, and each replaces the
# setting of tcf_top of the same name. Everything not set here is tcf_top's.

# Floorplan
# Core fixed at the derivative's freeze: 9,313 sites by 291 rows, 4,470.24 x
# 1,099.98 um (die 4,490.40 x 1,122.66 um), which gives 52.0% with the area that
# synthesis of tcf28_top measures (2,556,686 um2: standard cells at their scan
# twins' size, 1,604,820.5 um2, and the twelve SRAMs, 951,865.7 um2).
set core_sites 9313
set core_rows 291

# Power grid
# The drop along a TopMetal2 strap grows with its length times its current.
# Each strap is three bars of 29 um with slits of 6 um between them, 99 um in
# all, under the slit rule's 30 um a bar. The bars are joined only at the ends,
# under the taps, since sign-off's drop analysis takes a closed piece over a
# TopVia2 array as a crossing wire that the strap's current must pass through
# (run r15). The TopMetal1 straps widen from 10 to 12 um, which gives each
# Metal1 to TopMetal1 stack 20% more cuts (the stacks nearest the taps were at
# 0.649 of the LEF limit in tcf).
set tm2_strap_width 99.0
set tm2_bars 3
set tm2_tap_width 99.0
set tm1_strap_width 12.0

# Pins
# Frozen at r15's places (sides, order and positions), which the chip's
# integration reads. The list is generated from r15's routed DEF (sha256
# 7ded5b4a805f...) by scripts/pin_places.py.
set pin_places [file join [file dirname [info script]] tcf28_pins.tcl]

# Placement
# Targets of 0.50 and 0.55 filled the empty east end and corners of the core,
# but lengthened the wires and failed sign-off's slew or load check, with no
# better setup slack (run r16). The west taps carry more because the units at
# the west end draw more, so spreading moved under two points of the current east.
set place_density 0.62

# Parasitics
# The platform's wire model gives each cut a tenth of the kit's resistance,
# and sign-off extracts with the kit's (20 ohms a cut on Via1 to Via4). The
# long wires of tcf28's configuration fan-out then read up to 1 ns faster in
# the flow than in sign-off, and repair left them alone (run r16d). The kit's
# values make the flow's estimates and extraction see those wires.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
