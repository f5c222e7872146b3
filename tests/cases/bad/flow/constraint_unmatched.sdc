# Functional mode with a load on a port the design lacks

source constraints/tcf_func.sdc

set_load 0.010 [get_ports mbist_busy]
