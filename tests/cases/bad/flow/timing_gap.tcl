# A register fed by an input without a delay must stop the gap check

source flow/setup.tcl
load_stage place
read_constraints func tests/cases/bad/flow/timing_gap.sdc
check_timing_gaps
