# ECO 1: slits in the TopMetal2 straps, on the routed database, metal only

source [file join [file dirname [info script]] setup.tcl]
load_stage route
# Slit drawing (flow/slits.tcl)
source [file join [file dirname [info script]] slits.tcl]
draw_slits $build/eco1/slits.rpt

check_supplies

write_db $build/eco1/$top.odb
write_def $build/eco1/$top.def
write_verilog $build/eco1/$top.v
