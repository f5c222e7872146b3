# Abstract and netlists of the routed block

set handoff $::env(HANDOFF_DIR)
set top $::env(LAYOUT_TOP)
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the
# top's wires and grid meet the block only at its pins.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# Netlists
# Fill cells have no signal pin and stay out of both netlists.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
    set types [lmap term [$master getMTerms] {$term getSigType}]
    if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
        lappend physical $name
    }
}
puts "left out of the netlists: $physical"
write_verilog -remove_cells $physical $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$top.pg.v
