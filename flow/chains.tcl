# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through a group of flops in bands of rows, so that each link is short
proc snake {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Scan flops by clock
set flops(clk_core) {}
set flops(clk_axi) {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        error "[$inst getName] is clocked from $clock"
    }
    lappend flops($clock) $inst
    if {[regexp {reset_sync\.stages\\?\[0\\?\]} [$inst getName]]} {
        lappend first_stages $inst
    }
}
set total [expr {[llength $flops(clk_core)] + [llength $flops(clk_axi)]}]
set length [expr {int(ceil(double($total) / $scan_chains))}]

# Chains along the length
# The clk_axi flops sit at the west end and open chain 0, so the chains cross
# between the clocks exactly once. The clk_core flops follow in order of x.
set band [expr {int($scan_row_band * $dbu)}]
set core_by_x {}
foreach inst $flops(clk_core) {
    lappend core_by_x [list [lindex [centre $inst] 0] $inst]
}
set core_by_x [lmap item [lsort -integer -index 0 $core_by_x] {lindex $item 1}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == 0} {
        set axi_part [snake $flops(clk_axi) $band]
        set take [expr {$length - [llength $axi_part]}]
    } else {
        set axi_part {}
        set take $length
    }
    set core_part [snake [lrange $core_by_x $start [expr {$start + $take - 1}]] $band]
    incr start $take
    set order($chain) [concat $axi_part $core_part]
}

# Synchronizers
# The second stage follows the first directly, so a first stage feeds its own
# second stage only and no chain ends on it.
foreach first $first_stages {
    regsub {stages(\\?)\[0(\\?)\]} [$first getName] {stages\1[1\2]} second_name
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
        error "no second stage for [$first getName]"
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order($chain) [lsearch -all -inline -not -exact $order($chain) $second]
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set place [lsearch -exact $order($chain) $first]
        if {$place >= 0} {
            set order($chain) [linsert $order($chain) [expr {$place + 1}] $second]
        }
    }
}

# Stitching
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_high_cell]
file mkdir $build/chains
set report [open $build/chains/chains.rpt w]
puts $report [format "%-6s %7s %8s  %-10s  %s" chain flops lockups clocks "first / last flop"]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flop_list $order($chain)

    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_bterm connect $previous
    }
    set previous_clock ""
    set previous_clock_net NULL
    set lockups 0
    set clocks {}

    foreach inst $flop_list {
        set clock [clock_source [$inst findITerm CLK]]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # Lockup latch, open while the launching clock is low, so the next
            # flop takes the bit half a cycle later whichever clock is early.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${lockups}_tie"]
            lassign [centre $inst] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_reset_b"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $previous_clock_net
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_clock $clock
        set previous_clock_net [[$inst findITerm CLK] getNet]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }

    # Scan output
    # The port keeps the buffer that drove it low, now fed by the last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    lassign [centre [lindex $flop_list end]] x y
    $driver setLocation $x $y

    lappend lengths [llength $flop_list]
    puts $report [format "%-6d %7d %8d  %-10s  %s / %s" $chain [llength $flop_list] $lockups [join $clocks ,] \
        [[lindex $flop_list 0] getName] [[lindex $flop_list end] getName]]
}

# Ties left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "scan flops $total, chains $shortest to $longest long"
close $report
if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "chains range from $shortest to $longest flops, over [expr {100 * $scan_balance}]%"
}

global_connect
write_stage chains
