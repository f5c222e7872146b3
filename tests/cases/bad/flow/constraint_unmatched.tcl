# An SDC that names a missing port must stop the read

source flow/setup.tcl
load_stage place
read_constraints func tests/cases/bad/flow/constraint_unmatched.sdc
