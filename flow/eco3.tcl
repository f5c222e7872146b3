# ECO 3: release 2.0's run start for tcf (release 1.3), on release 1.2's routed database
#
# The run control of the copy that make eco3-src builds gains eight registers and new
# logic ahead of arm. The stage takes the change from that copy's synthesis, places
# the new gates and scan flops in filler sites beside the run control with every
# cell of release 1.2 where it is, gives the new flops a clock leaf of their own on
# the parent of the run control's leaves, stitches them into the scan chain that
# passes the run control, and routes the changed nets again on Metal2 to Metal5.
# It writes its own database, DEF, netlist, change list, chain report and timing
# report in build/eco3.

source [file join [file dirname [info script]] setup.tcl]
load_stage eco2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Settings of this stage alone. They stay here, so that the stages of releases
# 1.0 to 1.2 and tcf28 keep their inputs.
# The scan flop of the run control's present flops, and the tree's leaf cell
set eco3_scan_flop sg13g2_sdfrbpq_1
set eco3_leaf_cell sg13g2_buf_2
# The parent of the run control's leaves 362, 365 and 366, which takes the new leaf
set eco3_leaf_parent clkbuf_10_42__f_clock_spine
# middle_before reads the four mid_bin_seen bits. It takes the clock of leaf 769,
# which clocks mid_bin_seen[0] and [3] (see the plan's review, hold into
# middle_before), and the other seven new flops take the new leaf.
set eco3_own_leaf_flops {*wait_cycles*}
set eco3_shared_leaf clkbuf_leaf_769_clock_spine
# The run control's flop whose reset and scan-enable nets feed the new flops'
# buffers, and the chain link that the new flops go into
set eco3_anchor {u_run_control.arm$_DFF_PP0_}
set eco3_chain_after {u_run_control.mid_bin_seen\[1\]$_DFF_PP0_}
set eco3_chain_before {u_run_control.mid_bin_seen\[2\]$_DFF_PP0_}
# Buffers for new loads, their reach and fanout, and site search as in ECO 2
set eco3_buffer_cell sg13g2_buf_4
set eco3_fanout_buffer sg13g2_buf_2
set eco3_buffer_distance 150.0
set eco3_max_fanout 8
set eco3_site_window 10.0
set eco3_wire_penalty 5.0
# Setup slack that the new gates' sizes aim for (ns), as for ECO 2
set eco3_setup_margin 0.4
# Worst slack that the stage accepts on the new cells' paths at its own
# extraction, at every corner (ns); sign-off judges the layout itself.
set eco3_accept_slack 0.0

# Timing view
# The routed layout's own extraction, with scan_en free as in the flow's repairs.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set eco3 $build/eco3
file mkdir $eco3
foreach name [list $top.odb $top.def $top.v changes.rpt chains.rpt timing.rpt drc.rpt antenna.rpt] {
    file delete -force $eco3/$name
}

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

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO 3: release 1.2's layout has no cell $name"
    }
    return $inst
}

proc flop_master {master_name} {
    return [string match sg13g2_df* $master_name]
}

# Layout before the change
set before [netlist_snapshot]
set before_places [placements]
set before_wires [wire_shapes]
set before_pins [pin_sets]
set anchor [find_inst $eco3_anchor]
set chain_after [find_inst $eco3_chain_after]
set chain_before [find_inst $eco3_chain_before]
set parent [find_inst $eco3_leaf_parent]
set shared_leaf [find_inst $eco3_shared_leaf]

# Patched netlist
# As in ECO 2, the layout tool's netlist update finds the change but also turns
# every scan flop back into a plain one and strips the repair and hold buffers.
# It runs in a trial that is taken back, and the stage keeps the netlist that it
# made (eco3_after) to take the logic edits from.
set eco3_target $eco3/synth/$top.v
source_hook eco3
if {![info exists eco3_after]} {
    error "ECO 3: no patched netlist was recorded"
}
if {[netlist_snapshot] ne $before || [placements] ne $before_places || [wire_shapes] ne $before_wires} {
    error "ECO 3: the layout is not as it was after the netlist trial"
}

