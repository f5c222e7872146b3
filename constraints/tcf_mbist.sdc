# Namangan-TCF memory BIST mode

# BIST runs at the functional clocks. The sequencer and the BIST muxes of the
# SRAM wrappers are timed together with the functional paths, because no case
# analysis separates them.
set core_period 7.142
set axi_period 14.284

# 3% of each period, rounded up to the picosecond
set core_setup_uncertainty 0.215
set axi_setup_uncertainty 0.429
set hold_uncertainty 0.05

set scan_enable 0
set test_enable 0

set stream_driver sg13g2_buf_2

source [file join [file dirname [info script]] tcf_common.sdc]
