# Layout settings of tsn_bridge, by stage

set design tsn_bridge
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $root_dir/build
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Inputs
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
} else {
  set netlist $build_dir/synth/$design.synth.v
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $root_dir/constraints/$design.func.sdc
}

# Floorplan
set utilization 53.0
set aspect_ratio 0.5
# core width in um, frozen with the RTL: 53% of the cell and macro area at freeze
set frozen_core_width 3047.04
set core_margin 10.0
set macro_halo 40.0
set gcl_channel 40.0
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 2.0

# Macro roles, found by master and by hierarchical name
set egress_master RM_IHPSG13_1P_512x64_c2_bm_bist
set egress_unit queue_manager
set ldi_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ldi_unit ldi
set ldi_in_word inbound
set ldi_out_word outbound
set gcl_master RM_IHPSG13_1P_256x32_c2_bm_bist
set gcl_unit gate

# Pins by edge
set core_pins {clk_core rst_core_n test_mode scan_en scan_in*}
set scan_out_pins {scan_out*}
set host_pins {cycle_start_a cycle_start_b irq}
set apb_pins {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set port_pins {rx_clk_@ rx_data_@* rx_dv_@ rx_er_@ tx_clk_@ tx_data_@* tx_en_@ tx_er_@}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 18.9
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# Scan
set scan_chains 8
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_out_buffer sg13g2_buf_1

# Placement
set place_density 0.60
set port_regions 1
# depth from the core edge and height around the rx clock pin of the receive
# side's placement region, in um
set rx_band_width 500.0
set rx_band_height 700.0
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_setup_margin 0.1
set clock_gate_cell sg13g2_slgcp_1
# Nets to these pins get a planned buffer tree, with at most the Liberty
# fanout limit of 8 on each net. A stage charges its load within
# tree_stage_rc (ns) at slow, for slews near a fifth of the 2.5 ns limit.
set tree_pins {RESET_B SET_B SCE}
set tree_fanout 8
set tree_span 500.0
set tree_stage_rc 0.25
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM inputs held constant share a tie cell: at most the Liberty fanout limit
# of 8 pins within this many um along a macro's pin edge, four bit slices of
# the widest SRAM (11.24 um apart)
set tie_share_fanout 8
set tie_share_span 45.0

# Port buffers
# The transmit outputs and forwarded clocks take this cell too, two to a row in
# a column at the core edge, so that data and clock leave through the same stage.
set port_buffer sg13g2_buf_4
set tx_buffer_slots 2

# Clock trees
set cts_cluster_size 8
set cts_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_capture_skew {0.2 0.3}
# Cells that delay a read capture leaf. Drive strength 1 cells left the clock slew
# at the flops over 150 ps at the typical corner, so the weakest is a buf_2.
set skew_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set rx_root sg13g2_buf_16
set rx_middle sg13g2_buf_16
set rx_leaf sg13g2_buf_8
set tx_driver sg13g2_buf_8
set tx_leaf sg13g2_buf_4
set tx_delay sg13g2_dlygate4sd1_1
set tx_inverter sg13g2_inv_4
# Test clock feeds of the clock muxes: a buffer every 650 um, each about
# 0.22 ns at slow, the number of sources tried, and the sizes tried for the
# last stage, slowest last
set feed_buffer sg13g2_buf_16
set feed_span 650.0
set feed_stage_delay 0.22
set feed_tries 4
# the test-fed domains lead the clk_core mean by this much at slow
set feed_lead 0.2
set feed_last_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Timing repair after the tree
set repair_setup_margin 0.15
# Extraction after routing is nominal, while sign-off's slow corner has 1.12 times
# its capacitance, which cost up to 0.35 ns on the longest paths.
set routed_setup_margin 0.35
set repair_hold_margin 0.03
set sram_hold_margin 0.1

# Routing
set min_route_layer Metal2
set max_route_layer Metal5
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Stage files
set stage_dirs {
  floorplan floorplan
  scan      floorplan
  pdn       floorplan
  global    place
  stitched  place
  repaired  place
  placed    place
  clocked   cts
  cts       cts
  grouted   route
  routed    route
  final     route
}

proc stage_file {stage ext} {
  set dir [dict get $::stage_dirs $stage]
  return $::build_dir/$dir/$::design.$stage.$ext
}

proc read_libraries {} {
  define_corners slow
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
}

# Both corners, for the stages after the tree
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Wire parasitics
# The platform's layer values are nominal. Sign-off times the slow corner with
# 1.12 times that capacitance and the fast one with 0.88, and every via with the
# technology LEF's resistance (20 ohm on Via1 to Via4), ten times the platform's.
# The flow uses the same figures, so that its repairs aim where sign-off looks.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set wire_rc {
  signal 2.07259E-03 1.73072E-04
  clock  2.48603E-03 1.44812E-04
}
set via_resistance {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}
set corner_capacitance {slow 1.12 fast 0.88}

proc set_corner_rc {corners} {
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$scale * $capacitance}]
    }
    foreach {kind resistance capacitance} $::wire_rc {
      set_wire_rc -corner $corner -$kind -resistance $resistance \
        -capacitance [expr {$scale * $capacitance}]
    }
    foreach {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
}

proc read_stage_corners {stage} {
  read_corner_libraries
  read_db [stage_file $stage odb]
  read_sdc $::sdc_file
  set_corner_rc {slow fast}
  set_dont_use $::dont_use
}

proc read_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_sdc $::sdc_file
  set_corner_rc {slow}
  set_dont_use $::dont_use
}

proc set_layer_limits {} {
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Worst and total slack of setup and hold at each loaded corner
proc report_corners {tag} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $tag $corner {*}$figures]
  }
}

# Hold into the SRAMs is repaired with more margin than elsewhere. The extra
# margin is a hold uncertainty on their clock pins, on top of the constraints'
# 0.05 ns, for this session only.
proc widen_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {A_CLK B_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/$pin]
        }
      }
    }
  }
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin - $::repair_hold_margin}] $pins
}

proc write_stage {stage} {
  file mkdir [file dirname [stage_file $stage odb]]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}