# Logic edits
# New cells and nets of the change, and pins of kept cells that move onto new
# nets. Ties on outputs that the scan chains drive come from the RTL's tie-off
# and are left out. A kept cell whose function changes would need a new master,
# which this stage does not make, so it stops there.
set new_cells {}
set new_flops {}
set new_nets {}
set moves {}
dict for {name cell} $eco3_after {
    lassign $cell master pins
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        regsub {_[0-9]+$} [lindex $old 0] {} old_function
        regsub {_[0-9]+$} $master {} new_function
        regsub {^sg13g2_sdf} $old_function {sg13g2_df} old_function
        if {$old_function ne $new_function} {
            error "ECO 3: $name changes from [lindex $old 0] to $master in the patched netlist"
        }
        set old_pins [lindex $old 1]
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
    if {[flop_master $master]} {
        dict set new_flops $name $cell
    } else {
        dict set new_cells $name $cell
    }
    dict for {pin net} $pins {
        if {[$block findNet $net] eq "NULL"} {
            dict set new_nets $net 1
        }
    }
}
if {![dict size $new_cells] || ![dict size $new_flops]} {
    error "ECO 3: the patched netlist brings [dict size $new_cells] gates and [dict size $new_flops] registers"
}
foreach name [dict keys $new_flops] {
    if {![string match u_run_control.* $name]} {
        error "ECO 3: new register $name lies outside the run control"
    }
}

# Nets of the layout that the edits read must keep their drivers in the patched
# netlist, or the edits would read another signal. The new flops' clock, reset
# and scan enable are given below and are not read from the patched netlist.
set read_nets {}
foreach cells [list $new_cells $new_flops] {
    dict for {name cell} $cells {
        lassign $cell master pins
        dict for {pin net} $pins {
            if {![output_pin $master $pin] && ![dict exists $new_nets $net] && !([flop_master $master] && $pin in {CLK RESET_B})} {
                dict set read_nets $net 1
            }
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
set new_drivers [drivers $eco3_after $read_nets]
foreach net [dict keys $read_nets] {
    set old_driver [expr {[dict exists $old_drivers $net] ? [dict get $old_drivers $net] : "a port"}]
    set new_driver [expr {[dict exists $new_drivers $net] ? [dict get $new_drivers $net] : "a port"}]
    if {$old_driver ne $new_driver && ![dict exists $new_cells [lindex [split $new_driver /] 0]]} {
        error "ECO 3: net $net is driven by $old_driver in the layout and by $new_driver in the patched netlist"
    }
}

# The new flops' reset in the patched netlist must be the run control's own:
# the reset net of the anchor flop, or the net that the patched netlist gives it.
set anchor_reset [[[$anchor findITerm RESET_B] getNet] getName]
dict for {name cell} $new_flops {
    set reset [dict get [lindex $cell 1] RESET_B]
    set anchor_reset_after [dict get [lindex [dict get $eco3_after [$anchor getName]] 1] RESET_B]
    if {$reset ne $anchor_reset && $reset ne $anchor_reset_after} {
        error "ECO 3: $name takes its reset from $reset, not from the run control's $anchor_reset"
    }
}

global_route -start_incremental

# Nets and cells of the change
# New nets of the patched netlist get names of their own, numbered in its name
# order; the new registers' outputs keep their RTL names, as in the rest of the
# layout.
set net_names {}
set number 0
foreach net [lsort -dictionary [dict keys $new_nets]] {
    if {[string match eco_net* $net]} {
        dict set net_names $net eco3_net_$number
        odb::dbNet_create $block eco3_net_$number
        incr number
    } else {
        dict set net_names $net $net
        odb::dbNet_create $block $net
    }
}
set net_number $number
proc layout_net {name} {
    if {[dict exists $::net_names $name]} {
        return [$::block findNet [dict get $::net_names $name]]
    }
    return [$::block findNet $name]
}
proc create_net {} {
    set net [odb::dbNet_create $::block eco3_net_$::net_number]
    incr ::net_number
    return $net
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

set eco3_insts {}
set number 0
foreach name [lsort -dictionary [dict keys $new_cells]] {
    lassign [dict get $new_cells $name] master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco3_cell_$number]
    dict for {pin net} $pins {
        connect [$inst findITerm $pin] [layout_net $net]
    }
    lappend eco3_insts $inst
    incr number
}

# New registers
# Each becomes the scan flop of the run control's present flops under its RTL
# name. Its data and output come from the patched netlist; clock, reset, scan
# enable and scan data are connected below.
set scan_master [$db findMaster $eco3_scan_flop]
set flop_insts {}
foreach name [lsort -dictionary [dict keys $new_flops]] {
    lassign [dict get $new_flops $name] master pins
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D Q} {
        connect [$inst findITerm $pin] [layout_net [dict get $pins $pin]]
    }
    lappend flop_insts $inst
}
lappend eco3_insts {*}$flop_insts

# Pins of kept cells that move. Where a kept pin's net is driven by a buffer or
# delay cell that feeds that pin alone, as the hold buffer ahead of arm's D is,
# the buffer's input moves instead, so the pin keeps its net and its repair.
set rewired {}
foreach move $moves {
    lassign $move name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && ![$iterm isOutputSignal] && [llength [$old_net getITerms]] == 2 && ![llength [$old_net getBTerms]]} {
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                set buffer [$other getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
                    set iterm [$buffer findITerm A]
                    puts "ECO 3: $name/$pin keeps [$old_net getName]'s buffer [$buffer getName], whose input moves"
                    set name [$buffer getName]
                    set pin A
                    set old_net [$iterm getNet]
                }
            }
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                lappend candidates [$other getInst]
            }
        }
    }
    connect $iterm [layout_net $net]
    lappend rewired [list $name/$pin [expr {$old_net ne "NULL" ? [$old_net getName] : "none"}] [[layout_net $net] getName]]
}

