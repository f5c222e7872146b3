# Worst paths through the cells of ECO 2, by mode and corner, on sign-off's
# parasitics of the ECO layout, and the worst paths of the same endpoints in
# release 1.1 on its own sign-off parasitics. Report only, no edits.
# PATHS_STAGE: eco1 or eco2; PATHS_PARASITICS: a sign-off run's parasitics;
# PATHS_ENDS: file of endpoint pins (written by the eco2 run, read by eco1's);
# PATHS_REPORT: output.

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(PATHS_STAGE)
set ::clock_tree_built 1
set block [ord::get_db_block]
set parasitics $::env(PATHS_PARASITICS)

set scenes {}
foreach mode $eco_modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set_mode $scene
        set libraries [get_libs [list *_$liberty_corner($corner) *_$sram_corner($corner)]]
        define_scene $scene -mode $scene -liberty [lsort -unique [lmap library $libraries {get_name $library}]]
        read_spef -corner $scene $parasitics/$liberty_corner($corner).spef
        read_constraints $mode
        set_propagated_clock [all_clocks]
        lappend scenes $scene
    }
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-6s %-5s %-5s %9s  %-60s %s" mode corner check slack endpoint startpoint]
if {$::env(PATHS_STAGE) eq "eco2"} {
    # Every pin of the ECO's cells
    set through [get_pins -of_objects [get_cells eco2_*]]
    set ends {}
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        foreach side {max min} check {setup hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -through $through \
                -group_path_count 1 -endpoint_path_count 1] 0]
            set end [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            lappend ends $scene $side $end
            puts $report [format "%-6s %-5s %-5s %9.4f  %-60s %s" $mode $corner $check \
                [get_property $path slack] $end $start]
        }
    }
    set file [open $::env(PATHS_ENDS) w]
    puts $file $ends
    close $file
} else {
    # The same endpoints before the change
    set file [open $::env(PATHS_ENDS)]
    set ends [read $file]
    close $file
    foreach {scene side end} $ends {
        lassign [split $scene _] mode corner
        set pin [get_pins -quiet $end]
        if {![llength $pin]} {
            set pin [get_ports -quiet $end]
        }
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin \
            -group_path_count 1 -endpoint_path_count 1] 0]
        puts $report [format "%-6s %-5s %-5s %9.4f  %-60s %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] $end [get_full_name [get_property $path startpoint]]]
    }
}
close $report
