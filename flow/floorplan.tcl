# Floorplan: outline from the measured area, macro rows, pins

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$top.v
link_design $top
read_constraints func

# Measured area
# Flops are counted at the size of their scan twins, which replace them in the next stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_cells
    }
}

# Outline
# The die is a 4:1 rectangle, fixed at RTL freeze in whole sites and rows. The
# measured area over it gives the utilization, which the floorplan check holds
# to its target.
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

file mkdir $build/floorplan
set report [open $build/floorplan/size.rpt w]
puts $report "logic_cells $logic_cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $report "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

# Tracks
# Pitches of the cells' own grid, 0.48 across and 0.42 along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_stage floorplan
