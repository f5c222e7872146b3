# Hold slack into the SRAM data, mask and address pins, by corner

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
load_stage $stage
set ::clock_tree_built 1
read_constraints $mode
set_parasitics
set_propagated_clock [all_clocks]
if {[file exists $build/$stage/$top.spef]} {
    read_spef $build/$stage/$top.spef
} else {
    estimate_parasitics -placement
}

set groups {DIN BM ADDR BIST_DIN BIST_BM BIST_ADDR}
set report [open $build/$stage/sram_hold_$mode.rpt w]
puts $report "Worst hold slack (ns) into the SRAM pins after the $stage stage, $mode mode"
puts $report "A dash marks a pin group that no timed path reaches (tied pins)."
puts $report ""
puts -nonewline $report [format "%-40s" SRAM]
foreach group $groups {
    foreach corner $corners {
        puts -nonewline $report [format " %11s" "$group/$corner"]
    }
}
puts $report ""
foreach cell [get_cells -filter "ref_name == $bank_master || ref_name == $buffer_master" *] {
    puts -nonewline $report [format "%-40s" [get_full_name $cell]]
    foreach group $groups {
        set pins [get_pins -of_objects $cell -filter "name =~ A_$group\\\[* || name =~ B_$group\\\[*"]
        foreach corner $corners {
            with_output_to_variable text {
                report_checks -path_delay min -to $pins -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
                    -format end -digits 3
            }
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                puts -nonewline $report [format " %11.3f" $slack]
            } else {
                puts -nonewline $report [format " %11s" -]
            }
        }
    }
    puts $report ""
}
close $report
