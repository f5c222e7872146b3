# Setup and hold into the data and scan-data pins of ECO 3's new flops and of arm,
# at both corners, on the routed database's own extraction in the functional mode
# with scan_en free (so that the scan links are timed too). Report only, no edits.

source [file join [file dirname [info script]] setup.tcl]
load_stage eco3
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_parasitics
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $build/eco3/paths.rpt w]
puts $report [format "%-48s %-5s %-5s %9s  %s" endpoint corner check slack startpoint]
set count 0
foreach pattern {u_run_control.arm* u_run_control.middle_before* u_run_control.wait_cycles*} {
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {D SCD}} {
            continue
        }
        foreach corner $corners {
            foreach side {max min} check {setup hold} {
                set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $pin \
                    -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path eq ""} {
                    error "no $check path to [get_full_name $pin] at $corner"
                }
                puts $report [format "%-48s %-5s %-5s %9.4f  %s" [get_full_name $pin] $corner $check \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
                incr count
            }
        }
    }
}
close $report
if {$count != 72} {
    error "$count paths reported, 72 expected (nine flops, two pins, two corners, two checks)"
}
