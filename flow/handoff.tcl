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

# Each corner's mean arrival falls on a register of its own, and the hand-off
# SDC names one register for both. It is the one nearest the mean at both
# corners among the registers nearest the slow mean, and it must lie within this
# many ns of each mean, so that no budget moves by more than that. pclk's
# registers arrive in groups with the slow mean between them, 3.4 ps from the
# nearest, so no register comes within 5 ps of both means on this layout.
set reference_tolerance 0.010
set reference_candidates 200

# Chip-side view of the interfaces for the model check. The PHY samples on the
# rising edge of tx_clk, and clock and data take the same wire to it. The clock
# margins are those of the block's constraints, so that the figures compare.
set phy_setup 2.0
set phy_hold 0.5
set phy_wire 0.4
set apb_budget 9.0
set host_budget 3.6
set chip_uncertainty {setup 0.24 hold 0.05}
# The chip drives and loads the pins as the block's constraints assume. Its own
# cell derates reach the model's delay arcs, which are nominal, while the model's
# setup and hold arcs carry the block's derates already.
set chip_driver {sg13g2_buf_4 X}
set chip_load 0.010
set chip_derate {0.95 1.05}
set interfaces {
  rx_a    {label "receive A"    from {rx_data_a* rx_dv_a rx_er_a}}
  rx_b    {label "receive B"    from {rx_data_b* rx_dv_b rx_er_b}}
  tx_a    {label "transmit A"   to   {tx_data_a* tx_en_a tx_er_a}}
  tx_b    {label "transmit B"   to   {tx_data_b* tx_en_b tx_er_b}}
  apb_in  {label "APB inputs"   from {psel penable pwrite paddr* pwdata*}}
  apb_out {label "APB outputs"  to   {prdata* pready pslverr}}
  host    {label "host outputs" to   {cycle_start_a cycle_start_b irq}}
}

# The read-back's worst slack against the routed run's own figures. The routed
# run extracts for itself, both corners in one session, so the two differ by a few
# picoseconds. Beyond this the views are not what the flow timed.
set routed_tolerance 0.05

# Largest difference between the model's slack and the flat one, beyond the
# pessimism removal that the flat path is credited and the model cannot show.
# The model's tables interpolate between characterized slews and loads, which
# moved a slack by up to 0.015 ns on release 1.1's layout and by 0.026 ns on
# release 1.6's (paddr and psel setup at the slow corner, run 020). A model
# that reads more slack than the flat netlist could hide a miss at the chip,
# so that side keeps the tighter bound. One that reads less over-constrains
# the chip without hiding a miss; on release 1.7's layout psel's hold at the
# slow corner read 0.041 ns less in the model (0.852 against 0.892 ns, run
# 021).
set model_tolerance 0.03
set model_pessimism 0.05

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

proc committed_sdc {mode} {
  return $::root_dir/constraints/$::design.$mode.sdc
}

proc handoff_sdc {mode} {
  if {[info exists ::env(HANDOFF_SDC)]} {
    return $::env(HANDOFF_SDC)
  }
  return $::handoff_dir/$::design.$mode.sdc
}

proc work_file {name} {
  return $::handoff_dir/work/$::design.$name
}

proc text_of {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Clocks whose port budgets an SDC counts from the mean register arrival
proc reference_clocks {text} {
  set clocks {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+?)\]} $text] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# Early and late rising arrival of a clock at a register clock pin
proc pin_arrivals {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "$clock reaches [get_full_name $pin] with no rising edge"
  }
  return [list $early $late]
}

# The registers of a clock nearest its mean arrival, as names and offsets in ns
proc nearest_registers {clock mean count} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    lappend ranked [list [expr {abs(1e9 * [lindex [dict values $corners] 0] - $mean)}] [get_full_name $pin]]
  }
  if {$ranked eq {}} {
    utl::error FLW 88 "No register arrivals for $clock"
  }
  set found {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend found [lindex $item 1] [lindex $item 0]
  }
  return $found
}

