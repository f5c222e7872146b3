# A cell whose VDD pin has lost its net must stop the supply check

source flow/setup.tcl
load_stage place

foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
        $pin disconnect
        break
    }
}
check_supplies
