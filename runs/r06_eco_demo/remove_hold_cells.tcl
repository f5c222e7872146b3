# Copy of the routed layout with the hold cells ahead of four window registers of lane 3 taken out

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_stage route
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Each of these registers meets hold at the fast corner through two hold cells
# ahead of its data input, a delay cell among them, which add about 0.3 ns.
set registers {
    g_lane[3].u_lane.window[18]$_DFF_P_
    g_lane[3].u_lane.window[19]$_DFF_P_
    g_lane[3].u_lane.window[20]$_DFF_P_
    g_lane[3].u_lane.window[21]$_DFF_P_
}

# Take out each hold buffer between the data input and its logic
set block [ord::get_db_block]
global_route -start_incremental
foreach register $registers {
    set net [[[$block findInst $register] findITerm D] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        puts "removed [$inst getName] ([[$inst getMaster] getName]) ahead of $register"
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route the joined nets and fill the holes
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage route
write_verilog $build/route/$top.v