# Clock
# The seven flops of eco3_own_leaf_flops take a new leaf of the tree's leaf cell on
# the parent net; middle_before takes leaf 769 beside the mid_bin_seen bits that it reads.
set parent_net [[$parent findITerm X] getNet]
set shared_net [[$shared_leaf findITerm X] getNet]
set leaf [odb::dbInst_create $block [$db findMaster $eco3_leaf_cell] eco3_clock_leaf]
set leaf_net [odb::dbNet_create $block eco3_clock_leaf_net]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $parent_net
[$leaf findITerm X] connect $leaf_net
set own_leaf_flops {}
foreach inst $flop_insts {
    if {[string match $eco3_own_leaf_flops [$inst getName]]} {
        [$inst findITerm CLK] connect $leaf_net
        lappend own_leaf_flops $inst
    } else {
        [$inst findITerm CLK] connect $shared_net
    }
}
lappend eco3_insts $leaf
foreach net [list $parent_net $shared_net $leaf_net] {
    set fanout [llength [$net getITerms]]
    if {$fanout - 1 > $eco3_max_fanout} {
        error "ECO 3: clock net [$net getName] drives [expr {$fanout - 1}] pins"
    }
}

# Reset and scan enable
# One buffer each for the new flops' reset and scan-enable pins, on the nets of the
# anchor flop, which have room for one more load.
proc pin_buffer {name source pin} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::eco3_fanout_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach inst $::flop_insts {
        [$inst findITerm $pin] connect $net
    }
    if {[llength [$source getITerms]] + [llength [$source getBTerms]] - 1 > $::eco3_max_fanout} {
        error "ECO 3: [$source getName] passes the fanout limit with $name"
    }
    return $buffer
}
set reset_buffer [pin_buffer eco3_reset_buffer [[$anchor findITerm RESET_B] getNet] RESET_B]
set enable_buffer [pin_buffer eco3_scan_enable_buffer [[$anchor findITerm SCE] getNet] SCE]
lappend eco3_insts $reset_buffer $enable_buffer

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

# Placement targets
# Every new cell starts at the middle (median) of the run control's present flops,
# and then, for ten rounds, moves to the median of the cells that it connects to:
# the layout's at their places, the new ones at their last targets. Clock, reset
# and scan-enable nets count only for the leaf and the two buffers.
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
    return [expr {[lsearch -exact $::eco3_insts $inst] >= 0}]
}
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
set control_points {}
foreach inst [$block getInsts] {
    if {[string match u_run_control.* [$inst getName]] && ![new_cell $inst]} {
        lappend control_points [position $inst]
    }
}
set control_middle [median $control_points]
puts "ECO 3: run control's middle at ([microns [lindex $control_middle 0]], [microns [lindex $control_middle 1]]) um"

