# Detailed route, fill and antenna check

source [file join [file dirname [info script]] setup.tcl]
load_stage groute
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]

set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fill
# Plain fill cells only, placed ahead of the router: decap cells break the
# Metal1 spacing rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route
file mkdir $build/route
lassign [split $signal_layers -] bottom_layer top_layer
global_route
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# Repair on the routed wires, then fill what it left open
source_hook route
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/route/antenna.rpt

write_stage route
write_verilog $build/route/$top.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$top.spef
read_spef $build/route/$top.spef
set report $build/route/timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
