# Synthesis with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# slow corner, cells first since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_LEF)

# The platform bars the clock gates, the bus keeper and the double-strength reset flop.
# Latch cells are barred too, so a latch in the RTL stops the run (MAP-004).
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, for the register-by-register checks
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources
link_design $top

# The clock gate and clock mux wrappers name their cell u_cell. Both stay as instantiated,
# even where an input is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# Each forwarded clock gets an inverter of its own, at its own edge of the die, rather than
# a buffer from the other port's pin.
set_dont_touch [get_nets {tx_clk_a tx_clk_b}]

read_sdc -read_dir /opt/signoff $sdc

# The transmit flops drive their pins directly and the window is met in the layout, where
# the forwarded clocks leave through cells balanced against those flops. Under ideal clocks
# the window looks missed and synthesis would relax all of clk_core, so it is left out here.
set_false_path -to [get_ports {tx_data_a* tx_en_a tx_er_a tx_data_b* tx_en_b tx_er_b}]

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_wns > $out_dir/$top.wns.txt
report_tns > $out_dir/$top.tns.txt
report_check_types -violators > $out_dir/$top.electrical.txt
report_estimate > $out_dir/$top.estimate.txt

write_netlist $out_dir/$top.synth.v
