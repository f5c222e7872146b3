# Port timing of the block, flat from its netlist or through its Liberty view

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set constraints $::env(TIMING_SDC)
set output $::env(TIMING_OUT)
set top $::env(TIMING_TOP)
set_thread_count 4

set liberty_corner(slow) slow_1p08V_125C
set liberty_corner(typical) typ_1p20V_25C
set liberty_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

define_corners $corner
read_lef $platform/lef/sg13g2_tech.lef
if {$view eq "flat"} {
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_liberty $platform/lib/sg13g2_stdcell_$liberty_corner($corner).lib
    foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_lef $sram_views/lef/$macro.lef
        read_liberty $sram_views/lib/${macro}_$sram_corner($corner).lib
    }
    read_verilog $::env(TIMING_NETLIST)
    link_design $top
    read_spef $::env(TIMING_SPEF)
    set prefix ""
} else {
    read_lef $::env(TIMING_LEF)
    read_liberty $::env(TIMING_LIBERTY)

    # Wrapper
    # One instance of the block with every signal pin of its abstract on a
    # port of the same name.
    set buses {}
    set directions {}
    foreach term [[[ord::get_db] findMaster $top] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        set base $name
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict lappend buses $base $bit
        dict set directions $base [string tolower [$term getIoType]]
    }
    set file [open $::env(TIMING_WRAPPER) w]
    puts $file "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
        set range ""
        if {[lindex $bits 0] ne ""} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $file "  [dict get $directions $base] $range$base;"
    }
    puts $file "  $top block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $::env(TIMING_WRAPPER)
    link_design ${top}_wrapper
    set prefix block/
}

# Clocks of the delivered constraints at the ports
set file [open $constraints]
set text [read $file]
close $file
foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) .*$} $text] {
    create_clock -name $name -period $period [get_ports $name]
    set clock_period($name) $period
}

# Both sides propagate their clocks. Through the view, an ideal clock would
# have the timer take the block's insertion delay off its arcs again. Both
# take the derates and case analysis of the delivered file: the view's
# clock-to-output arcs are written without derates, which the top applies, and
# its setup and hold arcs already hold them.
set_propagated_clock [all_clocks]
foreach {line command} [regexp -all -inline -line {^set_(timing_derate|case_analysis) .*$} $text] {
    if {$view eq "flat" || $command eq "timing_derate"} {
        eval $line
    }
}

# Clock of each port, from its delays in the delivered constraints
set port_clock {}
foreach {line kind clock ports} [regexp -all -inline -line \
        {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $text] {
    dict set port_clock [lindex $ports 0] [list $kind $clock]
}

# Port figures
# Every port gets a zero delay on its clock. The setup figure of an input is
# then the period less its slack, which is what the view's setup arc holds,
# and its hold figure is the hold slack negated. An output gives its latest
# and earliest arrival, the view's clock-to-output arcs. The load is the
# specification's, inside the range of the view's tables.
set_load 0.010 [all_outputs]
dict for {port item} $port_clock {
    lassign $item kind clock
    set_${kind}_delay 0.0 -clock $clock [get_ports $port]
}

proc slack {direction port side} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set file [open $output w]
puts $file "# view corner port kind clock late_ns early_ns"
dict for {port item} $port_clock {
    lassign $item kind clock
    if {$kind eq "input"} {
        set setup [slack from $port max]
        set hold [slack from $port min]
        set late [expr {$setup eq "" ? "-" : $clock_period($clock) - $setup}]
        set early [expr {$hold eq "" ? "-" : -$hold}]
    } else {
        set setup [slack to $port max]
        set hold [slack to $port min]
        set late [expr {$setup eq "" ? "-" : $clock_period($clock) - $setup}]
        set early [expr {$hold eq "" ? "-" : $hold}]
    }
    puts $file [join [list $view $corner $port $kind $clock $late $early] \t]
}

# Clocks that reach the block's clock pins
foreach clock [array names clock_period] {
    set pin [expr {$prefix eq "" ? [get_ports $clock] : [get_pins $prefix$clock]}]
    set reached [lmap item [get_property $pin clocks] {get_name $item}]
    puts $file [join [list $view $corner $clock clock $clock [expr {$clock in $reached}] -] \t]
}
close $file
