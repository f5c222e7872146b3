# Liberty view of the routed block at one corner, and its clock insertion

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set top $::env(LAYOUT_TOP)
set_thread_count $::env(HANDOFF_THREADS)

# The layout flow times no typical corner.
set liberty_corner(typical) typ_1p20V_25C
set sram_corner(typical) typ_1p20V_25C

# One corner alone
# With several corners loaded, every view would get the clock-to-output of
# the slow one, which hides hold misses at the top.
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$liberty_corner($corner).lib
foreach macro [list $bank_master $buffer_master] {
    read_liberty $sram_views/lib/${macro}_$sram_corner($corner).lib
}
read_db $::env(HANDOFF_DB)
read_spef $handoff/spef/${top}_$corner.spef

# Functional constraints without drivers
# A driving cell on the clock ports would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $handoff/constraints/tcf_func.sdc
set_propagated_clock [all_clocks]

file mkdir $handoff/lib
write_timing_model -library_name ${top}_$liberty_corner($corner) -cell_name $top $handoff/lib/${top}_$corner.lib

# Clock insertion
# The mean over the registers is what the port budgets count from and what
# the top's own registers must meet. Each sink is taken midway between its
# early and late arrival. The SRAMs are kept apart by master, because the
# timer does not count them as macros, and their clock pins are tapped early
# on purpose.
proc arrival_range {pins} {
    set early {}
    set late {}
    set sum 0.0
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        lappend early $low
        lappend late $high
        set sum [expr {$sum + ($low + $high) / 2.0}]
    }
    list [llength $pins] [expr {$sum / [llength $pins]}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set sram_cells [get_cells -filter "ref_name == $bank_master || ref_name == $buffer_master" *]
file mkdir $handoff/reports
set report [open $handoff/reports/clocks_$corner.rpt w]
puts $report "# sinks clock corner group count mean_ns earliest_ns latest_ns"
foreach clock {clk_core clk_axi} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni [list $bank_master $buffer_master]} {
            lappend registers $pin
        }
    }
    # The registers' mean is the one that the constraints' budgets use.
    set range [arrival_range $registers]
    lset range 1 [mean_clock_arrival $clock]
    puts $report [format "sinks %s %s registers %d %.4f %.4f %.4f" $clock $corner {*}$range]

    set sram_pins {}
    foreach pin [get_pins -of_objects $sram_cells -filter {name =~ *CLK}] {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend sram_pins $pin
        }
    }
    if {[llength $sram_pins]} {
        puts $report [format "sinks %s %s srams %d %.4f %.4f %.4f" $clock $corner {*}[arrival_range $sram_pins]]
    }
}

# Crossings and worst slack
# The crossings' slack bounds the skew that the top may leave between the
# clk_core and clk_axi pins, since the block was closed with their edges
# aligned there.
proc worst_slack_of {args} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths {*}$args] {get_property $path slack}]
}

puts $report "# crossing from to side slack_ns, worst side slack_ns"
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    foreach side {max min} {
        set slack [worst_slack_of -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        puts $report [format "crossing %s %s %s %.4f" $from $to $side $slack]
    }
}
foreach side {max min} {
    puts $report [format "worst %s %.4f" $side [worst_slack_of -path_delay $side]]
}
close $report
