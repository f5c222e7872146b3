# ECO 1: slits in the TopMetal2 straps, on the routed database, metal only

source [file join [file dirname [info script]] setup.tcl]
load_stage route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]

# Slit drawing
# Each strap becomes two bars with a gap along its middle, closed only where
# metal must stay whole: over each TopVia2 array and 8 um to either side of it,
# and at both ends, where the taps are. The gap keeps the bars 5 um apart, as
# TM2.bR asks of lines over 50 um long, and every closed piece stays under 30 um
# along the strap, so no part of the metal is wider than 30 um in both
# directions. The bars meet the via array across 26 um of metal, because with
# 12 um the current crowded into the cuts at the bars' edges and the Via1 to
# Via4 stacks under them reached 0.76 of the LEF limit.
set gap [expr {int(round(6.0 * $dbu))}]
set via_margin [expr {int(round(8.0 * $dbu))}]
set end_length [expr {int(round(12.0 * $dbu))}]
set min_opening [expr {int(round(6.0 * $dbu))}]
set max_closed [expr {int(round(28.0 * $dbu))}]

file mkdir $build/eco1
set report [open $build/eco1/slits.rpt w]
puts $report "net y_um closed_pieces openings shortest_opening_um longest_closed_um"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Straps and the TopVia2 arrays on them
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend vias [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend straps [list $swire $wire]
            }
        }
    }
    if {[llength $straps] != 3} {
        error "$net_name has [llength $straps] TopMetal2 straps, expected 3"
    }

    foreach strap $straps {
        lassign $strap swire wire
        set x0 [$wire xMin]
        set x1 [$wire xMax]
        set y0 [$wire yMin]
        set y1 [$wire yMax]
        if {$x0 != [$die xMin] || $x1 != [$die xMax]} {
            error "$net_name strap at y = [expr {($y0 + $y1) / 2.0 / $dbu}] does not span the die"
        }
        set middle [expr {($y0 + $y1) / 2}]

        # Closed pieces: the two ends and each via array with its margin
        set closed [list [list $x0 [expr {$x0 + $end_length}]] [list [expr {$x1 - $end_length}] $x1]]
        foreach via $vias {
            lassign $via vx0 vx1 vy0 vy1
            if {$vy0 >= $y1 || $vy1 <= $y0} {
                continue
            }
            if {$vy0 < $y0 || $vy1 > $y1} {
                error "TopVia2 array at x = [expr {$vx0 / double($dbu)}] overhangs the $net_name strap"
            }
            lappend closed [list [expr {$vx0 - $via_margin}] [expr {$vx1 + $via_margin}]]
        }
        set closed [lsort -integer -index 0 $closed]

        # Every opening must be wide enough to be drawn, and no closed piece
        # may grow past the slit rule's reach.
        set shortest $x1
        set longest 0
        for {set i 0} {$i < [llength $closed]} {incr i} {
            lassign [lindex $closed $i] a b
            set longest [expr {max($longest, $b - $a)}]
            if {$b - $a > $max_closed} {
                error "$net_name closed piece at x = [expr {$a / double($dbu)}] is [expr {($b - $a) / double($dbu)}] um long"
            }
            if {$i > 0} {
                set opening [expr {$a - [lindex $closed [expr {$i - 1}] 1]}]
                set shortest [expr {min($shortest, $opening)}]
                if {$opening < $min_opening} {
                    error "$net_name opening at x = [expr {$a / double($dbu)}] is [expr {$opening / double($dbu)}] um long"
                }
            }
        }

        # Redraw: two bars along the whole strap, and the closed pieces across it
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 [expr {$middle - $gap / 2}] STRIPE
        odb::dbSBox_create $swire $tm2 $x0 [expr {$middle + $gap / 2}] $x1 $y1 STRIPE
        foreach piece $closed {
            lassign $piece a b
            odb::dbSBox_create $swire $tm2 $a $y0 $b $y1 STRIPE
        }
        puts $report [format "%s %.3f %d %d %.2f %.2f" $net_name [expr {$middle / double($dbu)}] \
            [llength $closed] [expr {[llength $closed] - 1}] [expr {$shortest / double($dbu)}] \
            [expr {$longest / double($dbu)}]]
    }
}
close $report

check_supplies

write_db $build/eco1/$top.odb
write_def $build/eco1/$top.def
write_verilog $build/eco1/$top.v
