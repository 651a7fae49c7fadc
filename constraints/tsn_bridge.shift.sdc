# tsn_bridge scan shift mode

# clk_core, 25 MHz for shift
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# forwarded transmit clocks, clk_core through an inverter
create_generated_clock -name tx_clk_a -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_clk_a]
create_generated_clock -name tx_clk_b -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_clk_b]

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan shift: test_mode puts clk_core on the receive and APB domains through the clock
# muxes and bypasses the reset synchronizers, and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets stay deasserted while the chains shift, or every flop would clear.
set_case_analysis 1 [get_ports {rst_core_n presetn}]

source /opt/signoff/sdc.tcl

# every other port at 40% of the period
set core_at [at_mean_arrival clk_core]
set port_budget [expr {0.4 * $shift_period}]
set inputs [all_inputs -no_clocks]
set outputs [get_ports -filter "direction == output && name !~ tx_clk_*" *]
set_input_delay {*}$core_at -min 0.0 $inputs
set_input_delay {*}$core_at -max $port_budget $inputs
set_output_delay {*}$core_at -min 0.0 $outputs
set_output_delay {*}$core_at -max $port_budget $outputs