proc pin_latency {pin clock} {
  lassign [pin_arrivals $pin $clock] early late
  return [expr {($early + $late) / 2}]
}

# The routed block from its DEF. The router's database is of a newer revision
# than openroad reads, and sign-off reads the same DEF.
proc read_routed_def {corner} {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_def [stage_file final def]
  read_spef [spef_file $corner]
}

# Runs a script with its messages caught, prints them and keeps each warning
proc logged {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend ::problems "$step: [string trim $line]"
    }
  }
  if {$failed} {
    return -options $options $result
  }
  return $result
}

# Nets with loads that the SPEF leaves out. Drivers without a net or without a
# load are listed apart, since no path runs through them.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set floating {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    # An unconnected output gives a NULL net
    set net [lsearch -all -inline -not -exact $net NULL]
    if {$net eq ""} {
      lappend floating $name
    } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
              && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend floating $name
    } else {
      lappend nets [get_full_name $net]
    }
  }
  return [list $nets $floating]
}

# Cells with outputs of which none drives a load
proc unloaded_cells {} {
  set found {}
  foreach inst [sta::network_leaf_instances] {
    set outputs 0
    set loaded 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      incr outputs
      set net [$pin net]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        set loaded 1
      }
    }
    $pins finish
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

# Worst setup and hold slack of the paths from or to a port, with the pessimism
# removal that each was credited; a check without a path is left out
proc port_slacks {port direction} {
  set figures {}
  foreach {check side} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -$direction [get_ports $port] -path_delay $side -format full -digits 4
    set text [sta::redirect_string_end]
    if {[regexp {([-0-9.]+)\s+slack \(} $text -> slack]} {
      dict set figures $check $slack
      set credit 0.0
      regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit
      dict set figures ${check}_credit [expr {abs($credit)}]
    }
  }
  return $figures
}

proc interface_ports {name} {
  set entry [dict get $::interfaces $name]
  set direction [expr {[dict exists $entry from] ? "from" : "to"}]
  return [list $direction [sorted_ports [dict get $entry $direction]]]
}

# The same among given port names, for a session without a design
proc interface_ports_of {name names} {
  set entry [dict get $::interfaces $name]
  set direction [expr {[dict exists $entry from] ? "from" : "to"}]
  set ports {}
  foreach port $names {
    foreach pattern [dict get $entry $direction] {
      if {[string match $pattern $port]} {
        lappend ports $port
        break
      }
    }
  }
  return [list $direction $ports]
}

proc interface_figures {} {
  set figures {}
  foreach name [dict keys $::interfaces] {
    lassign [interface_ports $name] direction ports
    foreach port $ports {
      dict set figures $port [port_slacks $port $direction]
    }
  }
  return $figures
}

# The PHY samples the transmit data on the rising edge of tx_clk. Clock and data
# each take the wire to it, so the wire cancels.
proc phy_output_delays {port} {
  set outputs [get_ports [dict get $::interfaces tx_$port to]]
  set_output_delay -clock tx_clk_$port -max [expr {$::phy_wire + $::phy_setup - $::phy_wire}] $outputs
  set_output_delay -clock tx_clk_$port -min [expr {$::phy_wire - $::phy_hold - $::phy_wire}] $outputs
}

