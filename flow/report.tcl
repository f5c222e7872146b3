# Placed timing of one mode at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage place
set mode $::env(TIMING_MODE)
read_constraints $mode
set_parasitics
estimate_parasitics -placement

set report $build/place/timing_$mode.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report
