# ECO 2: a full tracklet queue holds stage 3's push, on release 1.1's routed database

source [file join [file dirname [info script]] setup.tcl]
load_stage eco1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Timing view
# The routed layout's own extraction, with scan_en free as in the flow's
# repairs. It picks the late input of a gate that the change absorbs, and
# later sizes the new cells.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set eco2 $build/eco2
file mkdir $eco2
file delete -force $eco2/$top.odb $eco2/$top.def $eco2/$top.v $eco2/changes.rpt $eco2/drc.rpt $eco2/antenna.rpt

# Netlist as a dict of cell name to master and pin nets
proc netlist_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $cells
}

proc wire_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set shapes [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc placements {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc pin_sets {} {
    set sets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return $sets
}

proc output_pin {master_name pin} {
    set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Layout before the change
set before [netlist_snapshot]
set before_places [placements]
set before_wires [wire_shapes]
set before_pins [pin_sets]

# Patched netlist
# The layout tool's netlist update finds the gates of the change, but it also
# turns every scan flop back into a plain one and strips the repair and hold
# buffers, since the synthesized netlist has neither. So it only runs in a
# trial that is taken back, and the stage keeps the netlist that it made
# (eco2_after) to take the logic edits from.
set eco2_target $eco2/synth/$top.v
source_hook eco2
if {![info exists eco2_after]} {
    error "ECO 2: no patched netlist was recorded"
}
if {[netlist_snapshot] ne $before || [placements] ne $before_places || [wire_shapes] ne $before_wires} {
    error "ECO 2: the layout is not as it was after the netlist trial"
}

# Logic edits
# New cells and nets of the change, and pins of kept cells that move onto them.
# Pins that move between nets of the layout belong to the stripped buffers,
# and ties on outputs that the scan chains drive come from the RTL's tie-off.
# Both stay as they are.
set new_cells {}
set new_nets {}
set moves {}
dict for {name cell} $eco2_after {
    lassign $cell master pins
    if {[dict exists $before $name]} {
        set old_pins [lindex [dict get $before $name] 1]
        dict for {pin net} $pins {
            if {[$block findNet $net] eq "NULL" && (![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net)} {
                lappend moves [list $name $pin $net]
                dict set new_nets $net 1
            }
        }
        continue
    }
    set chain_output 0
    dict for {pin net} $pins {
        set old_net [$block findNet $net]
        if {[output_pin $master $pin] && $old_net ne "NULL" && [llength [$old_net getBTerms]]} {
            set chain_output 1
        }
    }
    if {$chain_output} {
        continue
    }
    dict set new_cells $name $cell
    dict for {pin net} $pins {
        if {[$block findNet $net] eq "NULL"} {
            dict set new_nets $net 1
        }
    }
}
if {![dict size $new_cells]} {
    error "ECO 2: the patched netlist brings no new cells"
}

# Nets of the layout that the edits read must keep their drivers in the
# patched netlist, or the edits would read another signal.
set read_nets {}
dict for {name cell} $new_cells {
    lassign $cell master pins
    dict for {pin net} $pins {
        if {![output_pin $master $pin] && ![dict exists $new_nets $net]} {
            dict set read_nets $net 1
        }
    }
}
proc drivers {netlist nets} {
    set drivers {}
    dict for {name cell} $netlist {
        lassign $cell master pins
        dict for {pin net} $pins {
            if {[dict exists $nets $net] && [output_pin $master $pin]} {
                dict set drivers $net $name/$pin
            }
        }
    }
    return $drivers
}
set old_drivers [drivers $before $read_nets]
set new_drivers [drivers $eco2_after $read_nets]
foreach net [dict keys $read_nets] {
    set old_driver [expr {[dict exists $old_drivers $net] ? [dict get $old_drivers $net] : "a port"}]
    set new_driver [expr {[dict exists $new_drivers $net] ? [dict get $new_drivers $net] : "a port"}]
    if {$old_driver ne $new_driver && ![dict exists $new_cells [lindex [split $new_driver /] 0]]} {
        error "ECO 2: net $net is driven by $old_driver in the layout and by $new_driver in the patched netlist"
    }
}

# Setup slack on the inputs of the cells whose pins move, before the edits
set input_slack {}
foreach move $moves {
    set inst [$block findInst [lindex $move 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            dict set input_slack [$inst getName]/$pin [get_property [get_pins [$inst getName]/$pin] slack_max]
        }
    }
}

global_route -start_incremental

# Nets and cells of the change
# Names of their own, numbered in the order of the patched netlist's names
set net_names {}
set number 0
foreach net [lsort -dictionary [dict keys $new_nets]] {
    dict set net_names $net eco2_net_$number
    odb::dbNet_create $block eco2_net_$number
    incr number
}
proc layout_net {name} {
    if {[dict exists $::net_names $name]} {
        return [$::block findNet [dict get $::net_names $name]]
    }
    return [$::block findNet $name]
}

# A net that gets a new driver loses its old one, which may then be dead.
set candidates {}
proc connect {iterm net} {
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                $other disconnect
                lappend ::candidates [$other getInst]
            }
        }
    }
    $iterm connect $net
}

set cell_names {}
set number 0
foreach name [lsort -dictionary [dict keys $new_cells]] {
    lassign [dict get $new_cells $name] master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco2_cell_$number]
    dict set cell_names $name eco2_cell_$number
    dict for {pin net} $pins {
        connect [$inst findITerm $pin] [layout_net $net]
    }
    incr number
}

