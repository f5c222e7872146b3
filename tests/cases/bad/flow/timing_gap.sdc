# Functional mode without the input delay of mbist_start

source constraints/tcf_func.sdc

unset_input_delay -clock clk_core [get_ports mbist_start]