# Interface constraints as the chip puts them on the model. The chip's APB and host
# registers are clocked as the block's reference registers, from which the
# hand-off SDC counts those budgets: late for the budget's maximum, early for its
# minimum, as the timer takes a reference pin.
proc chip_view {periods references} {
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  foreach port {a b} {
    create_generated_clock -name tx_clk_$port -source [get_ports clk_core] -divide_by 1 -invert \
      [get_ports tx_clk_$port]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup [dict get $::chip_uncertainty setup] [all_clocks]
  set_clock_uncertainty -hold [dict get $::chip_uncertainty hold] [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  lassign $::chip_driver cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs]
  set_load $::chip_load [all_outputs]
  lassign $::chip_derate early late
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay

  lassign $::rx_window rx_min rx_max
  foreach port {a b} {
    set inputs [get_ports [dict get $::interfaces rx_$port from]]
    set_input_delay -clock rx_clk_$port -min $rx_min $inputs
    set_input_delay -clock rx_clk_$port -max $rx_max $inputs
  }
  foreach port {a b} {
    phy_output_delays $port
  }

  lassign [dict get $references pclk] early late
  set apb_inputs [get_ports [dict get $::interfaces apb_in from]]
  set_input_delay -clock pclk -min $early $apb_inputs
  set_input_delay -clock pclk -max [expr {$::apb_budget + $late}] $apb_inputs
  set apb_outputs [get_ports [dict get $::interfaces apb_out to]]
  set_output_delay -clock pclk -min [expr {-$early}] $apb_outputs
  set_output_delay -clock pclk -max [expr {$::apb_budget - $late}] $apb_outputs

  lassign [dict get $references clk_core] early late
  set host_outputs [get_ports [dict get $::interfaces host to]]
  set_output_delay -clock clk_core -min [expr {-$early}] $host_outputs
  set_output_delay -clock clk_core -max [expr {$::host_budget - $late}] $host_outputs
}

# Pin names of a Liberty cell, one a bit
proc lib_pin_bits {cell} {
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]
  set buses {}
  foreach name $names {
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
      lappend buses $bus
    }
  }
  set bits {}
  foreach name $names {
    if {$name ni $buses} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# A module that holds the block as one instance, with a port for each of its pins
proc write_wrapper {cell path} {
  set scalars {}
  set widths {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit + 1) : $bit + 1}]
      dict set widths $bus $width
      dict set scalars $bus $direction
    } elseif {![dict exists $scalars $name]} {
      dict set scalars $name $direction
    }
  }
  set names [lsort -dictionary [dict keys $scalars]]
  set text "module ${::design}_chip ([join $names {, }]);\n"
  foreach name $names {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    append text "  [dict get $scalars $name] $range$name;\n"
  }
  set connections [lmap name $names {format ".%s(%s)" $name $name}]
  append text "\n  $::design u_block ([join $connections {, }]);\nendmodule\n"
  write_text $path $text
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
  reference {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set constraints [committed_sdc $mode]
    read_routed_def $corner
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]

    # The slow corner lists the registers nearest its mean, and the fast corner
    # takes the one of them that lies nearest the mean at both corners.
    if {$corner ne "slow"} {
      set slow [text_of [work_file $mode.slow.references]]
    }
    set found {}
    foreach clock [reference_clocks [text_of $constraints]] {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        utl::error FLW 83 "at_mean_arrival $clock gave no reference pin: $words"
      }
      set pin [lindex $words 3]
      set mean [mean_clock_arrival $clock]
      set entry [dict create pin [get_full_name $pin] mean $mean \
        offset [expr {abs([pin_latency $pin $clock] - $mean)}]]
      puts [format "%s, %s mode, %s corner: %s, %.1f ps from the mean arrival of %.4f ns" \
        $clock $mode $corner [dict get $entry pin] [expr {1000 * [dict get $entry offset]}] $mean]
      if {![info exists slow]} {
        dict set entry candidates [nearest_registers $clock $mean $reference_candidates]
      } else {
        set best {}
        foreach {name slow_offset} [dict get $slow $clock candidates] {
          set offset [expr {abs([pin_latency [get_pins $name] $clock] - $mean)}]
          set worst [expr {max($offset, $slow_offset)}]
          if {$best eq {} || $worst < [lindex $best 0]} {
            set best [list $worst $name $slow_offset $offset]
          }
        }
        lassign $best worst name slow_offset offset
        dict set entry both_pin $name
        dict set entry slow_pin_offset $worst
        puts [format "  nearest at both corners: %s, %.1f ps at slow and %.1f ps at fast" \
          $name [expr {1000 * $slow_offset}] [expr {1000 * $offset}]]
      }
      dict set found $clock $entry
    }
    write_text [work_file $mode.$corner.references] "$found\n"
  }
  sdc {
    set mode $::env(MODE)
    set constraints [committed_sdc $mode]
    set text [text_of $constraints]
    set slow [text_of [work_file $mode.slow.references]]
    set fast [text_of [work_file $mode.fast.references]]

    # Slow corner's pins, checked against the fast corner's mean
    set replacements {}
    set notes {}
    foreach clock [reference_clocks $text] {
      if {![dict exists $slow $clock] || ![dict exists $fast $clock]} {
        utl::error FLW 84 "$clock has no reference pin at both corners"
      }
      set pin [dict get $fast $clock both_pin]
      set offset [expr {1000 * [dict get $fast $clock slow_pin_offset]}]
      set limit [expr {1000 * $reference_tolerance}]
      if {$offset <= $limit} {
        lappend notes [format "%s: %s, at most %.1f ps from the mean at either corner" $clock $pin $offset]
      } else {
        utl::error FLW 85 [format "%s: the reference pin %s lies %.1f ps from the mean arrival at one corner, over %.1f ps (the corners pick %s and %s)" \
          $clock $pin $offset $limit [dict get $slow $clock pin] [dict get $fast $clock pin]]
      }
      lappend replacements "\[at_mean_arrival $clock\]" "{[list -clock $clock -reference_pin $pin]}"
      puts [lindex $notes end]
    }

    set lines [list "# Generated by flow/handoff.tcl from constraints/[file tail $constraints] on the routed block, not for editing"]
    foreach line [split [string trimright $text \n] \n] {
      if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
        if {[file tail $sourced] ne "sdc.tcl"} {
          utl::error FLW 86 "$constraints sources $sourced, which has no resolved form"
        }
        lappend lines "# Port budgets count from the mean clock arrival at the block's registers. The" \
          "# reference pins are the registers nearest that mean at both corners."
        foreach note $notes {
          lappend lines "#   $note"
        }
        continue
      }
      lappend lines [string map $replacements $line]
    }
    foreach line $lines {
      if {[regexp {^\s*#} $line]} {
        continue
      }
      if {[regexp {(^|[\s;\[])source\s|_arrival\M} $line]} {
        utl::error FLW 87 "Unresolved line in the hand-off SDC: $line"
      }
    }
    write_text [handoff_sdc $mode] "[join $lines \n]\n"
  }
  readback {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [handoff_sdc $mode]
    set problems {}

    logged libraries {
      foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
      }
    }
    logged netlist {
      read_verilog $handoff_dir/$design.v
      link_design $design
    }
    logged parasitics {
      read_spef [spef_file $corner]
    }
    logged constraints {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # Clocks of the committed constraints, each with a source, and every register clocked
    set expected [regexp -all -inline -line {^\s*create_(?:generated_)?clock\s.*-name\s+(\S+)} \
      [text_of [committed_sdc $mode]]]
    foreach {line clock} $expected {
      set found [get_clocks -quiet $clock]
      if {$found eq ""} {
        lappend problems "clock $clock is missing"
      } elseif {![llength [get_property $found sources]]} {
        lappend problems "clock $clock has no source"
      }
    }
    logged clocking {
      check_setup -no_clock -generated_clocks
    }

    lassign [unannotated_nets] nets floating
    if {[llength $nets]} {
      lappend problems "[llength $nets] nets without parasitics, such as [lrange $nets 0 4]"
    }

    # Each reference pin is a register clock pin of its clock
    set references {}
    foreach {match clock name} [regexp -all -inline -- {-clock\s+(\S+)\s+-reference_pin\s+\{?([^\s\}]+)\}?} [text_of $sdc]] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        lappend problems "reference pin $name of $clock is no register clock pin"
      } elseif {[catch {dict set references $clock [pin_arrivals $pin $clock]} message]} {
        lappend problems $message
      }
    }

    set clocks [lmap clock [all_clocks] {format "%s %.3f" [get_name $clock] [get_property $clock period]}]
    set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    set summary [format "%s mode, %s corner: clocks %s\n" $mode $corner [join $clocks ", "]]
    append summary [format "%s mode, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns\n" \
      $mode $corner {*}$figures]
    append summary [format "%s mode, %s corner: parasitics on every loaded net, %d drivers without a load (%s)\n" \
      $mode $corner [llength $floating] [join [lrange $floating 0 1] ", "][expr {[llength $floating] > 2 ? ", ..." : ""}]]
    set finish [text_of $build_dir/route/finish.log]
    if {$mode eq "func"} {
      if {![regexp "Routed and extracted, $corner corner: setup WNS (\\S+) TNS \\S+, hold WNS (\\S+) TNS" $finish -> setup hold]} {
        lappend problems "finish.log has no figures of the $corner corner"
      } else {
        set setup_change [expr {[lindex $figures 0] - $setup}]
        set hold_change [expr {[lindex $figures 2] - $hold}]
        append summary [format "%s mode, %s corner: routed run %.3f setup and %.3f hold, read-back %+.3f and %+.3f from it\n" \
          $mode $corner $setup $hold $setup_change $hold_change]
        if {max(abs($setup_change), abs($hold_change)) > $routed_tolerance} {
          lappend problems [format "worst slack differs from the routed run's by more than %.3f ns" $routed_tolerance]
        }
      }
    }
    puts -nonewline $summary

    if {[llength $problems]} {
      foreach problem $problems {
        puts "FAIL $sdc at the $corner corner: $problem"
      }
      exit 1
    }

    # A session on another SDC only checks it
    if {[info exists ::env(HANDOFF_SDC)]} {
      exit 0
    }

    # Flat interface figures for the model check, with the transmit side as the PHY sees it
    if {$mode eq "func"} {
      foreach port {a b} {
        set outputs [get_ports [dict get $interfaces tx_$port to]]
        unset_output_delay -clock tx_clk_$port -clock_fall $outputs
        unset_path_exceptions -setup -to $outputs
        unset_path_exceptions -hold -to $outputs
        phy_output_delays $port
      }
      set periods {}
      foreach clock {clk_core rx_clk_a rx_clk_b pclk} {
        dict set periods $clock [get_property [get_clocks $clock] period]
      }
      write_text [work_file flat.$corner] "[dict create periods $periods references $references ports [interface_figures]]\n"
    }
    write_text [work_file readback.$mode.$corner] $summary
  }
  unloaded {
    if {[info exists ::env(HANDOFF_NETLIST)]} {
      set netlist $::env(HANDOFF_NETLIST)
    } else {
      set netlist $handoff_dir/$design.v
    }
    foreach lib [dict get $corner_libs slow] {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    set cells [unloaded_cells]
    if {[llength $cells]} {
      set names [lmap inst $cells {format "%s (%s)" [get_full_name $inst] [get_property $inst ref_name]}]
      puts "FAIL [file tail $netlist]: [llength $cells] of its cells drive nothing: [join $names {, }]"
      exit 1
    }
    set text "[file tail $netlist]: every cell with outputs drives a load ([sta::network_leaf_instance_count] cells)\n"
    puts -nonewline $text
    if {![info exists ::env(HANDOFF_NETLIST)]} {
      write_text [work_file unloaded] $text
    }
  }
  model_check {
    set corner $::env(CORNER)
    if {[info exists ::env(MODEL_LIB)]} {
      set model $::env(MODEL_LIB)
      set wrapper [file dirname $model]/${design}_chip.$corner.v
    } else {
      set model $handoff_dir/$design.$corner.lib
      set wrapper $handoff_dir/work/${design}_chip.$corner.v
    }
    set flat [text_of [work_file flat.$corner]]

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff_dir/$design.lef
    read_liberty [lindex [dict get $corner_libs $corner] 0]
    read_liberty $model
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
      utl::error FLW 88 "$model holds no single cell $design"
    }
    set lef_pins {}
    foreach term [[[ord::get_db] findMaster $design] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
      }
    }
    if {[lsort $lef_pins] ne [lib_pin_bits $cell]} {
      utl::error FLW 89 "The pins of [file tail $model] and of the block's LEF differ"
    }
    write_wrapper $cell $wrapper
    read_verilog $wrapper
    link_design ${design}_chip
    chip_view [dict get $flat periods] [dict get $flat references]
    set model_ports [interface_figures]

    # Both views must time the same checks. A port that neither times drives no logic.
    set problems {}
    set ports {}
    set unread {}
    dict for {port figures} $model_ports {
      set flat_figures [dict get $flat ports $port]
      if {![dict size $figures] && ![dict size $flat_figures]} {
        lappend unread $port
        continue
      }
      foreach check {setup hold} {
        set in_model [dict exists $figures $check]
        set in_flat [dict exists $flat_figures $check]
        if {$in_flat && !$in_model} {
          lappend problems "$port has no $check arc in the model"
        } elseif {$in_model && !$in_flat} {
          lappend problems "$port has a $check arc in the model and no path in the netlist"
        }
      }
      dict set ports $port [dict create model $figures flat $flat_figures]
    }
    foreach problem $problems {
      puts "FAIL [file tail $model]: $problem"
    }
    if {[llength $problems] || [info exists ::env(MODEL_LIB)]} {
      exit [expr {[llength $problems] > 0}]
    }
    write_text [work_file model_check.$corner] \
      "[dict create ports $ports unread $unread references [dict get $flat references]]\n"
  }
  model_report {
    set report $handoff_dir/$design.model_check.rpt
    set rows {}
    set problems {}
    set worst_port {}
    set notes {}
    foreach corner {slow fast} {
      set found [text_of [work_file model_check.$corner]]
      dict for {name entry} $interfaces {
        lassign [interface_ports_of $name [dict keys [dict get $found ports]]] direction ports
        set row [list [dict get $entry label] $corner]
        foreach check {setup hold} {
          set model {}
          set flat {}
          set credit 0.0
          foreach port $ports {
            set figures [dict get $found ports $port]
            if {![dict exists $figures model $check]} {
              continue
            }
            set model_slack [dict get $figures model $check]
            set flat_slack [dict get $figures flat $check]
            set port_credit [dict get $figures flat ${check}_credit]
            if {$model eq "" || $model_slack < $model} {
              set model $model_slack
            }
            if {$flat eq "" || $flat_slack < $flat} {
              set flat $flat_slack
            }
            set credit [expr {max($credit, $port_credit)}]

            # The same bound holds for each port
            set difference [expr {$model_slack - $flat_slack}]
            if {$difference > $model_tolerance || $difference < -$port_credit - $model_pessimism} {
              lappend problems [format "%s %s at the %s corner: model %.3f, flat %.3f ns" $port $check $corner $model_slack $flat_slack]
            }
            set excess [expr {$difference > 0 ? $difference : min(0.0, $difference + $port_credit)}]
            if {$worst_port eq "" || abs($excess) > abs([lindex $worst_port 0])} {
              set worst_port [list $excess $port $check $corner]
            }
          }
          if {$model eq ""} {
            lappend problems "[dict get $entry label] has no $check path at the $corner corner"
            lappend row - - -
            continue
          }
          set difference [expr {$model - $flat}]
          lappend row [format %.3f $model] [format %.3f $flat] [format %+.3f $difference]
          if {$difference > $model_tolerance || $difference < -$credit - $model_pessimism} {
            lappend problems [format "%s %s at the %s corner differs by %+.3f ns" [dict get $entry label] $check $corner $difference]
          }
          if {$credit > 0.0005} {
            dict lappend notes [format "%s corner, %.3f ns" $corner $credit] [dict get $entry label]
          }
        }
        lappend rows $row
      }
      dict set arrivals $corner [dict get $found references]
      set unread [dict get $found unread]
    }

    set line [string repeat - 92]
    set text "$design timing model against the flat netlist\n\n"
    append text "The model of each corner (tsn_bridge.slow.lib, tsn_bridge.fast.lib) is read in a session of its own\n"
    append text "with the technology, cell and block LEF, as the one instance of a wrapper (work/${design}_chip.CORNER.v).\n"
    append text "The flat figures come from tsn_bridge.v with that corner's SPEF and tsn_bridge.func.sdc, propagated\n"
    append text "clocks. Both views take the transmit outputs as the PHY sees them, setup $phy_setup and hold $phy_hold ns on\n"
    append text "the rising edge of tx_clk after $phy_wire ns of wire on clock and data. Times in ns, differences are model\n"
    append text "minus flat.\n\n"
    append text [format "%-14s %-6s %12s %12s %8s %12s %12s %8s\n" Interface Corner "Setup model" "Setup flat" Diff \
      "Hold model" "Hold flat" Diff]
    append text "$line\n"
    foreach row $rows {
      append text [format "%-14s %-6s %12s %12s %8s %12s %12s %8s\n" {*}$row]
    }
    append text "$line\n\n"

    append text [format "Tolerance: the model may read at most %.3f ns more slack than the flat netlist, and at most %.3f ns\n" \
      $model_tolerance $model_pessimism]
    append text "less beyond the pessimism removal that the flat path is credited, for every interface and every port.\n"
    append text "The model's tables interpolate between characterized slews and loads, which moves a slack by some\n"
    append text [format "hundredths of a nanosecond at most. Largest remaining difference at a port: %+.3f ns (%s %s, %s\n" \
      {*}$worst_port]
    append text "corner).\n\n"
    append text "Ports without a path in either view, since no logic reads them: [join $unread {, }].\n\n"

    append text "What the model leaves to the chip\n\n"
    append text "* tx_clk_a and tx_clk_b are forwarded clocks, clk_core inverted. The model has only a combinational\n"
    append text "  arc from clk_core to each, and no clock definition. The chip creates them as generated clocks on the\n"
    append text "  block's output pins (create_generated_clock -source clk_core -divide_by 1 -invert) and times the PHY\n"
    append text "  inputs against them.\n"
    append text "* The transmit data and its clock share the clk_core tree inside the block, which the model cannot\n"
    append text "  show. Its transmit slack is lower by the pessimism removal that the flat path is credited:\n"
    dict for {credit labels} $notes {
      append text "    $credit: [join [lsort -unique $labels] {, }]\n"
    }
    append text "  Timed on the model, the transmit side is pessimistic by that much, and the flat figures hold.\n"
    append text "* The model's delay arcs are nominal, and its setup and hold arcs carry the block's 5% derates. The chip\n"
    append text "  derates cell delays by 5%, the block's instance included, and puts no check derate on it.\n"
    append text "* The APB and host budgets count from the mean clock arrival at the block's registers, at the reference\n"
    append text "  pins that the hand-off SDC names. The model gives only the range of its insertion delay (min and max\n"
    append text "  clock tree path). The chip clocks its own APB and host registers at these arrivals (early, late):\n"
    dict for {corner references} $arrivals {
      dict for {clock pair} $references {
        append text [format "    %s, %s corner: %.3f, %.3f ns\n" $clock $corner {*}$pair]
      }
    }
    append text "* The maximum delays of the resets and of the crossings ignore clock latency, which no arc can hold.\n"
    append text "  The model keeps setup arcs from rst_core_n and presetn, and the chip treats both as asynchronous\n"
    append text "  inputs with no hold check.\n"
    append text "* The model leaves out the input drivers. The chip's own drivers and loads count into the arcs\n"
    append text "  through their slews and the pins' capacitance.\n"

    if {[llength $problems]} {
      append text "\nFailed\n\n"
      foreach problem $problems {
        append text "* $problem\n"
      }
    }
    write_text $report $text
    puts -nonewline $text
    if {[llength $problems]} {
      exit 1
    }
  }
}