set rewired {}
foreach move $moves {
    lassign $move name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                lappend candidates [$other getInst]
            }
        }
    }
    connect $iterm [layout_net $net]
    set old_pins [lindex [dict get $before $name] 1]
    lappend rewired [list $name/$pin [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "none"}] \
        [[layout_net $net] getName]]
}

# Dead logic
# Cells whose outputs no longer reach a pin or port go, and the cells that fed
# only them after them.
set removed {}
set candidates [lsort -unique $candidates]
proc dead {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
            return 0
        }
    }
    return 1
}
while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
        if {[$inst isDoNotTouch] || ![dead $inst]} {
            continue
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm disconnect
            if {![$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend next [$other getInst]
                    }
                }
            } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    set candidates [lsort -unique $next]
}

# Late terms of new ORs
# A new four-input OR that takes exactly one term from a layout cell puts
# that term last. Where the term is an AOI gate (a22oi) that now feeds only
# this OR, the two merge into one a21oi whose first input is the gate's
# latest one, with the new terms folded in as their complement (nR):
#   !(a b + c d) | R = !(a (b nR) + (c d nR))
# Else the new terms go into an or3 ahead of an or2. The or4 behind the
# a22oi added 0.38 ns to the loader's worst path, through stage 3's own free
# term, and with an or3 and an or2 that path still missed sign-off by 0.3 ps.
proc create_cell {master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco2_cell_$::number]
    incr ::number
    return $inst
}
proc create_net {} {
    set net [odb::dbNet_create $::block eco2_net_$::net_number]
    incr ::net_number
    return $net
}
proc wire_cell {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}
set net_number [llength [dict keys $net_names]]
foreach name [lsort -dictionary [dict values $cell_names]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_or4_1"} {
        continue
    }
    set old_terms {}
    set new_terms {}
    foreach pin {A B C D} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match eco2_* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne ""} {
            lappend old_terms $net $driver
        } else {
            lappend new_terms $net
        }
    }
    if {[llength $old_terms] != 2} {
        continue
    }
    lassign $old_terms term gate
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst

    if {[[$gate getMaster] getName] eq "sg13g2_a22oi_1" && [dict exists $input_slack [$gate getName]/A1]
        && [llength [$term getITerms]] == 1 && ![llength [$term getBTerms]]} {
        set late [lindex [lsort -real -index 1 [lmap pin {A1 A2 B1 B2} {
            list $pin [dict get $input_slack [$gate getName]/$pin]
        }]] 0 0]
        set pair [string index $late 0]
        set partner $pair[expr {[string index $late 1] == 1 ? 2 : 1}]
        set other [expr {$pair eq "A" ? "B" : "A"}]
        foreach pin {A1 A2 B1 B2} {
            set input($pin) [[$gate findITerm $pin] getNet]
        }
        lappend removed [list [$gate getName] [[$gate getMaster] getName] {*}[$gate getLocation]]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $term
        set complement [create_net]
        wire_cell [create_cell sg13g2_nor3_1] [list A [lindex $new_terms 0] B [lindex $new_terms 1] C [lindex $new_terms 2] Y $complement]
        set partner_net [create_net]
        wire_cell [create_cell sg13g2_and2_1] [list A $input($partner) B $complement X $partner_net]
        set other_net [create_net]
        wire_cell [create_cell sg13g2_and3_1] [list A $input(${other}1) B $input(${other}2) C $complement X $other_net]
        set last [create_cell sg13g2_a21oi_1]
        wire_cell $last [list A1 $input($late) A2 $partner_net B1 $other_net Y $output]
        puts "ECO 2: $name and [lindex [lindex $removed end] 0] merged, late input $late, into [$last getName] and three cells"
    } else {
        set joined [create_net]
        set first [create_cell sg13g2_or3_1]
        wire_cell $first [list A [lindex $new_terms 0] B [lindex $new_terms 1] C [lindex $new_terms 2] X $joined]
        set last [create_cell sg13g2_or2_1]
        wire_cell $last [list A $joined B $term X $output]
        puts "ECO 2: $name split into [$first getName] and [$last getName]"
    }
}