set special [list $leaf $reset_buffer $enable_buffer]
set targets {}
foreach inst $eco3_insts {
    dict set targets [$inst getName] $control_middle
}
for {set round 0} {$round < 10} {incr round} {
    set next {}
    foreach inst $eco3_insts {
        if {$inst in $special} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {RESET_B SCE CLK}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || $cell in $special} {
                    continue
                }
                lappend points [expr {[new_cell $cell] ? [dict get $targets [$cell getName]] : [position $cell]}]
            }
        }
        dict set next [$inst getName] [expr {[llength $points] ? [median $points] : [dict get $targets [$inst getName]]}]
    }
    dict for {name point} $next {
        dict set targets $name $point
    }
}
foreach inst $special {
    set sinks [expr {$inst eq $leaf ? $own_leaf_flops : $flop_insts}]
    dict set targets [$inst getName] [median [lmap flop $sinks {dict get $targets [$flop getName]}]]
}
set reach [expr {int($eco3_buffer_distance * $dbu)}]

# Far and crowded inputs, as in ECO 2
# A layout net that the new cells read far from all of its own pins gets buffers
# beside its driver, which carry the new loads. One whose loads would pass the
# fanout limit gets buffers among the new loads. A new net with too many loads
# gives the ones with the most setup slack to buffers. Clock nets are left out.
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
    for {set first 0} {$first < [llength $loads]} {incr first $::eco3_max_fanout} {
        set group [lmap entry [lrange $loads $first [expr {$first + $::eco3_max_fanout - 1}]] {lindex $entry 0}]
        set count [llength $::buffers]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco3_buffer_$count]
        set buffered [odb::dbNet_create $::block eco3_buffer_net_$count]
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
foreach inst $eco3_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$iterm isOutputSignal]
            && ![string match eco3_* [$net getName]] && $inst ne $leaf} {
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
            if {![$iterm isOutputSignal]} {
                lappend new_loads $iterm
            }
        } else {
            lappend old_points [position [$iterm getInst]]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "" || ![llength $new_loads] || ![llength $old_points]} {
        continue
    }
    lassign [median [lmap iterm $new_loads {place_of [$iterm getInst]}]] x y
    set nearest [tcl::mathfunc::min {*}[lmap p $old_points {expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}}]]
    if {$nearest > $reach} {
        set made [buffer_loads $net $new_loads $eco3_buffer_cell [position $driver]]
        puts "ECO 3: $name is read [microns $nearest] um from its pins, buffered by [lmap b $made {$b getName}]"
    } elseif {[llength [loads_of $net]] + [llength [$net getBTerms]] > $eco3_max_fanout} {
        set made [buffer_loads $net $new_loads $eco3_fanout_buffer {}]
        puts "ECO 3: $name would drive [llength $new_loads] more loads, buffered by [lmap b $made {$b getName}]"
    }
    if {[llength [loads_of $net]] + [llength [$net getBTerms]] > $eco3_max_fanout} {
        error "ECO 3: $name passes the fanout limit with the new loads"
    }
}
# New nets, scan links still to come: a new flop's output takes one more load.
foreach inst $eco3_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads [loads_of $net]
        set link [expr {$inst in $flop_insts ? 1 : 0}]
        set excess [expr {[llength $loads] + $link + [llength [$net getBTerms]] - $eco3_max_fanout}]
        if {$excess <= 0} {
            continue
        }
        set count [expr {int(ceil(double($excess) / ($eco3_max_fanout - 1)))}]
        set loads [lsort -real -decreasing -index 1 [lmap iterm $loads {
            list $iterm [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        }]]
        set moved [lmap entry [lrange $loads 0 [expr {$excess + $count - 1}]] {lindex $entry 0}]
        set made [buffer_loads $net $moved $eco3_fanout_buffer {}]
        puts "ECO 3: [$net getName] has $excess loads over the limit, buffered by [lmap b $made {$b getName}]"
    }
}
lappend eco3_insts {*}$buffers

# Sites, as in ECO 2
# Each new cell takes the run of abutting fillers nearest its target that is wide
# enough, so that no cell of the layout moves. A site under a clock wire on Metal1
# or Metal2 is never taken, and other wires there add to the cost.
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

set margin [expr {int(80 * $dbu)}]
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

