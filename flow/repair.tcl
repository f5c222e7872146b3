# Timing repair at both corners behind the clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set ::clock_tree_built 1
read_constraints func

# scan_en stays free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -cap_margin $design_margin -slew_margin $design_margin

# Setup, then hold with a margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_stage repair
