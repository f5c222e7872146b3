# Flow settings of tcf_top that tcf28_top does not share
#
# flow/setup.tcl reads these after flow/settings.tcl.

# Pins
# Frozen at release 1.3's places (sides, order and positions), which the chip's
# integration reads. From the flow's own pin placement the new netlist of
# release 1.4 moved 174 of 321 pins along their edges. The list is generated
# from release 1.3's routed DEF (sha256 3414c0a76c11...) by
# scripts/pin_places.py.
set pin_places [file join [file dirname [info script]] tcf_pins.tcl]

# Timing repair
# Sign-off read 2.54 ns of slew at the far end of the point bus into the four
# row buffers, one inverter across 3 mm of the north edge, where the routed
# repair had read it 20% or more under the limit of 2.51 ns. tcf repairs slew
# and load with 30% in hand.
set design_margin 30
