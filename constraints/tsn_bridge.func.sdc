# tsn_bridge functional mode

# clk_core
set core_period 8.0
create_clock -name clk_core -period $core_period [get_ports clk_core]

# receive clocks, 125 MHz + 100 ppm from the PHYs
create_clock -name rx_clk_a -period 7.999 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 7.999 [get_ports rx_clk_b]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]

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

# Hold the scan controls off, so the clock muxes pass the receive and APB clocks
# and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# receive port A, timed from the rx_clk_a pin
set rx_a_inputs [get_ports {rx_data_a* rx_dv_a rx_er_a}]
set_input_delay -clock rx_clk_a -min 1.5 $rx_a_inputs
set_input_delay -clock rx_clk_a -max 6.5 $rx_a_inputs

# receive port B
set rx_b_inputs [get_ports {rx_data_b* rx_dv_b rx_er_b}]
set_input_delay -clock rx_clk_b -min 1.5 $rx_b_inputs
set_input_delay -clock rx_clk_b -max 6.5 $rx_b_inputs

# transmit port A, within 0.6 ns of the falling edge of tx_clk_a at its pin
set tx_a_outputs [get_ports {tx_data_a* tx_en_a tx_er_a}]
set_output_delay -clock tx_clk_a -clock_fall -min 0.6 $tx_a_outputs
set_output_delay -clock tx_clk_a -clock_fall -max -0.6 $tx_a_outputs

# The data and the falling edge of tx_clk_a both come from one rising edge of clk_core,
# so setup and hold are checked on that same edge.
set_multicycle_path -setup 0 -to $tx_a_outputs
set_multicycle_path -hold -1 -to $tx_a_outputs

# transmit port B
set tx_b_outputs [get_ports {tx_data_b* tx_en_b tx_er_b}]
set_output_delay -clock tx_clk_b -clock_fall -min 0.6 $tx_b_outputs
set_output_delay -clock tx_clk_b -clock_fall -max -0.6 $tx_b_outputs

# As on port A, the skew window is checked on the edge that launches the data.
set_multicycle_path -setup 0 -to $tx_b_outputs
set_multicycle_path -hold -1 -to $tx_b_outputs

# APB
set pclk_at [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$pclk_at -min 0.0 $apb_inputs
set_input_delay {*}$pclk_at -max 9.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_at -min 0.0 $apb_outputs
set_output_delay {*}$pclk_at -max 9.0 $apb_outputs

# host outputs
set core_at [at_mean_arrival clk_core]
set host_outputs [get_ports {cycle_start_a cycle_start_b irq}]
set_output_delay {*}$core_at -min 0.0 $host_outputs
set_output_delay {*}$core_at -max 3.6 $host_outputs

# scan
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_at -min 0.0 $scan_inputs
set_input_delay {*}$core_at -max $scan_budget $scan_inputs
set_output_delay {*}$core_at -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_at -max $scan_budget [get_ports scan_out*]

# resets
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# Both resets assert asynchronously and reach only the reset synchronizers, so the
# bound keeps their wires short and no hold check applies.
set reset_ns 4.0
set resets [get_ports {rst_core_n presetn}]
set_max_delay $reset_ns -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings
# Every crossing passes a two-flop synchronizer or is held data released by one. The
# bound keeps the bits of a Gray count within a fraction of a period of each other, and
# hold does not apply between unrelated clocks.
set crossing_ns 6.0
foreach rx_clock {rx_clk_a rx_clk_b} {
  set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_clocks clk_core]
  set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $rx_clock]
  set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $rx_clock]
}

# The APB request and acknowledge cross through synchronizers, and the held address,
# data and read word are stable for two cycles before they are used.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