# Placement targets
# A new cell goes first to the middle (median) of the cells that read it,
# the layout's ones and the new ones that have a target, or else of its
# drivers. Then it moves toward the layout cells within reach whose outputs
# it reads, which count twice, because wire on their nets slows paths that
# the stage does not touch.
proc position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {points} {
    set middle [expr {[llength $points] / 2}]
    return [list [lindex [lsort -integer [lmap p $points {lindex $p 0}]] $middle] \
        [lindex [lsort -integer [lmap p $points {lindex $p 1}]] $middle]]
}
proc new_cell {inst} {
    return [string match eco2_* [$inst getName]]
}

# Cells on the other side of a cell's outputs (loads) or inputs (drivers)
proc neighbours {inst side} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != ($side eq "loads")} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] != [$iterm isOutputSignal]} {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}

set eco2_insts {}
foreach inst [$block getInsts] {
    if {[string match eco2_cell_* [$inst getName]]} {
        lappend eco2_insts $inst
    }
}
set targets {}
for {set round 0} {$round < 10 && [dict size $targets] < [llength $eco2_insts]} {incr round} {
    foreach inst $eco2_insts {
        if {[dict exists $targets [$inst getName]]} {
            continue
        }
        set points {}
        foreach cell [neighbours $inst loads] {
            if {![new_cell $cell]} {
                lappend points [position $cell]
            } elseif {[dict exists $targets [$cell getName]]} {
                lappend points [dict get $targets [$cell getName]]
            }
        }
        if {[llength $points]} {
            dict set targets [$inst getName] [median $points]
        }
    }
}
foreach inst $eco2_insts {
    if {![dict exists $targets [$inst getName]]} {
        dict set targets [$inst getName] [median [lmap cell [neighbours $inst drivers] {position $cell}]]
    }
}

set reach [expr {int($eco2_buffer_distance * $dbu)}]
set first_targets $targets
foreach inst $eco2_insts {
    lassign [dict get $first_targets [$inst getName]] x y
    set points {}
    foreach cell [neighbours $inst loads] {
        lappend points [expr {[new_cell $cell] ? [dict get $first_targets [$cell getName]] : [position $cell]}]
    }
    foreach cell [neighbours $inst drivers] {
        lassign [position $cell] cell_x cell_y
        if {![new_cell $cell] && abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
            lappend points [list $cell_x $cell_y] [list $cell_x $cell_y]
        }
    }
    dict set targets [$inst getName] [median $points]
}

