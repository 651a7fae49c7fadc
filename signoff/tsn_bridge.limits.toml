# tsn_bridge: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["tx_clk_a", "tx_clk_b"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# 125 MHz + 100 ppm
[[timing.clock]]
name = ["rx_clk_a", "rx_clk_b"]
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

# scan shift, 25 MHz on the clk_core pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# receive: valid from 1.5 ns before to 1.5 ns after the rx clock's rising edge at its pin
[[timing.port]]
name = ["rx_data_a*", "rx_dv_a", "rx_er_a", "rx_data_b*", "rx_dv_b", "rx_er_b"]
modes = ["func"]
input_ns = [1.5, 6.5]
against = "pin"

# transmit: every transition within 0.6 ns of the forwarded clock's falling edge at its pin
[[timing.port]]
name = ["tx_data_a*", "tx_en_a", "tx_er_a", "tx_data_b*", "tx_en_b", "tx_er_b"]
modes = ["func"]
output_ns = [0.6, -0.6]
against = "pin"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["cycle_start_a", "cycle_start_b", "irq"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# line rate: one minimum-size frame every 84 cycles on each port and direction
[[goal]]
figure = "bench_frame_interval_cycles"
max = 84.0

# cut-through latency of cyclic frames with their gate open
[[goal]]
figure = "bench_max_cut_through_latency_cycles"
max = 40.0

[[goal]]
figure = "bench_max_cut_through_jitter_cycles"
max = 1.0

# outline fixed at RTL freeze: 53% utilization of the frozen cell and macro area,
# 2:1 east-west, a 3067.2 x 1534.7 um die
[[goal]]
figure = "die_area_um2"
max = 4710000.0
