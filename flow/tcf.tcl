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
