# Namangan-TCF scan shift mode

# The tester shifts at 25 MHz on both clock ports, in phase.
set core_period 40.0
set axi_period 40.0

set core_setup_uncertainty 1.2
set axi_setup_uncertainty 1.2
set hold_uncertainty 0.05

set scan_enable 1
set test_enable 1

# The specification gives the lane and stream drivers for the functional
# modes only, so in shift every input is driven by sg13g2_buf_4.
set stream_driver sg13g2_buf_4

source [file join [file dirname [info script]] tcf_common.sdc]
