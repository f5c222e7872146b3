# Global route, antenna diodes and timing on the routed estimate

source [file join [file dirname [info script]] setup.tcl]
load_stage repair
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]

set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Capacity
# Metal2 and Metal3 carry the pin access, so they are derated most. Higher
# shares left single tracks over at the mouth of the bank gap at the spine.
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/groute
global_route -congestion_report_file $build/groute/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $build/groute/timing_first.rpt
report_worst_slack -min -digits 3 >> $build/groute/timing_first.rpt
report_tns -digits 3 >> $build/groute/timing_first.rpt

# Setup and hold on the routed estimate
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_antennas

estimate_parasitics -global_routing
set report $build/groute/timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report

write_stage groute