# Far and crowded inputs
# A layout net that the new cells read far from all of its own pins gets
# buffers beside its driver, which carry the new loads, so the old driver
# sees no long wire and the new one meets the slew limit. One whose loads
# would pass the fanout limit gets buffers among the new loads. A new net
# with too many loads gives the ones with the most setup slack to buffers.
# Each buffer takes at most the fanout limit, in order of place.
set buffers {}
proc place_of {inst} {
    if {[dict exists $::targets [$inst getName]]} {
        return [dict get $::targets [$inst getName]]
    }
    return [position $inst]
}
proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}
proc buffer_loads {net loads master at} {
    set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [place_of [$iterm getInst]] 0]}]]
    set made {}
    for {set first 0} {$first < [llength $loads]} {incr first $::eco2_max_fanout} {
        set group [lmap entry [lrange $loads $first [expr {$first + $::eco2_max_fanout - 1}]] {lindex $entry 0}]
        set count [llength $::buffers]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco2_buffer_$count]
        set buffered [odb::dbNet_create $::block eco2_buffer_net_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $buffered
        }
        dict set ::targets [$buffer getName] [expr {[llength $at] ? $at : [median [lmap iterm $group {place_of [$iterm getInst]}]]}]
        lappend ::buffers $buffer
        lappend made $buffer
    }
    return $made
}

set read_nets {}
foreach inst $eco2_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]
            && ![string match eco2_* [$net getName]]} {
            dict set read_nets [$net getName] $net
        }
    }
}
foreach name [lsort -dictionary [dict keys $read_nets]] {
    set net [dict get $read_nets $name]
    set new_loads {}
    set old_points {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[new_cell [$iterm getInst]]} {
            lappend new_loads $iterm
        } else {
            lappend old_points [position [$iterm getInst]]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "" || ![llength $new_loads]} {
        continue
    }
    lassign [median [lmap iterm $new_loads {place_of [$iterm getInst]}]] x y
    set nearest [tcl::mathfunc::min {*}[lmap p $old_points {expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}}]]
    if {$nearest > $reach} {
        set made [buffer_loads $net $new_loads $eco2_buffer_cell [position $driver]]
        puts "ECO 2: $name is read [microns $nearest] um from its pins, buffered by [lmap b $made {$b getName}]"
    } elseif {[llength [loads_of $net]] + [llength [$net getBTerms]] > $eco2_max_fanout} {
        set made [buffer_loads $net $new_loads $eco2_fanout_buffer {}]
        puts "ECO 2: $name would drive [llength $new_loads] more loads, buffered by [lmap b $made {$b getName}]"
    }
    if {[llength [loads_of $net]] + [llength [$net getBTerms]] > $eco2_max_fanout} {
        error "ECO 2: $name passes the fanout limit with the new loads"
    }
}

foreach inst $eco2_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads [loads_of $net]
        set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $eco2_max_fanout}]
        if {$excess <= 0} {
            continue
        }
        set count [expr {int(ceil(double($excess) / ($eco2_max_fanout - 1)))}]
        set loads [lsort -real -decreasing -index 1 [lmap iterm $loads {
            list $iterm [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        }]]
        set moved [lmap entry [lrange $loads 0 [expr {$excess + $count - 1}]] {lindex $entry 0}]
        set made [buffer_loads $net $moved $eco2_fanout_buffer {}]
        puts "ECO 2: [$net getName] has $excess loads over the limit, buffered by [lmap b $made {$b getName}]"
    }
}
lappend eco2_insts {*}$buffers

# Sites
# Each new cell takes the run of abutting fillers nearest its target that is
# wide enough, so that no cell of the layout moves. The fillers of the run
# go, and what the cell leaves of the run is filled again at the end.
set filler_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
dict for {row_y row} $filler_rows {
    dict set filler_rows $row_y [lsort -integer -index 0 $row]
}

