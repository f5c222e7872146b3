# Timing of one mode after a stage, at both corners

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]
set mode $::env(TIMING_MODE)
load_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan scan pdn global chains place}}]
read_constraints $mode
set_parasitics
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage/$top.spef]} {
    read_spef $build/$stage/$top.spef
} else {
    estimate_parasitics -placement
}

set report $build/$stage/timing_$mode.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 >> $report
}
