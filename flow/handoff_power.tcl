# Power of the routed block at the typical corner over a netlist simulation of one mode

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff $::env(HANDOFF_DIR)
set mode $::env(POWER_MODE)
set top $::env(LAYOUT_TOP)
set_thread_count $::env(HANDOFF_THREADS)

define_corners typical
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $bank_master $buffer_master] {
    read_liberty $sram_views/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(HANDOFF_DB)
read_spef $handoff/spef/${top}_typical.spef

set ::clock_tree_built 1
read_sdc $handoff/constraints/tcf_$mode.sdc
set_propagated_clock [all_clocks]

# The whole dump counts, so each testbench should spend nearly all its time in the mode.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_DUMP)
report_power -digits 4 > $::env(POWER_OUT)
