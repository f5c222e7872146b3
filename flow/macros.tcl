# SRAM rows around the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set spine [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

# Instances by master, keyed by the index in their generate loop
proc find_macros {master_name loop count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp "${loop}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
            error "$master_name instance [$inst getName] has no $loop index"
        }
        dict set found $index $inst
    }
    if {[dict size $found] != $count} {
        error "found [dict size $found] instances of $master_name under $loop, expected $count"
    }
    return $found
}

proc snap {value origin pitch {rounding round}} {
    expr {$origin + [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]] * $pitch}
}

# West edge of a macro in a row split by a gap at the spine. Places -2 and
# -1 lie west of the gap, 0 and 1 east of it. Each macro is laid outwards
# from its inner neighbour, macro_spacing away and rounded away from it to
# the site grid. SRAMs that abut within a site leave their obstructions on
# Metal1 to Metal4 closer than the metal spacing.
proc pair_x {place width gap} {
    if {$place < 0} {
        set x [snap [expr {$::spine - $gap / 2.0}] $::core_x0 $::site_width floor]
        for {set step 0} {$step > $place} {incr step -1} {
            set x [snap [expr {$x - $width - ($step < 0 ? $::macro_spacing : 0)}] $::core_x0 $::site_width floor]
        }
    } else {
        set x [snap [expr {$::spine + $gap / 2.0}] $::core_x0 $::site_width ceil]
        for {set step 0} {$step < $place} {incr step} {
            set x [snap [expr {$x + $width + $::macro_spacing}] $::core_x0 $::site_width ceil]
        }
    }
    return $x
}

set banks [find_macros $bank_master g_bank 8]
set buffers [find_macros $buffer_master g_row 4]
set bank_master_obj [[ord::get_db] findMaster $bank_master]
set buffer_master_obj [[ord::get_db] findMaster $buffer_master]
set bank_width [expr {double([$bank_master_obj getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_obj getHeight]) / $dbu}]
set buffer_width [expr {double([$buffer_master_obj getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master_obj getHeight]) / $dbu}]

# Band heights
# What the three macro rows leave is divided among the lane band, the centre
# channel and the tracklet band.
set free_height [expr {$core_y1 - $core_y0 - 2 * $bank_height - $buffer_height}]
set band_total [expr {$lane_band + $centre_channel + $tracklet_band}]
set south_y [snap [expr {$core_y0 + $free_height * $lane_band / $band_total}] $core_y0 $row_height]
set north_y [snap [expr {$south_y + $bank_height + $free_height * $centre_channel / $band_total}] $core_y0 $row_height]
set buffer_y [expr {$core_y0 + floor(($core_y1 - $buffer_height - $core_y0) / $row_height) * $row_height}]

# Map banks
# Bank b = {r[0], p[0], d[0]}: d[0] picks the row and {r[0], p[0]} the column
# from west to east. The south row is flipped so that its pins face north
# into the centre channel.
foreach {index inst} $banks {
    set column [expr {$index >> 1}]
    set odd [expr {$index & 1}]
    set x [pair_x [expr {$column - 2}] $bank_width $bank_gap]
    if {$odd} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
}

# Point buffers
# Rows 0 to 3 from west to east, two on each side of the gap at the spine.
foreach {index inst} $buffers {
    set x [pair_x [expr {$index - 2}] $buffer_width $buffer_gap]
    place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation R0 -exact
}

foreach inst [concat [dict values $banks] [dict values $buffers]] {
    $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