# Runs of abutting fillers within a window around a point
proc filler_runs {x y window} {
    set runs {}
    dict for {row_y row} $::filler_rows {
        if {abs($row_y - $y) > $window} {
            continue
        }
        set run {}
        foreach piece $row {
            if {abs([lindex $piece 0] - $x) > $window} {
                continue
            }
            if {[llength $run] && [lindex $run end 1] != [lindex $piece 0]} {
                lappend runs [list $row_y $run]
                set run {}
            }
            lappend run $piece
        }
        if {[llength $run]} {
            lappend runs [list $row_y $run]
        }
    }
    return $runs
}

# Wires over the sites
# New pins under a routed wire make the router move that net, so Metal1,
# Via1 and Metal2 shapes near the targets add to a site's cost, and a site
# under a clock wire is never taken.
set margin [expr {int(50 * $dbu)}]
set area_x0 [expr {[tcl::mathfunc::min {*}[lmap {name point} $targets {lindex $point 0}]] - $margin}]
set area_y0 [expr {[tcl::mathfunc::min {*}[lmap {name point} $targets {lindex $point 1}]] - $margin}]
set area_x1 [expr {[tcl::mathfunc::max {*}[lmap {name point} $targets {lindex $point 0}]] + $margin}]
set area_y1 [expr {[tcl::mathfunc::max {*}[lmap {name point} $targets {lindex $point 1}]] + $margin}]
set bin [expr {int(10 * $dbu)}]
set wire_bins {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
        continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} {
            continue
        }
        set rectangle [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clock]
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
            for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
                dict lappend wire_bins $bx,$by $rectangle
            }
        }
    }
}

# Cost of the wires over a box: -1 under a clock wire, else the shapes met
proc wires_over {x0 y0 x1 y1} {
    set seen {}
    set count 0
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![dict exists $::wire_bins $bx,$by]} {
                continue
            }
            foreach rectangle [dict get $::wire_bins $bx,$by] {
                lassign $rectangle a b c d clock
                if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1 || [dict exists $seen $rectangle]} {
                    continue
                }
                if {$clock} {
                    return -1
                }
                dict set seen $rectangle 1
                incr count
            }
        }
    }
    return $count
}

set wire_penalty [expr {int($eco2_wire_penalty * $dbu)}]
# The run may take in the cell's own old place, which is then not a filler.
set fillers_removed {}
proc take_site {inst} {
    lassign [dict get $::targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    for {set window [expr {int($::eco2_site_window * $::dbu)}]} {![llength $best] && $window < 100 * $::reach} {set window [expr {$window * 2}]} {
        foreach entry [filler_runs $x $y $window] {
            lassign $entry row_y run
            for {set first 0} {$first < [llength $run]} {incr first} {
                set start [lindex $run $first 0]
                for {set last $first} {$last < [llength $run] && [lindex $run $last 1] - $start < $width} {incr last} {}
                if {$last == [llength $run]} {
                    break
                }
                set over [wires_over $start $row_y [expr {$start + $width}] [expr {$row_y + $height}]]
                if {$over < 0} {
                    continue
                }
                set cost [expr {abs($start + $width / 2 - $x) + abs($row_y + $height / 2 - $y) + $over * $::wire_penalty}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $start $row_y [lmap piece [lrange $run $first $last] {lindex $piece 2}]]
                }
            }
        }
    }
    if {![llength $best]} {
        error "ECO 2: no free sites near [$inst getName]"
    }
    lassign $best cost start row_y taken
    set orient [[$::block findInst [lindex $taken 0]] getOrient]
    foreach name $taken {
        if {$name eq [$inst getName]} {
            continue
        }
        set filler [$::block findInst $name]
        lappend ::fillers_removed [list $name [[$filler getMaster] getName] {*}[$filler getLocation]]
        odb::dbInst_destroy $filler
    }
    dict set ::filler_rows $row_y [lmap piece [dict get $::filler_rows $row_y] {
        expr {[lindex $piece 2] in $taken ? [continue] : $piece}
    }]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
}

foreach inst [lmap name [lsort -dictionary [lmap inst $eco2_insts {$inst getName}]] {$block findInst $name}] {
    take_site $inst
}

