# Clock trees: clk_core by a trunk to the spine, clk_axi matched to it at the west end

source [file join [file dirname [info script]] setup.tcl]
load_stage place
read_constraints func
unset_case_analysis [get_ports scan_en]

set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set spine [expr {([$core xMin] + [$core xMax]) / 2}]

# Clock arrival at a pin, midway between early and late, at one corner
proc arrival {pin corner} {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Register clock pins of one clock inside a box, in database units
proc register_clock_pins {clock x0 y0 x1 y1} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
            continue
        }
        set box [[$::block findInst [get_full_name $inst]] getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend pins $pin
        }
    }
    return $pins
}

# Centre channel between the bank rows
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]

# Trunk
# Buffers at even steps carry clk_core from its west pin to the spine in the
# centre channel. The tree is then built from the spine, so both ends of the
# block see the same insertion delay.
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set x0 [$port_box xMax]
set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sinks [[$port getNet] getITerms]
set distance [expr {hypot($spine - $x0, $channel_y - $y0) / $dbu}]
set steps [expr {int(ceil($distance / $clock_trunk_spacing))}]
set trunk_master [$db findMaster $clock_trunk_cell]
set net [$port getNet]
set trunk {}
for {set step 1} {$step <= $steps} {incr step} {
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$step"]
    set x [expr {int($x0 + ($spine - $x0) * double($step) / $steps - [$trunk_master getWidth] / 2)}]
    set y [expr {int($y0 + ($channel_y - $y0) * double($step) / $steps)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [expr {$step == $steps ? "clock_spine" : "clock_trunk_$step"}]]
    [$buffer findITerm X] connect $net
    lappend trunk [$buffer getName]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
global_connect
detailed_placement
set_dont_touch [get_cells $trunk]

# SRAM clock lead
# The SRAM clock pins are asked for a latency below that of the registers.
# The tree builder turns it into an earlier tap, which gives SRAM input hold
# its margin and the read path the same time.
set sram_cells [get_cells -filter "ref_name == $bank_master || ref_name == $buffer_master" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter {name =~ *CLK}]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins

# Trees
set tree_options [list -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew]
source_hook cts
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_axi at the west end
# Its tree is short, so delay cells at its root bring its registers to the
# arrival of the clk_core registers at the west end of the block.
set west_edge [expr {[$core xMin] + int($clock_match_span * $dbu)}]
set core_west [register_clock_pins clk_core [$core xMin] [$core yMin] $west_edge [$core yMax]]
set axi_pins [register_clock_pins clk_axi [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set axi_port [$block findBTerm clk_axi]
set axi_box [$axi_port getBBox]
set axi_location [list [expr {double([$axi_box xMax]) / $dbu + 20}] [expr {double([$axi_box yMin]) / $dbu}]]
set gap [expr {[mean_arrival $core_west slow] - [mean_arrival $axi_pins slow]}]
set delay_cells $clock_delay_cells
set inserted 0
while {$gap > $clock_match_tolerance / 2 && [llength $delay_cells]} {
    set cell [lindex $delay_cells 0]
    set buffer [insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $cell -location $axi_location \
        -buffer_name clock_axi_delay -net_name clock_axi_delayed]
    estimate_parasitics -placement
    set new_gap [expr {[mean_arrival $core_west slow] - [mean_arrival $axi_pins slow]}]
    if {$new_gap < -$clock_match_tolerance / 2} {
        # Too much: take this cell out again and try the next smaller one.
        set inst [$block findInst [get_full_name $buffer]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set delay_cells [lrange $delay_cells 1 end]
        continue
    }
    set gap $new_gap
    incr inserted
}
detailed_placement
global_connect

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock report
file mkdir $build/cts
set report [open $build/cts/clocks.rpt w]
puts $report "clk_axi delay cells at the root: $inserted"
puts $report [format "%-40s %8s %8s" "mean clock arrival (ns)" slow fast]
foreach {label pins} [list "clk_core registers, west end" $core_west "clk_axi registers" $axi_pins] {
    puts $report [format "%-40s %8.3f %8.3f" "$label ([llength $pins])" [mean_arrival $pins slow] [mean_arrival $pins fast]]
}
puts $report ""
puts $report [format "%-42s %6s %8s %8s %8s %8s" "SRAM lead on the registers within 100 um" count "sram" "regs" "lead" "lead"]
puts $report [format "%-42s %6s %8s %8s %8s %8s" "" "" slow slow slow fast]
set halo [expr {int(100 * $dbu)}]
foreach cell $sram_cells {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set near [register_clock_pins clk_core [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set clock_pin [get_pins -of_objects $cell -filter {name == A_CLK}]
    set sram_slow [arrival $clock_pin slow]
    set near_slow [mean_arrival $near slow]
    set lead_fast [expr {[mean_arrival $near fast] - [arrival $clock_pin fast]}]
    puts $report [format "%-42s %6d %8.3f %8.3f %8.3f %8.3f" [get_full_name $cell] [llength $near] $sram_slow $near_slow \
        [expr {$near_slow - $sram_slow}] $lead_fast]
}
close $report
report_clock_latency -digits 3 >> $build/cts/clocks.rpt
report_clock_skew -digits 3 >> $build/cts/clocks.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_stage cts
