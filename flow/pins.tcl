# Pins: lanes south, streams north at the spine, the rest west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set spine [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# A block whose pins are frozen takes them from its list, generated from the
# layout at its freeze, since place_pins moves them with every netlist.
if {[info exists pin_places]} {
    source $pin_places
} else {
    # Front-end lanes
    # Lane k enters under the middle of the k-th quarter of the length.
    set quarter [expr {$core_width / 4}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set middle [expr {$core_x0 + ($lane + 0.5) * $quarter}]
        set names [ports_matching [list fe${lane}_*]]
        set_io_pin_constraint -pin_names $names \
            -region bottom:[expr {$middle - $quarter / 4}]-[expr {$middle + $quarter / 4}]
    }

    # Serializer streams
    set names [ports_matching {cluster_* tracklet_*}]
    set_io_pin_constraint -pin_names $names \
        -region top:[expr {$spine - $stream_pin_span / 2.0}]-[expr {$spine + $stream_pin_span / 2.0}]

    # AXI4-Lite, clocks, resets, BIST and scan
    set names [ports_matching {axi_* clk_* rst_* scan_* test_mode mbist_*}]
    set_io_pin_constraint -pin_names $names -region left:*

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
}
