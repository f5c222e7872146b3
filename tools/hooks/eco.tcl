# laypnr's timing repair also moves other cells, retunes the clock tree and
# pads hold ends that already meet the margin. An ECO changes only what misses.
lappend repair_options -skip_cell_moves -skip_placing_again -hold_missed_only
