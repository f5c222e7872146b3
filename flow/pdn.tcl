# Power grid: TopMetal2 along the length, fed only at the short ends

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]

# Core grid
# Three VDD and three VSS straps on TopMetal2 share the core height evenly.
# TopMetal1 runs over the whole height, so that it also crosses the point
# buffer row, above which no row or strap would hold it.
set tm2_pitch [expr {$core_height / 3.0}]
set tm2_spacing [expr {$tm2_pitch / 2.0 - $tm2_strap_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -spacing [expr {$tm1_strap_pitch / 2.0 - $tm1_strap_width}] -offset [expr {$tm1_strap_pitch / 4.0}] \
    -extend_to_boundary
if {$tm2_bars == 1} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_pitch \
        -spacing $tm2_spacing -offset [expr {$tm2_spacing / 2.0}] -extend_to_boundary
} else {
    # A strap of bars with slits between them, each bar its own stripe, so
    # that every bar gets its own TopVia2 arrays.
    # A strap wider than its taps keeps its centre where a strap of the taps'
    # width would lie.
    set tm2_bar_width [expr {($tm2_strap_width - ($tm2_bars - 1) * $tm2_bar_gap) / $tm2_bars}]
    set tm2_shift [expr {($tm2_strap_width - $tm2_tap_width) / 2.0}]
    for {set bar 0} {$bar < $tm2_bars} {incr bar} {
        set bar_offset [expr {($tm2_spacing - $tm2_strap_width + $tm2_bar_width) / 2.0 + $bar * ($tm2_bar_width + $tm2_bar_gap) + $tm2_shift}]
        add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_bar_width -pitch $tm2_pitch \
            -spacing [expr {$tm2_pitch / 2.0 - $tm2_bar_width}] -offset $bar_offset -extend_to_boundary
    }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs stay cut off until the second pass, so this pass does not warn.
suppress_message PSM 9098
suppress_message PDN 259
pdngen
unsuppress_message PSM 9098
unsuppress_message PDN 259

# SRAM grids
# Metal5 straps within each macro cross its Metal4 supply pins and meet the
# TopMetal1 straps above. They are added in a second pass onto the finished
# core grid, because a macro grid that reaches TopMetal1 would cut the core's
# straps at the macro.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -existing
foreach master [list $bank_master $buffer_master] {
    set height [expr {double([[[ord::get_db] findMaster $master] getHeight]) / $dbu}]
    set m5_sets [expr {int(floor(($height - $m5_strap_pitch) / $m5_strap_pitch)) + 1}]
    define_pdn_grid -macro -name $master -cells [list $master] -grid_over_boundary -halo 0
    add_pdn_stripe -grid $master -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
        -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4.0}] \
        -number_of_straps $m5_sets
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
pdngen

# One feed per SRAM
# Every TopMetal1 strap that crosses a macro would join its Metal5 straps, so
# the grid's own current would run through the SRAM's supply pins from one
# strap to the next. The sign-off's drop analysis takes a macro's pins as one
# node, and the Via4 arrays on them then carried up to 1.35 of the LEF limit
# at 1.25 times the peak. We keep the TopVia1 cuts of each net under the one
# strap nearest the macro's middle, so each SRAM is fed from a single point
# and carries only its own current.
foreach inst [$block getInsts] {
    if {[lsearch -exact [list $bank_master $buffer_master] [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net_name {VDD VSS} {
        set feeds {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                lappend feeds [list [expr {abs($x - $middle)}] $x $wire]
            }
        }
        if {[llength $feeds] == 0} {
            error "[$inst getName] has no TopVia1 feed on $net_name"
        }
        set keep [lindex [lsort -real -index 0 $feeds] 0 1]
        set removed 0
        foreach feed $feeds {
            if {[lindex $feed 1] != $keep} {
                odb::dbSBox_destroy [lindex $feed 2]
                incr removed
            }
        }
        puts "[$inst getName] $net_name: fed at x = [expr {$keep / double($dbu)}], $removed TopVia1 arrays removed"
    }
}

# Straps of bars
# The bars of a strap are joined at both ends, where the taps are, and the
# strap gets one tap at each end across all its bars.
set die [$block getDieArea]
set depth [expr {int(round($pad_pin_depth * $dbu))}]
if {$tm2_bars > 1} {
    set tm2 [[ord::get_db_tech] findLayer TopMetal2]
    set end_length [expr {int(round($tm2_bar_end * $dbu))}]
    set gap [expr {int(round($tm2_bar_gap * $dbu))}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set bars {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                    lappend bars [list [$wire yMin] [$wire yMax] $swire]
                }
            }
        }
        set straps {}
        foreach bar [lsort -integer -index 0 $bars] {
            if {[llength $straps] && [lindex $bar 0] - [lindex $straps end 1] <= $gap} {
                lset straps end 1 [lindex $bar 1]
            } else {
                lappend straps $bar
            }
        }
        if {[llength $straps] * $tm2_bars != [llength $bars]} {
            error "$net_name has [llength $bars] TopMetal2 bars in [llength $straps] straps, expected $tm2_bars a strap"
        }
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        foreach strap $straps {
            lassign $strap y0 y1 swire
            odb::dbSBox_create $swire $tm2 [$die xMin] $y0 [expr {[$die xMin] + $end_length}] $y1 STRIPE
            odb::dbSBox_create $swire $tm2 [expr {[$die xMax] - $end_length}] $y0 [$die xMax] $y1 STRIPE
            set tap_y0 $y0
            set tap_y1 $y1
            if {$tm2_tap_width != $tm2_strap_width} {
                set tap_half [expr {int(round($tm2_tap_width * $dbu / 2.0))}]
                set tap_y0 [expr {($y0 + $y1) / 2 - $tap_half}]
                set tap_y1 [expr {($y0 + $y1) / 2 + $tap_half}]
            }
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $depth}] [expr {[$die xMax] - $depth}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $tm2 $x0 $tap_y0 $x1 $tap_y1
                $pin setPlacementStatus FIRM
            }
        }
        if {[llength $straps] != 3} {
            error "$net_name has [llength $straps] TopMetal2 straps, expected 3"
        }
    }
}

# Taps
# Each TopMetal2 strap gets a pin at the west and at the east die edge only,
# so the grid is fed from the short ends as the chip's ring feeds it.
foreach net_name [expr {$tm2_bars == 1 ? {VDD VSS} : {}}] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set taps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $depth}] [expr {[$die xMax] - $depth}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
                $pin setPlacementStatus FIRM
                incr taps
            }
        }
    }
    if {$taps != 6} {
        error "$net_name has $taps TopMetal2 taps, expected 6"
    }
}

# Via stacks
# Every level of every supply via needs two cuts at least.
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            set cuts 0
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            if {$cuts < 2} {
                error "$net_name via [$via getName] at ([$wire xMin], [$wire yMin]) has $cuts cut"
            }
        }
    }
}

check_supplies

write_stage pdn
