# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage chains
read_constraints func

# scan_en stays free, so that it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Ports
# Every port that switches gets its own buffer, the scan ports too.
buffer_ports

# Repair and legalize
estimate_parasitics -placement
repair_design -cap_margin $design_margin -slew_margin $design_margin
detailed_placement
check_placement -verbose

# Supplies of the new buffers
global_connect
check_supplies

check_macros

write_stage place
write_verilog $build/place/$top.v
report_design_area
