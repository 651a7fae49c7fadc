# Hand-off views of the routed tsn_bridge, one step or corner a session

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set final_db [stage_file final odb]

set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_names {
  slow "slow corner, 1.08 V, 125 C"
  typ  "typical corner, 1.20 V, 25 C"
  fast "fast corner, 1.32 V, -40 C"
}

# The rules are nominal only. The slow and fast parasitics take every
# capacitance 12% up and down, the spread of the kit's other rule sets, as
# sign-off does.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# PHY windows at the pins, which the constraints must give
set rx_window {1.5 6.5}
set tx_window 0.6

proc spef_file {corner} {
  return $::handoff_dir/$::design.$corner.spef
}

# One corner, its parasitics and the given constraints, with the tree built
proc read_corner {corner sdc} {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::final_db
  read_spef [spef_file $corner]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Via resistance of each cut layer in the technology LEF
proc lef_cut_resistances {} {
  set channel [open $::tech_lef]
  set text [read $channel]
  close $channel

  set found {}
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  return $found
}

proc write_scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set unit 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $out "*C_UNIT $scale PF"
      set unit 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$unit} {
    utl::error FLW 80 "$source has no capacitance unit of 1 PF to scale"
  }
}

# Timing paths as text and their figures
proc path_report {args} {
  with_output_to_variable text {report_checks {*}$args -format full -digits 3}
  if {![regexp {([-0-9.]+)\s+slack \(} $text]} {
    utl::error FLW 81 "No timing path for report_checks $args"
  }
  return $text
}

# Arrival, slack, external delay, and the capture clock's edge, network delay
# and pessimism removal, in ns
proc path_figures {text} {
  set figures [dict create crpr 0.0 external 0.0]
  regexp {([-0-9.]+)\s+data arrival time} $text -> arrival
  dict set figures arrival $arrival
  regexp {([-0-9.]+)\s+slack \(} $text -> slack
  dict set figures slack $slack
  regexp {([-0-9.]+)\s+[-0-9.]+\s+[v^]?\s*(input|output) external delay} $text -> external
  dict set figures external $external
  set edges [regexp -all -inline {[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  dict set figures edge [lindex $edges end]
  set networks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  dict set figures network [lindex $networks end]
  if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    dict set figures crpr $crpr
  }
  return $figures
}

proc sorted_ports {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}

proc check_external {name figures expected} {
  set external [dict get $figures external]
  if {abs($external - $expected) > 0.0005} {
    utl::error FLW 82 "$name has an external delay of $external ns, where the view expects $expected ns"
  }
}

# Receive capture and transmit window of one port
proc phy_port {port table_var paths_var} {
  upvar $table_var table $paths_var paths
  lassign $::rx_window rx_min rx_max
  set rx_clock rx_clk_$port
  set tx_clock tx_clk_$port

  append table "Port [string toupper $port]\n======\n\n"
  append table "Receive capture against $rx_clock, input window \[$rx_min, $rx_max\] ns at the pin\n\n"
  append table [format "%-14s %12s %12s %18s\n" Input "Setup slack" "Hold slack" "Insertion delay"]
  set insertion {}
  set rx_setup {}
  set rx_hold {}
  foreach name [sorted_ports [list rx_data_${port}* rx_dv_$port rx_er_$port]] {
    set setup_text [path_report -from [get_ports $name] -path_delay max]
    set hold_text [path_report -from [get_ports $name] -path_delay min]
    set setup [path_figures $setup_text]
    set hold [path_figures $hold_text]
    check_external $name $setup $rx_max
    check_external $name $hold $rx_min
    set early [dict get $setup network]
    set late [dict get $hold network]
    lappend insertion $early $late
    lappend rx_setup [list [dict get $setup slack] $name]
    lappend rx_hold [list [dict get $hold slack] $name]
    append table [format "%-14s %12.3f %12.3f %8.3f to %.3f\n" \
      $name [dict get $setup slack] [dict get $hold slack] $early $late]
  }
  set first [tcl::mathfunc::min {*}$insertion]
  set last [tcl::mathfunc::max {*}$insertion]
  append table [format "\n%s insertion delay at the capture flops: %.3f to %.3f ns (spread %.3f ns)\n\n" \
    $rx_clock $first $last [expr {$last - $first}]]

  append table "Transmit window against the falling edge of $tx_clock at its pin, +-$::tx_window ns\n\n"
  append table [format "%-14s %10s %10s %12s %12s\n" Output Earliest Latest "Setup slack" "Hold slack"]
  set skews {}
  set tx_setup {}
  set tx_hold {}
  set clock_edges {}
  foreach name [sorted_ports [list tx_data_${port}* tx_en_$port tx_er_$port]] {
    set setup_text [path_report -to [get_ports $name] -path_delay max]
    set hold_text [path_report -to [get_ports $name] -path_delay min]
    set setup [path_figures $setup_text]
    set hold [path_figures $hold_text]
    # An output delay shows with its sign turned, as a part of the required time.
    check_external $name $setup $::tx_window
    check_external $name $hold [expr {-$::tx_window}]

    # The clock's pin sees its edge at the edge time plus its network delay.
    # The pessimism removal is credited as the check credits it.
    set latest [expr {[dict get $setup arrival] - [dict get $setup edge] - [dict get $setup network] - [dict get $setup crpr]}]
    set earliest [expr {[dict get $hold arrival] - [dict get $hold edge] - [dict get $hold network] - [dict get $hold crpr]}]
    lappend skews $earliest $latest
    lappend clock_edges [dict get $setup network] [dict get $hold network]
    lappend tx_setup [list [dict get $setup slack] $name]
    lappend tx_hold [list [dict get $hold slack] $name]
    append table [format "%-14s %+10.3f %+10.3f %12.3f %12.3f\n" \
      $name $earliest $latest [dict get $setup slack] [dict get $hold slack]]
  }
  set earliest [tcl::mathfunc::min {*}$skews]
  set latest [tcl::mathfunc::max {*}$skews]
  set inside [expr {$earliest >= -$::tx_window && $latest <= $::tx_window ? "inside" : "OUTSIDE"}]
  append table [format "\nData transitions from %+.3f to %+.3f ns around the falling edge, %s +-%.1f ns\n" \
    $earliest $latest $inside $::tx_window]
  append table [format "%s falling edge at the pin: %.3f to %.3f ns after clk_core at its pin\n\n" \
    $tx_clock [tcl::mathfunc::min {*}$clock_edges] [tcl::mathfunc::max {*}$clock_edges]]

  # worst path of each check
  foreach {title list check} [list \
      "$rx_clock receive setup" $rx_setup {-from max} \
      "$rx_clock receive hold" $rx_hold {-from min} \
      "$tx_clock transmit setup (latest transition)" $tx_setup {-to max} \
      "$tx_clock transmit hold (earliest transition)" $tx_hold {-to min}] {
    lassign $check direction side
    set worst [lindex [lsort -real -index 0 $list] 0 1]
    append paths "$title, worst at $worst\n\n"
    with_output_to_variable text {report_checks $direction [get_ports $worst] -path_delay $side \
      -format full_clock_expanded -fields {capacitance slew} -digits 3}
    append paths $text "\n"
  }
}

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

    # Logic netlist without the fill, and the full one with supplies for LVS
    write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v
  }
  extract {
    read_db $final_db

    # The database holds the via resistance of the router's wire estimates,
    # a tenth of the LEF's. Extraction takes the LEF's values, as sign-off does.
    dict for {layer ohms} [lef_cut_resistances] {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [spef_file typ]
    foreach corner {slow fast} {
      write_scaled_spef [spef_file typ] [spef_file $corner] [dict get $capacitance_scale $corner]
    }
  }
  model {
    set corner $::env(CORNER)
    read_corner $corner $::env(MODEL_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$design.$corner.lib
  }
  phy {
    set corner $::env(CORNER)
    read_corner $corner $sdc_file

    set table ""
    set paths ""
    foreach port {a b} {
      phy_port $port table paths
    }

    set channel [open $handoff_dir/$design.phy_timing.$corner.rpt w]
    puts $channel "$design PHY interfaces, [dict get $corner_names $corner]"
    puts $channel "Extracted parasitics ([file tail [spef_file $corner]]), functional constraints, propagated clocks. Times in ns.\n"
    puts -nonewline $channel $table
    puts $channel "Path reports\n============\n"
    puts -nonewline $channel $paths
    close $channel
  }
}
