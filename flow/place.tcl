# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage chains
read_constraints func

# scan_en stays free, so that it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Ports
# Every port that switches gets its own buffer, the scan ports too.
buffer_ports

# Repair and legalize
estimate_parasitics -placement
repair_design -cap_margin $design_margin -slew_margin $design_margin
detailed_placement
check_placement -verbose

# Supplies of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Macros
# Each SRAM must lie in the core, fixed, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

write_stage place
write_verilog $build/place/$top.v
report_design_area
