# Constraints of the stand-in in the form that the hand-off writes
current_design tcf_top
create_clock -name clk_core -period 7.1420 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {din}]
set_input_delay 2.8568 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {din}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {dout}]
set_output_delay 3.2139 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {dout}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