set wire_penalty [expr {int($eco3_wire_penalty * $dbu)}]
set fillers_removed {}
proc take_site {inst} {
    lassign [dict get $::targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    for {set window [expr {int($::eco3_site_window * $::dbu)}]} {![llength $best] && $window < 100 * $::reach} {set window [expr {$window * 2}]} {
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
        error "ECO 3: no free sites near [$inst getName]"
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

# Flops first, as the widest cells, then the rest in name order; the leaf and the
# two buffers go last, to the middle of their flops' final places.
set rest [lmap inst $eco3_insts {expr {$inst in $flop_insts || $inst in $special ? [continue] : $inst}}]
set order [concat $flop_insts [lmap name [lsort -dictionary [lmap inst $rest {$inst getName}]] {$block findInst $name}]]
foreach inst $order {
    take_site $inst
}
foreach inst $special {
    set sinks [expr {$inst eq $leaf ? $own_leaf_flops : $flop_insts}]
    dict set targets [$inst getName] [median [lmap flop $sinks {position $flop}]]
    take_site $inst
}

# Legal places
# Every cell of the layout is locked, fillers too, so the placer may only shift
# new cells.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set placed [lmap inst $::eco3_insts {list {*}[$inst getLocation]}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[lmap inst $::eco3_insts {list {*}[$inst getLocation]}] ne $placed} {
        puts "ECO 3: the placer moved new cells from their filler sites"
    }
}
legalize
global_connect

# Scan chain
# The new flops go between eco3_chain_after and eco3_chain_before: first those of
# the new leaf, then the one on leaf 769, each group in the order of the shortest
# hops. The new leaf's clock comes latest, so no scan link runs from a flop on
# leaf 769 into one on the new leaf, which would leave the least hold of the
# change (+0.052 ns at sign-off's fast corner with middle_before ahead of a
# wait_cycles flop).
set link_net [[$chain_before findITerm SCD] getNet]
set chain_order {}
set from [position $chain_after]
set shared_leaf_flops [lmap inst $flop_insts {expr {$inst in $own_leaf_flops ? [continue] : $inst}}]
foreach group [list $own_leaf_flops $shared_leaf_flops] {
    set left $group
    while {[llength $left]} {
        set best [lindex [lsort -integer -index 1 [lmap inst $left {
            lassign [position $inst] x y
            list $inst [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
        }]] 0 0]
        lappend chain_order $best
        set from [position $best]
        set left [lsearch -all -inline -not -exact $left $best]
    }
}
set previous $link_net
foreach inst $chain_order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
[$chain_before findITerm SCD] disconnect
[$chain_before findITerm SCD] connect $previous
puts "ECO 3: chain link [$link_net getName] -> [join [lmap inst $chain_order {$inst getName}] { -> }] -> [$chain_before getName]"

# Nets touched
# Nets with another set of pins lose their wires and are routed again.
set touched {}
dict for {name pins} [pin_sets] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental
detailed_route -output_drc $eco3/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Sizes of the new gates
# On the extracted route, only the new gates may change size or swap pins; every
# other cell and net is held, and so are the new flops, the leaf and the two
# buffers. A cell that grows takes a wider run of fillers and its nets are routed
# again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set sized [lmap inst $eco3_insts {expr {$inst in $flop_insts || $inst in $special ? [continue] : $inst}}]
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $sized && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![string match eco3_* [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set sizes {}
foreach inst $eco3_insts {
    dict set sizes [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}
set repaired_pins [pin_sets]

global_route -start_incremental
set eco3_repair_options {}
source_hook eco3_repair
repair_timing -setup -setup_margin $eco3_setup_margin -sequence {size swap} {*}$eco3_repair_options
foreach object $held {
    $object setDoNotTouch 0
}

foreach inst $eco3_insts {
    lassign [dict get $sizes [$inst getName]] master width x y
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    puts "ECO 3: [$inst getName] resized from $master to [[$inst getMaster] getName]"
    set row [dict get $filler_rows $y]
    lappend row [list $x [expr {$x + $width}] [$inst getName]]
    dict set filler_rows $y [lsort -integer -index 0 $row]
    dict set targets [$inst getName] [list $x $y]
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
foreach inst $eco3_insts {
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
detailed_route -output_drc $eco3/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas
if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    legalize
    detailed_route -output_drc $eco3/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
if {[check_antennas -report_file $eco3/antenna.rpt] > 0 || [file size $eco3/drc.rpt] > 0} {
    error "ECO 3: the route is not clean, see $eco3/drc.rpt and $eco3/antenna.rpt"
}

# Fill
filler_placement -prefix ECO3_FILLER_ $filler_cells
global_connect
check_placement -verbose

# No cell of release 1.2 may have moved.
set moved {}
dict for {name place} [placements] {
    if {[dict exists $before_places $name] && [lrange [dict get $before_places $name] 0 2] ne [lrange $place 0 2]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "ECO 3: cells of release 1.2 moved: [lrange $moved 0 9]"
}

write_db $eco3/$top.odb
write_def $eco3/$top.def
write_verilog $eco3/$top.v

# Change list
set report [open $eco3/changes.rpt w]
foreach inst [lmap name [lsort -dictionary [lmap inst $eco3_insts {$inst getName}]] {$block findInst $name}] {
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
foreach inst $flop_insts {
    puts $report "clock    [$inst getName]/CLK on [[[$inst findITerm CLK] getNet] getName]"
}
puts $report "clock    eco3_clock_leaf/A on [$parent_net getName], fanout [expr {[llength [$parent_net getITerms]] - 1}]"
puts $report "clock    [$shared_net getName], fanout [expr {[llength [$shared_net getITerms]] - 1}]"
puts $report "chain    [$link_net getName] -> [join [lmap inst $chain_order {$inst getName}] { -> }] -> [$chain_before getName]/SCD"
foreach cell [lsort -index 0 -dictionary $fillers_removed] {
    lassign $cell name master x y
    puts $report "filler   $name $master at ([microns $x], [microns $y]) um"
}
set new_fillers 0
foreach inst [$block getInsts] {
    if {[string match ECO3_FILLER_* [$inst getName]]} {
        incr new_fillers
    }
}
set rerouted {}
dict for {name shape} [wire_shapes] {
    if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $shape} {
        lappend rerouted $name
    }
}
foreach name [lsort -dictionary $rerouted] {
    puts $report [expr {[dict exists $touched $name] ? "routed   $name" : "routed   $name (neighbour)"}]
}
close $report

# Chain report
# Each chain is traced from its scan_in port through scan data pins, buffers,
# delay cells, inverter pairs and lockup latches to its scan_out port, in the form of the chains
# stage's report, which release 1.3's scan-shift check and hand-off read.
# The clocks of each chain are those of the chains stage's report, since the
# change adds clk_core flops to a chain of clk_core flops; the lockup latches
# counted here must match that report.
set stage_chains {}
set file [open $build/chains/chains.rpt]
foreach line [lrange [split [read $file] \n] 1 end] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s} $line -> chain flops lockups clocks]} {
        dict set stage_chains $chain [list $flops $lockups $clocks]
    }
}
close $file
# Next scan element after a net: a scan data pin, or the port
proc chain_next {net chain} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            if {[dict exists $seen [$item getName]]} {
                continue
            }
            dict set seen [$item getName] 1
            foreach bterm [$item getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend found port
                }
            }
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found $inst
                } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master] && $pin eq "A"} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
                    lappend next [[$inst findITerm Q] getNet]
                    lappend found lockup
                }
            }
        }
        set frontier $next
    }
    return $found
}
set report [open $eco3/chains.rpt w]
puts $report [format "%-6s %7s %8s  %-10s  %s" chain flops lockups clocks "first / last flop"]
set total 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set lockups 0
    while 1 {
        set found [chain_next $net $chain]
        set lockups [expr {$lockups + [llength [lsearch -all -exact $found lockup]]}]
        set found [lsearch -all -inline -not -exact $found lockup]
        if {$found eq "port"} {
            break
        }
        if {[llength $found] != 1} {
            error "ECO 3: chain $chain forks or ends after [llength $flops] flops at [$net getName]: $found"
        }
        set inst [lindex $found 0]
        if {[llength $flops] > 20000} {
            error "ECO 3: chain $chain does not end"
        }
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {![dict exists $stage_chains $chain]} {
        error "ECO 3: the chains stage's report has no chain $chain"
    }
    lassign [dict get $stage_chains $chain] stage_flops stage_lockups clocks
    if {$lockups != $stage_lockups} {
        error "ECO 3: chain $chain passes $lockups lockup latches, the chains stage's report $stage_lockups"
    }
    incr total [llength $flops]
    lappend lengths [llength $flops]
    puts $report [format "%-6d %7d %8d  %-10s  %s / %s" $chain [llength $flops] $lockups $clocks \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "ECO 3: chain $chain holds [llength $flops] flops"
}
puts $report "scan flops $total, chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"
close $report
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $total} {
    error "ECO 3: the chains hold $total flops, the layout $scan_flops scan flops"
}

