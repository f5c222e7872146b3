# Scan flops in place of plain flops, ahead of the power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Each flop keeps its name, place and connections, and gains a scan enable on
# scan_en. Until the chains are stitched, its scan data reads its own output,
# so shifting holds it.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_q]
        [$flop findITerm Q] connect $output
    }
    [$flop findITerm SCD] connect $output
    incr swapped
}
puts "scan: $swapped flops swapped"

write_stage scan
