# Clocks, variation and port budgets common to every mode

# Clocks
# clk_axi comes from the same source as clk_core, with its rising edge on every
# second clk_core edge, so both are timed as one synchronous system.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks clk_axi]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_axi}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode pins
# scan_en selects the scan data of every flop and opens the clock gates, and
# test_mode bypasses the reset synchronizers. Both are held for the whole mode.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# Port groups
set lane_inputs [get_ports {fe0_* fe1_* fe2_* fe3_*}]
set stream_outputs [get_ports {cluster_data[*] cluster_valid tracklet_data[*] tracklet_valid}]
set stream_inputs [get_ports {cluster_ready tracklet_ready}]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
    axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
    axi_rresp[*] axi_rvalid}]
set core_control_inputs [get_ports {rst_core_n mbist_start scan_en test_mode scan_in[*]}]
set core_control_outputs [get_ports {mbist_done mbist_fail scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell $stream_driver -pin X [concat $lane_inputs $stream_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_control_inputs [get_ports {rst_axi_n clk_core clk_axi}]]
set_load 0.010 $stream_outputs
set_load 0.030 $axi_outputs
set_load 0.010 $core_control_outputs

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# Front-end lanes
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $lane_inputs
set_input_delay {*}$core_outside -min 0.0 $lane_inputs

# Serializer streams
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# AXI4-Lite
set_input_delay {*}$axi_outside -max [expr {0.55 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.55 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets, BIST and scan
# These come from the system controller and the tester, which change them
# far more slowly than clk_core. Each reset enters a two-stage synchronizer of
# its own domain by the west pins, and mbist_start is sampled by a clk_core
# register, so half a period is ample. A plain budget, rather than a false
# path, also times the reset bypass to every flop in test mode.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_control_inputs
set_input_delay {*}$core_outside -min 0.0 $core_control_inputs
set_input_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] [get_ports rst_axi_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports rst_axi_n]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_control_outputs
set_output_delay {*}$core_outside -min 0.0 $core_control_outputs