# Legal places
# Every cell of the layout is locked, fillers too, so the placer may only
# shift new cells.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set placed [lmap inst $::eco2_insts {list {*}[$inst getLocation]}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[lmap inst $::eco2_insts {list {*}[$inst getLocation]}] ne $placed} {
        puts "ECO 2: the placer moved new cells from their filler sites"
    }
}
legalize
global_connect

# Nets touched
# Nets with another set of pins lose their wires and are routed again.
set touched {}
dict for {name pins} [pin_sets] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name pins} $before_pins {
    if {[$block findNet $name] ne "NULL"} {
        continue
    }
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Incremental route
global_route -end_incremental
detailed_route -output_drc $eco2/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Sizes of the new cells
# On the extracted route, only new cells may change size or swap pins, so
# every other cell and net is held. A cell that grows takes a wider run of
# fillers, from its own place on, and its nets are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set held {}
foreach inst [$block getInsts] {
    if {![new_cell $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set sizes {}
foreach inst $eco2_insts {
    dict set sizes [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}
set repaired_pins [pin_sets]

global_route -start_incremental
set eco2_repair_options {}
source_hook eco2_repair
repair_timing -setup -setup_margin $eco2_setup_margin -sequence {size swap} {*}$eco2_repair_options
foreach object $held {
    $object setDoNotTouch 0
}

foreach inst $eco2_insts {
    lassign [dict get $sizes [$inst getName]] master width x y
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    puts "ECO 2: [$inst getName] resized from $master to [[$inst getMaster] getName]"
    set row [dict get $filler_rows $y]
    lappend row [list $x [expr {$x + $width}] [$inst getName]]
    dict set filler_rows $y [lsort -integer -index 0 $row]
    take_site $inst
}
legalize
global_connect
dict for {name pins} [pin_sets] {
    if {![dict exists $repaired_pins $name] || [dict get $repaired_pins $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name 1
    }
}
foreach inst $eco2_insts {
    if {[[$inst getMaster] getName] ne [lindex [dict get $sizes [$inst getName]] 0]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set touched [$net getName] 1
            }
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $eco2/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas
if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    legalize
    detailed_route -output_drc $eco2/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
if {[check_antennas -report_file $eco2/antenna.rpt] > 0 || [file size $eco2/drc.rpt] > 0} {
    error "ECO 2: the route is not clean, see $eco2/drc.rpt and $eco2/antenna.rpt"
}

# Fill
filler_placement -prefix ECO2_FILLER_ $filler_cells
global_connect
check_placement -verbose

write_db $eco2/$top.odb
write_def $eco2/$top.def
write_verilog $eco2/$top.v

# Change list
set report [open $eco2/changes.rpt w]
foreach inst [lmap name [lsort -dictionary [lmap inst $eco2_insts {$inst getName}]] {$block findInst $name}] {
    lassign [$inst getLocation] x y
    puts $report "added    [$inst getName] [[$inst getMaster] getName] at ([microns $x], [microns $y]) um"
}
foreach cell $removed {
    lassign $cell name master x y
    puts $report "removed  $name $master at ([microns $x], [microns $y]) um"
}
foreach move $rewired {
    lassign $move pin from to
    puts $report "rewired  $pin from $from to $to"
}
foreach cell [lsort -index 0 -dictionary $fillers_removed] {
    lassign $cell name master x y
    puts $report "filler   $name $master at ([microns $x], [microns $y]) um"
}
set new_fillers 0
foreach inst [$block getInsts] {
    if {[string match ECO2_FILLER_* [$inst getName]]} {
        incr new_fillers
    }
}
set rerouted {}
dict for {name shape} [wire_shapes] {
    if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $shape} {
        lappend rerouted $name
    }
}
# The router also moves a few neighbours of the new pins.
foreach name [lsort -dictionary $rerouted] {
    puts $report [expr {[dict exists $touched $name] ? "routed   $name" : "routed   $name (neighbour)"}]
}
close $report

puts [format "ECO 2: %d cells added, %d removed, %d pins rewired, %d fillers removed, %d placed again, %d nets routed again" \
    [llength $eco2_insts] [llength $removed] [llength $rewired] [llength $fillers_removed] $new_fillers [llength $rerouted]]
