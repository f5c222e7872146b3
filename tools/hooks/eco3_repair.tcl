# laypnr's repair would also move cells and place a crowded die again.
lappend eco3_repair_options -skip_cell_moves -skip_placing_again