# Timing of the change
# On this stage's own extraction: the clock arrival and slew at the new flops'
# clock pins against the run control's present flops, and the worst setup and
# hold at the new cells' pins, in every mode at both corners.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "ECO 3: no rising arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
proc slew {pin corner} {
    with_output_to_variable text {report_slews -scene $corner -digits 4 $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "ECO 3: no slew at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max $rise_max $fall_max]
}
set report [open $eco3/timing.rpt w]
# Names with escaped brackets are found by pattern, never by name.
set new_flop_pattern {u_run_control.wait_cycles* u_run_control.middle_before*}
set present_pins {}
set new_pins {}
foreach cell [get_cells u_run_control.*] {
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
        continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set new 0
    foreach pattern $new_flop_pattern {
        if {[string match $pattern [get_full_name $cell]]} {
            set new 1
        }
    }
    if {$new} {
        lappend new_pins $pin
    } else {
        lappend present_pins $pin
    }
}
if {[llength $new_pins] != [llength $flop_insts] || [llength $present_pins] != 10} {
    error "ECO 3: [llength $new_pins] new and [llength $present_pins] present run control flops found for timing"
}
set worst_failure {}
foreach corner $corners {
    set present_late [lmap pin $present_pins {lindex [arrival $pin $corner] 1}]
    set low [tcl::mathfunc::min {*}$present_late]
    set high [tcl::mathfunc::max {*}$present_late]
    puts $report [format "%-5s the run control's 10 present flops: clock arrival %.4f to %.4f ns, slew at most %.4f ns" \
        $corner $low $high [tcl::mathfunc::max {*}[lmap pin $present_pins {slew $pin $corner}]]]
    foreach pin $new_pins {
        set late [lindex [arrival $pin $corner] 1]
        set skew [tcl::mathfunc::max [expr {abs($late - $low)}] [expr {abs($late - $high)}]]
        set net [get_full_name [get_nets -of_objects $pin]]
        puts $report [format "%-5s %-50s on %-28s arrival %.4f ns, skew to the present flops at most %.4f ns, slew %.4f ns" \
            $corner [get_full_name $pin] $net $late $skew [slew $pin $corner]]
    }
}
# Setup and hold through every pin of the new cells, in the functional mode with
# scan_en free, which also times the scan links; sign-off times every mode.
set through [get_pins -of_objects [get_cells [concat eco3_* $new_flop_pattern]]]
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        # One path for each path group (clock, asynchronous), and the worst of them
        set paths [find_timing_paths -path_delay $side -scenes $corner -through $through \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set path [lindex [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0 0]
        if {$path eq ""} {
            error "ECO 3: no $check path through the new cells at $corner"
        }
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $report [format "%-5s %-5s worst slack through the new cells %8.4f ns, %s to %s" $corner $check $slack $start $end]
        if {$slack < $eco3_accept_slack} {
            lappend worst_failure "$corner $check $slack $start to $end"
        }
    }
}
foreach corner $corners {
    foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -through $through -scenes $corner -digits 4 \
            -format full_clock_expanded}
        puts $report $text
    }
}
close $report

puts [format "ECO 3: %d cells added (%d registers), %d removed, %d pins rewired, %d fillers removed, %d placed again, %d nets routed again" \
    [llength $eco3_insts] [llength $flop_insts] [llength $removed] [llength $rewired] [llength $fillers_removed] $new_fillers \
    [llength $rerouted]]
if {[llength $worst_failure]} {
    error "ECO 3: slack below $eco3_accept_slack ns at the new cells: [join $worst_failure {; }]"
}
