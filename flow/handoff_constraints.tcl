# Constraints of one mode as integration reads them, written flat from the routed block

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set top $::env(LAYOUT_TOP)
set_thread_count $::env(HANDOFF_THREADS)

set liberty_corner(typical) typ_1p20V_25C
set sram_corner(typical) typ_1p20V_25C

# Every corner with its parasitics, so that the register that the port
# budgets refer to lies near the mean arrival at all three
set view_corners {slow typical fast}
define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$liberty_corner($corner).lib
    foreach macro [list $bank_master $buffer_master] {
        read_liberty -corner $corner $sram_views/lib/${macro}_$sram_corner($corner).lib
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $view_corners {
    read_spef -corner $corner $handoff/spef/${top}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $handoff/constraints/tcf_$mode.sdc
set_propagated_clock [all_clocks]

# The written file stands alone: numbers in place of variables, the
# reference register named, and no file of the sign-off command sourced.
file mkdir $handoff/sdc
set written $handoff/sdc/${top}_$mode.sdc
write_sdc -digits 4 $written.body
set body [open $written.body]
set text [read $body]
close $body
file delete $written.body
set file [open $written w]
puts $file "# $top, mode $mode, from constraints/tcf_$mode.sdc on the routed block, without driving cells"
puts $file "# Input and output delays count from the clock arrival at the named register, which lies near the mean."
puts -nonewline $file $text
close $file
