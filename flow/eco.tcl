# ECO on the routed layout, timed on the parasitics of a sign-off run

source [file join [file dirname [info script]] setup.tcl]

# Sign-off extracts with the LEF's cut resistances, while the database holds
# the platform's wire values, so the LEF's are kept for the extraction below.
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

load_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

set eco $build/eco
file mkdir $eco
file delete -force $eco/$top.odb $eco/$top.def $eco/$top.v $eco/slack.rpt $eco/changes.rpt
set parasitics $::env(ECO_PARASITICS)

# Repair view
# As in the flow's repairs: the functional constraints at both corners in one
# mode, with scan_en free so that shift paths are repaired too.
set_mode repair
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $parasitics/$liberty_corner($corner).spef
}

# Sign-off's view
# Sign-off times one mode at one corner in a session, and a port budget
# counts from the register nearest the mean clock arrival at that corner.
# With two corners in one mode that choice moved port paths by up to 70 ps,
# so each mode and corner gets a mode of its own.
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

# Slack, failing ends and limit violations of every scene, written to the
# report; returns the kinds of miss found.
proc report_scenes {title} {
    set report [open $::eco/slack.rpt a]
    puts $report "$title\n"
    puts $report [format "%-6s %-5s %9s %6s %9s %6s %6s %6s %6s" mode corner setup ends hold ends slew load fanout]
    set misses {}
    foreach scene $::scenes {
        lassign [split $scene _] mode corner
        set row [list $mode $corner]
        foreach side {max min} kind {setup hold} {
            set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1] {get_property $path slack}]]
            set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]]
            lappend row $worst $failing
            if {$failing} {
                dict set misses $kind 1
            }
        }
        foreach limit {max_slew max_capacitance max_fanout} {
            with_output_to_variable text {report_check_types -scenes $scene -$limit -violators}
            set over [regexp -all {VIOLATED} $text]
            lappend row $over
            if {$over} {
                dict set misses design 1
            }
        }
        puts $report [format "%-6s %-5s %9.4f %6d %9.4f %6d %6d %6d %6d" {*}$row]
    }
    puts $report ""
    close $report
    return [dict keys $misses]
}

set misses [report_scenes "Before the ECO, on sign-off's parasitics of $parasitics"]
if {![llength $misses]} {
    puts "ECO: nothing misses, so the layout is left as it is"
    exec cat $eco/slack.rpt >@ stdout
    exit
}
puts "ECO: misses $misses"

# Clock tree
# Port budgets and the clock checks rest on the tree as built, so the ECO
# leaves every clock net and its driver as they are.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

# Layout before the edits
# Fillers go first, so that new cells find room.
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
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
set before_wires [wire_shapes]

# Repairs
set_mode repair
set repair_options {}
source_hook eco
global_route -start_incremental
if {"design" in $misses} {
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
}
if {"setup" in $misses} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
}
if {"hold" in $misses} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options

    # Hold ends left behind
    # repair_timing can leave a few ends under the margin. Delay cells right
    # ahead of the pin mend each one, a round at a time, while setup has room.
    set mended 0
    for {set round 0} {$round < $eco_delay_rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes $corners -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin]
        if {![llength $ends]} {
            break
        }
        foreach path $ends {
            set pin [get_property $path endpoint]
            set setup [tcl::mathfunc::min {*}[lmap late [find_timing_paths -path_delay max -scenes $corners -to $pin \
                -group_path_count 1] {get_property $late slack}]]
            if {$setup < $eco_delay_room} {
                puts "ECO: no room for a delay cell ahead of [get_full_name $pin], setup slack $setup ns"
                continue
            }
            insert_buffer -load_pins $pin -buffer_cell $eco_delay_cell -buffer_name eco_hold -net_name eco_hold
            incr mended
        }
    }
    puts "ECO: $mended delay cells ahead of hold ends"
}

# Cells added, resized, moved or removed since the snapshot, one list each
proc cell_changes {} {
    set changes {added {} resized {} moved {} removed {}}
    set present {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set master [[$inst getMaster] getName]
        if {![dict exists $::before_cells $name]} {
            dict lappend changes added $inst
        } elseif {[lindex [dict get $::before_cells $name] 0] ne $master} {
            dict lappend changes resized $inst
        } elseif {[lrange [dict get $::before_cells $name] 1 2] ne [$inst getLocation]} {
            dict lappend changes moved $inst
        }
    }
    dict for {name cell} $::before_cells {
        if {![dict exists $present $name]} {
            dict lappend changes removed "$name [lindex $cell 0]"
        }
    }
    return $changes
}

# Placement
# Cells that the repairs left as they were are locked, so that only new and
# resized cells move into place.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets touched
# Every net of a changed cell, and every net whose pins changed
set touched {}
dict for {kind cells} [cell_changes] {
    if {$kind eq "removed"} {
        continue
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before_pins $name]
        || [dict get $before_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
        dict set touched $name 1
    }
}

# Incremental route
# Touched nets lose their wires and are routed again.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas
# Long nets routed again can break the antenna rules once more.
if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Router markers or antenna violations stop the stage, so that the final
# layout never takes them.
if {[check_antennas -report_file $eco/antenna.rpt] > 0 || [file size $eco/drc.rpt] > 0} {
    error "ECO: the route is not clean, see $eco/drc.rpt and $eco/antenna.rpt"
}

# Change list
set dbu [$block getDbUnitsPerMicron]
set changes [cell_changes]
set report [open $eco/changes.rpt w]
dict for {kind cells} $changes {
    foreach inst $cells {
        if {$kind eq "removed"} {
            puts $report "removed  $inst"
            continue
        }
        lassign [$inst getLocation] x y
        set line [format "%-8s %s %s at (%.2f, %.2f) um" $kind [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$kind eq "resized"} {
            append line ", was [lindex [dict get $before_cells [$inst getName]] 0]"
        }
        puts $report $line
    }
}

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage eco
write_verilog $eco/$top.v

# Nets routed again
set rerouted {}
dict for {name shape} [wire_shapes] {
    if {[dict exists $touched $name] || ![dict exists $before_wires $name] || [dict get $before_wires $name] ne $shape} {
        lappend rerouted $name
    }
}
puts $report "routed   [join [lsort $rerouted] "\nrouted   "]"
close $report

# Parasitics of the nets routed again
# They are extracted with sign-off's rules and cut resistances, and scaled per
# corner as sign-off's own files are (their C_UNIT line). Every other net
# keeps sign-off's parasitics.
dict for {name resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets [get_nets $rerouted] $eco/$top.spef
set file [open $eco/$top.spef]
set extracted [read $file]
close $file
foreach corner $corners {
    set file [open $parasitics/$liberty_corner($corner).spef]
    regexp -line {^\*C_UNIT .*$} [read $file 2000] unit
    close $file
    set file [open $eco/${top}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $extracted $unit]
    close $file
    foreach mode $eco_modes {
        read_spef -corner ${mode}_$corner $eco/${top}_$corner.spef
    }
}

set left [report_scenes "After the ECO, with the nets routed again extracted here"]
puts [format "ECO: %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]] [llength $rerouted]]
exec cat $eco/slack.rpt >@ stdout
if {[llength $left]} {
    error "ECO left misses: $left (see $eco/slack.rpt)"
}
