# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
read_constraints func

# scan_en stays free in every layout stage, so that shift paths are timed
# too. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

check_timing_gaps

if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

write_stage global
