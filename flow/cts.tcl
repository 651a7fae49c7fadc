# Clock trees and timing repair of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

proc new_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "Cannot make $name ($master)"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes the name of the cell that drives it, because the netlist
# written from the layout declares both in one name space.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Forwarded clock of a port
# One driver on clk_core feeds two leaves of five output flops each and a
# branch of a leaf-matched buffer, a delay cell, an inverter and a port buffer
# like those of the data pins, so that clock and data leave through the same
# last stage. Synthesis may share one inverter between the ports and buffer it
# to the other pin, so a driver of the pin that is no inverter on clk_core is
# replaced by a new one.
proc build_tx_clock {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm clk_core] getNet]
  set pin_bterm [$block findBTerm tx_clk_$port]
  set pin_net [$pin_bterm getNet]
  set pin_box [[lindex [$pin_bterm getBPins] 0] getBBox]
  set west [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2}]

  set flops {}
  foreach port_object [get_ports [list tx_data_${port}* tx_en_${port} tx_er_${port}]] {
    set net [[$block findBTerm [get_full_name $port_object]] getNet]
    set flop [[driver_of $net] getInst]
    if {[[$flop getMaster] getName] eq $::port_buffer} {
      set flop [[driver_of [[$flop findITerm A] getNet]] getInst]
    }
    if {![regexp {^sg13g2_s?df} [[$flop getMaster] getName]]} {
      utl::error FLW 61 "[get_full_name $port_object] is driven by [$flop getName], not by a flop"
    }
    lappend flops $flop
  }
  if {[llength $flops] != 10} {
    utl::error FLW 62 "Port $port has [llength $flops] transmit flops, not 10"
  }
  set flops [lsort -command {apply {{a b} {
    set ax [[$a getBBox] xMin]
    set bx [[$b getBBox] xMin]
    if {$ax != $bx} {
      return [expr {$ax < $bx ? -1 : 1}]
    }
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
  }}} $flops]
  if {!$west} {
    set flops [concat [lrange $flops 5 end] [lrange $flops 0 4]]
  }

  # Cells stacked between the port buffers and the flops, with the inverter and
  # the clock's own port buffer in the row beyond the data buffers on the side
  # of the pin
  set row_height [expr {round(3.78 * $dbu)}]
  set y0 [[lindex $flops 2] getLocation]
  set y0 [lindex $y0 1]
  set side [expr {[$pin_box yCenter] < $y0 ? -1 : 1}]
  set buffer_width [[[ord::get_db] findMaster $::port_buffer] getWidth]
  set edge [expr {$::tx_buffer_slots * $buffer_width}]
  set x [expr {$west ? [$core xMin] + $edge : [$core xMax] - $edge - round(6.24 * $dbu)}]
  set places {}
  foreach offset [list 0 1 -1 [expr {-2 * $side}] [expr {2 * $side}] [expr {3 * $side}]] {
    lappend places [list $x [expr {$y0 + $offset * $row_height}]]
  }
  set x [expr {$west ? [$core xMin] : [$core xMax] - $buffer_width}]
  lappend places [list $x [expr {$y0 + 3 * $side * $row_height}]]

  set driver [new_cell $::tx_driver tx_clock_driver_$port [lindex $places 0]]
  set root [new_net tx_clock_root_$port]
  [$driver findITerm A] connect $clock_net
  [$driver findITerm X] connect $root

  foreach leaf {0 1} {
    set cell [new_cell $::tx_leaf tx_clock_leaf_$port$leaf [lindex $places [expr {1 + $leaf}]]]
    set net [new_net tx_clock_leaf_$port$leaf]
    [$cell findITerm A] connect $root
    [$cell findITerm X] connect $net
    foreach flop [lrange $flops [expr {5 * $leaf}] [expr {5 * $leaf + 4}]] {
      move_pin [$flop findITerm CLK] $net
    }
  }

  set branch [new_cell $::tx_leaf tx_clock_branch_$port [lindex $places 3]]
  set branch_net [new_net tx_clock_branch_$port]
  [$branch findITerm A] connect $root
  [$branch findITerm X] connect $branch_net
  set delay [new_cell $::tx_delay tx_clock_delay_$port [lindex $places 4]]
  set delayed [new_net tx_clock_delayed_$port]
  [$delay findITerm A] connect $branch_net
  [$delay findITerm X] connect $delayed

  set old [[driver_of $pin_net] getInst]
  set inverter_master [[ord::get_db] findMaster $::tx_inverter]
  if {[string match sg13g2_inv_* [[$old getMaster] getName]] && [[$old findITerm A] getNet] eq $clock_net} {
    $old swapMaster $inverter_master
    set inverter $old
    $inverter setLocation {*}[lindex $places 5]
  } else {
    odb::dbInst_destroy $old
    set inverter [new_cell $::tx_inverter tx_clock_inverter_$port [lindex $places 5]]
    [$inverter findITerm Y] connect $pin_net
  }
  move_pin [$inverter findITerm A] $delayed

  set buffer [new_cell $::port_buffer tx_clock_port_$port [lindex $places 6]]
  set inverted [new_net tx_clock_inverted_$port]
  move_pin [$inverter findITerm Y] $inverted
  [$buffer findITerm A] connect $inverted
  [$buffer findITerm X] connect $pin_net
  puts "Port $port: tx clock structure with [$inverter getName] and [$buffer getName] at the pin"
  set cells [list [$driver getName] tx_clock_leaf_${port}0 tx_clock_leaf_${port}1 \
    [$branch getName] [$delay getName] [$inverter getName] [$buffer getName]]
  set nets [list tx_clock_root_${port}_net tx_clock_leaf_${port}0_net tx_clock_leaf_${port}1_net \
    tx_clock_branch_${port}_net tx_clock_delayed_${port}_net tx_clock_inverted_${port}_net tx_clk_$port]
  return [list $cells $nets]
}

# Clock muxes
# The tree builder follows clk_core through the test input of each clock mux
# and would put the receive and APB registers on the clk_core tree. Their test
# inputs are cut while the trees are built, and are fed afterwards.
proc clock_muxes {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_core] getNet]
  set muxes {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      set select [[$inst findITerm A0] getNet]
      if {$select ne "NULL" && [$select getBTerms] ne {}} {
        lappend muxes $inst
      }
    }
  }
  return $muxes
}

proc buffered_from {net port {through_gates 1}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {$through_gates && [string match sg13g2_slgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins clock corner} {
  set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc report_core_mean {tag} {
  puts [format "%s: clk_core mean %.3f ns at slow, %.3f ns at fast" $tag \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
}

# Test clock feeds
# In test mode clk_core reaches the receive and APB registers through the clock
# mux and the domain's own tree, which add about 0.9 ns at the slow corner. So
# the test input is fed from a point of the clk_core tree that much earlier,
# through a chain of clock buffers laid along the way, and the last stage is
# sized so that the domain's registers come out just ahead of the mean clk_core
# arrival, which the shift constraints refer to. Otherwise the hold repair of
# shift mode delays the receive inputs and costs receive setup in the
# functional mode. The lead leaves these inputs their own hold margin, and
# moves the repair to the synchronizers' first stages, which have 6 ns to spare.
proc feed_clock_muxes {muxes} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set bare_mean [mean_clock_arrival clk_core slow]

  set candidates {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > $::cts_cluster_size} {
      continue
    }
    if {[string match tx_clock_* [$net getName]] || ![buffered_from $net clk_core 0]} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [clock_arrival $pin clk_core slow] [$box xCenter] [$box yCenter]]
  }

  set core_mean $bare_mean
  set cells {}
  set nets {}
  foreach mux $muxes {
    set name [string map {. _} [lindex [split [$mux getName] .] 0]]
    set own_clock [get_full_name [get_clocks [source_port [[$mux findITerm A0] getNet]]]]
    set sinks [clock_sinks [[$mux findITerm X] getNet]]
    set through [expr {[mean_arrival $sinks $own_clock slow] - [clock_arrival [get_pins [$mux getName]/A0] $own_clock slow]}]
    set a1 [get_pins [$mux getName]/A1]

    # The few sources whose estimate comes nearest are each tried with the last
    # stage sized, and the chain that lands nearest the target is kept.
    set estimate_target [expr {$bare_mean - $::feed_lead - $through}]
    set ranked [lsort -real -index 0 [lmap item $candidates {
      lassign $item net arrival x y
      set stages [feed_stages $mux $x $y]
      set estimate [expr {$arrival + $stages * $::feed_stage_delay}]
      list [expr {$estimate <= $estimate_target ? $estimate_target - $estimate : 2 * ($estimate - $estimate_target)}] {*}$item
    }]]

    # A chain loads the tree net that it taps, and with it every register below
    # that net. The first stage's wire and pin doubled the load of the tree's
    # top nets and put the mean 0.13 ns later at slow, so each try takes the
    # mean with its chain in place.
    set best {}
    foreach item [lrange $ranked 0 [expr {$::feed_tries - 1}]] {
      lassign $item miss source source_arrival x y
      set chain [feed_chain $mux $name $source $x $y [feed_stages $mux $x $y]]
      set core_mean [mean_clock_arrival clk_core slow]
      set target [expr {$core_mean - $::feed_lead - $through}]
      lassign [size_last_stage [lindex $chain end 0] $a1 $target] arrival master
      if {$best eq {} || abs($arrival - $target) < abs([lindex $best 0])} {
        set best [list [expr {$arrival - $target}] $master $source $x $y]
      }
      remove_chain $mux $chain
    }
    lassign $best miss master source x y
    set stages [feed_stages $mux $x $y]
    set chain [feed_chain $mux $name $source $x $y $stages]
    set last [[ord::get_db_block] findInst [lindex $chain end 0]]
    $last swapMaster [[ord::get_db] findMaster $master]
    set core_mean [mean_clock_arrival clk_core slow]
    set target [expr {$core_mean - $::feed_lead - $through}]
    set arrival [clock_arrival $a1 clk_core slow]
    foreach item $chain {
      lappend cells [lindex $item 0]
      lappend nets [lindex $item 1]
    }
    puts [format "%s/A1 fed from %s through %d stages, last %s: %.3f ns at slow for a target of %.3f (domain %.3f ns below the mux, clk_core mean %.3f)" \
      [$mux getName] [$source getName] $stages $master $arrival $target $through $core_mean]
  }
  puts [format "clk_core mean at slow: %.3f ns before the feeds, %.3f ns with them" $bare_mean $core_mean]
  return [list $cells $nets]
}

proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 65 "No port found ahead of [$net getName]"
}

proc feed_stages {mux x y} {
  set box [$mux getBBox]
  set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {max(1, int(ceil($distance / $::feed_span)))}]
}

# Chain of feed buffers along an L from the source's driver to the mux
proc feed_chain {mux name source x y stages} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mux_box [$mux getBBox]
  set x1 [$mux_box xCenter]
  set y1 [expr {[$mux_box yMax] + round(3.78 * $dbu)}]
  set run [expr {abs($x1 - $x) + abs($y1 - $y)}]

  set chain {}
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($stage) / $stages * $run}]
    if {$along <= abs($x1 - $x)} {
      set place [list [expr {round($x + ($x1 > $x ? 1 : -1) * $along)}] $y]
    } else {
      set place [list $x1 [expr {round($y + ($y1 > $y ? 1 : -1) * ($along - abs($x1 - $x)))}]]
    }
    set cell [new_cell $::feed_buffer ${name}_test_feed_$stage $place]
    set out [new_net ${name}_test_feed_$stage]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    lappend chain [list [$cell getName] [$out getName]]
    set net $out
  }
  [$mux findITerm A1] connect $net
  estimate_parasitics -placement
  return $chain
}

# The last stage's size that brings the mux input nearest the target
proc size_last_stage {cell pin target} {
  set last [[ord::get_db_block] findInst $cell]
  set best {}
  foreach master $::feed_last_cells {
    $last swapMaster [[ord::get_db] findMaster $master]
    set arrival [clock_arrival $pin clk_core slow]
    if {$best eq {} || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $master]
    }
  }
  return $best
}

proc remove_chain {mux chain} {
  set block [ord::get_db_block]
  [$mux findITerm A1] disconnect
  foreach item $chain {
    odb::dbInst_destroy [$block findInst [lindex $item 0]]
    odb::dbNet_destroy [$block findNet [lindex $item 1]]
  }
}

proc test_fed_muxes {} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A1] getNet]
      if {$net ne "NULL" && [string match *_test_feed_* [$net getName]]} {
        lappend muxes $inst
      }
    }
  }
  return $muxes
}

# Last stage of each test feed against the shift-mode clk_core mean
# The tree step aims the feeds with the functional constraints, through an
# estimate of the domain's delay below the mux, and before the last
# legalization. Here the domains are clocked by clk_core, so the last stage is
# sized again against the mean arrival that the shift constraints refer to.
proc balance_test_feeds {} {
  set core_mean [mean_clock_arrival clk_core slow]
  foreach mux [test_fed_muxes] {
    set sinks [clock_sinks [[$mux findITerm X] getNet]]
    set last [[[$mux findITerm A1] getNet] getName]
    set last [[driver_of [[ord::get_db_block] findNet $last]] getInst]
    $last setDoNotTouch 0
    set best {}
    foreach master $::feed_last_cells {
      $last swapMaster [[ord::get_db] findMaster $master]
      set offset [expr {[mean_arrival $sinks clk_core slow] - $core_mean}]
      if {$best eq {} || abs($offset + $::feed_lead) < abs([lindex $best 0] + $::feed_lead)} {
        set best [list $offset $master]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $last setPlacementStatus PLACED
    $last setDoNotTouch 1
    puts [format "%s: last feed stage %s, %+.3f ns from the clk_core mean at slow" \
      [$mux getName] [lindex $best 1] [lindex $best 0]]
  }
}

# Mean arrival of each test-fed domain against the clk_core mean, in shift mode
proc report_test_feeds {} {
  foreach corner {slow fast} {
    set core_mean [mean_clock_arrival clk_core $corner]
    foreach mux [test_fed_muxes] {
      set mean [mean_arrival [clock_sinks [[$mux findITerm X] getNet]] clk_core $corner]
      puts [format "Test clock at %s under %s: %.3f ns, clk_core mean %.3f, %+.3f ns" \
        $corner [$mux getName] $mean $core_mean [expr {$mean - $core_mean}]]
    }
  }
}

# Receive clock trees
# Each receive clock gets a tree of its own behind its clock mux, with exactly
# three levels (root, middle, leaf) so that the insertion delay stays within
# its limit. The capture flops of the port's inputs stand in two columns beside
# their pins, in pin order, and take a middle and two leaves of their own. The
# mux, the root and the capture buffers fill a column between the port buffers
# and the flops, with the root beside the mux, which is too weak for a long
# wire. All these places count from the core edge on the port's side, so the
# trees of the two ports are mirror images. The other sinks are split by
# location into groups of up to eight, and each buffer sits at the middle of its
# loads.
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}

proc centre_of_group {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Flops whose D comes from a port, through buffers and delay cells
proc capture_flops {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Rows that reach the core edge on one side, a number of them centred on a
# height, from the bottom up
proc edge_rows {west y count} {
  set core [[ord::get_db_block] getCoreArea]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
  set distances [lmap row $rows {expr {abs([[$row getBBox] yCenter] - $y)}}]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set first [expr {max(0, $nearest - ($count - 1) / 2)}]
  return [lrange $rows $first [expr {$first + $count - 1}]]
}

# A cell in a row, its near side this far from the core edge
proc place_from_edge {inst row depth west} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$west ? [$core xMin] + $depth : [$core xMax] - $depth - $width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

proc build_rx_tree {mux name port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top_net [[$mux findITerm X] getNet]
  set clock_box [[lindex [[lindex [[[$mux findITerm A0] getNet] getBTerms] 0] getBPins] 0] getBBox]
  set west [expr {[$clock_box xMin] < ([$core xMin] + [$core xMax]) / 2}]

  # Capture flops in pin order
  set captures {}
  set low [$clock_box yCenter]
  set high $low
  foreach port_object [get_ports [list rx_data_${port}* rx_dv_$port rx_er_$port]] {
    set bterm [$block findBTerm [get_full_name $port_object]]
    set y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    foreach flop [capture_flops $bterm] {
      if {[[$flop findITerm CLK] getNet] ne $top_net} {
        utl::error FLW 66 "[$flop getName] captures [$bterm getName] but is not clocked by [$mux getName]"
      }
      lappend captures [list $flop $y]
    }
  }
  set captures [lmap item [lsort -integer -index 1 $captures] {lindex $item 0}]
  set per_leaf [expr {([llength $captures] + 1) / 2}]
  if {$per_leaf == 0 || $per_leaf > $::cts_cluster_size} {
    utl::error FLW 67 "Port $port has [llength $captures] capture flops, which two leaves cannot take"
  }

  # Capture branch
  set cells {}
  set nets {}
  set root [new_cell $::rx_root ${name}_root {0 0}]
  set middle [new_cell $::rx_middle ${name}_capture_middle {0 0}]
  set middle_net [new_net ${name}_capture_middle]
  [$middle findITerm X] connect $middle_net
  lappend cells [$root getName] [$middle getName]
  lappend nets ${name}_root_net [$middle_net getName]
  set leaves {}
  foreach index {0 1} {
    set leaf [new_cell $::rx_leaf ${name}_capture_leaf_$index {0 0}]
    set net [new_net [$leaf getName]]
    [$leaf findITerm A] connect $middle_net
    [$leaf findITerm X] connect $net
    foreach flop [lrange $captures [expr {$index * $per_leaf}] [expr {($index + 1) * $per_leaf - 1}]] {
      move_pin [$flop findITerm CLK] $net
    }
    lappend leaves $leaf
    lappend cells [$leaf getName]
    lappend nets [$net getName]
  }

  # The port buffers keep two slots at the edge, as on the transmit side. The
  # clock column starts from the row nearest the clock pin.
  set column [list $mux $root $middle {*}$leaves]
  set column_width [tcl::mathfunc::max {*}[lmap cell $column {[$cell getMaster] getWidth}]]
  set flop_width [tcl::mathfunc::max {*}[lmap flop $captures {[$flop getMaster] getWidth}]]
  set edge [expr {$::tx_buffer_slots * [[[ord::get_db] findMaster $::port_buffer] getWidth]}]
  set count [expr {max([llength $column], $per_leaf)}]
  set rows [edge_rows $west [expr {($low + $high) / 2}] $count]
  if {[llength $rows] < $count} {
    utl::error FLW 68 "No $count rows at the core edge beside the pins of port $port"
  }
  set column_rows [expr {[$clock_box yCenter] <= ($low + $high) / 2 ? $rows : [lreverse $rows]}]
  foreach cell $column row [lrange $column_rows 0 [expr {[llength $column] - 1}]] {
    place_from_edge $cell $row $edge $west
  }
  set first [expr {($count - $per_leaf) / 2}]
  set index 0
  foreach flop $captures {
    set depth [expr {$edge + $column_width + ($index / $per_leaf) * $flop_width}]
    place_from_edge $flop [lindex $rows [expr {$first + $index % $per_leaf}]] $depth $west
    incr index
  }

  # Other sinks
  set sinks {}
  foreach iterm [$top_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
  }
  set loads $sinks
  foreach master [list $::rx_leaf $::rx_middle] kind {leaf middle} {
    set next {}
    set index 0
    foreach group [split_by_place $loads $::cts_cluster_size] {
      set cell_name ${name}_${kind}_$index
      set cell [new_cell $master $cell_name [centre_of_group $group]]
      set net [new_net $cell_name]
      [$cell findITerm X] connect $net
      foreach item $group {
        move_pin [lindex $item 0] $net
      }
      lappend cells $cell_name
      lappend nets ${cell_name}_net
      set box [$cell getBBox]
      lappend next [list [$cell findITerm A] [$box xCenter] [$box yCenter]]
      incr index
    }
    set loads $next
  }

  set root_net [new_net ${name}_root]
  [$root findITerm X] connect $root_net
  foreach item $loads {
    move_pin [lindex $item 0] $root_net
  }
  [$middle findITerm A] connect $root_net
  [$root findITerm A] connect $top_net
  puts "$name: [llength $sinks] sinks and [llength $captures] capture flops under [$mux getName], three levels"
  return [list $cells $nets]
}

# Clock arrival of a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 63 "No rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Read capture flops, by macro and clock pin
proc read_captures {} {
  set block [ord::get_db_block]
  set found {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![regexp {^([AB])_DOUT} [[$iterm getMTerm] getName] -> side] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "D"} {
          dict lappend found [list [$macro getName] ${side}_CLK] [$load getInst]
        }
      }
    }
  }
  return $found
}

# Useful skew on the read capture flops
# The tree builder ignores latencies on pins, so the delay is added after the
# tree, one leaf net at a time, in front of the capture flops on that net. The
# first cell of the ladder whose flops' mean arrival lands within the window
# after the macro's clock pin at the slow corner is kept.
proc delay_read_captures {} {
  lassign $::read_capture_skew low high
  set aim [expr {($low + $high) / 2}]
  set added {}
  set index 0
  dict for {key flops} [read_captures] {
    lassign $key macro clock_pin
    set macro_pin [get_pins $macro/$clock_pin]
    if {![buffered_from [[[[ord::get_db_block] findInst $macro] findITerm $clock_pin] getNet] clk_core]} {
      continue
    }
    set macro_at [clock_arrival $macro_pin clk_core slow]
    set leaves {}
    foreach flop $flops {
      set iterm [$flop findITerm CLK]
      dict lappend leaves [[$iterm getNet] getName] [get_pins [$flop getName]/CLK]
    }
    dict for {leaf pins} $leaves {
      set offsets [lmap pin $pins {expr {[clock_arrival $pin clk_core slow] - $macro_at}}]
      set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$mean >= $low} {
        continue
      }
      set buffer [insert_buffer -buffer_cell [lindex $::skew_cells 0] -load_pins $pins \
        -buffer_name read_skew_$index -net_name read_skew_$index]
      incr index
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      set best {}
      foreach master $::skew_cells {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set offsets [lmap pin $pins {expr {[clock_arrival $pin clk_core slow] - $macro_at}}]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {$best eq {} || abs($mean - $aim) < abs([lindex $best 0] - $aim)} {
          set best [list $mean $master]
        }
        if {$mean >= $low && $mean <= $high} {
          break
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      lappend added [$inst getName]
      puts [format "Read skew: %s, %d flops on %s, %s, %.3f ns after the macro" \
        $macro [llength $pins] $leaf [lindex $best 1] [lindex $best 0]]
    }
  }
  return $added
}

proc report_read_skew {corner} {
  set worst_low 1e9
  set worst_high -1e9
  dict for {key flops} [read_captures] {
    lassign $key macro clock_pin
    set macro_pin [get_pins $macro/$clock_pin]
    if {![buffered_from [[[[ord::get_db_block] findInst $macro] findITerm $clock_pin] getNet] clk_core]} {
      continue
    }
    set macro_at [clock_arrival $macro_pin clk_core $corner]
    foreach flop $flops {
      set offset [expr {[clock_arrival [get_pins [$flop getName]/CLK] clk_core $corner] - $macro_at}]
      set worst_low [expr {min($worst_low, $offset)}]
      set worst_high [expr {max($worst_high, $offset)}]
    }
  }
  puts [format "Read capture flops at %s: %.3f to %.3f ns after their macro" $corner $worst_low $worst_high]
}

switch $::env(CTS_STEP) {
  tree {
    read_stage_corners placed
    set_layer_limits

    # Forwarded clocks
    set fixed_cells {}
    set fixed_nets {}
    foreach port {a b} {
      lassign [build_tx_clock $port] cells nets
      lappend fixed_cells {*}$cells
      lappend fixed_nets {*}$nets
    }

    # Receive clocks
    set muxes [clock_muxes]
    foreach mux $muxes {
      set port [[lindex [[[$mux findITerm A0] getNet] getBTerms] 0] getName]
      if {[regexp {^rx_clk_(\w+)$} $port -> side]} {
        lassign [build_rx_tree $mux ${port}_tree $side] cells nets
        lappend fixed_cells {*}$cells
        lappend fixed_nets $port [[[$mux findITerm X] getNet] getName] {*}$nets
      }
    }

    # Hand-built clock cells stay where they are and as they are.
    global_connect
    detailed_placement
    set block [ord::get_db_block]
    foreach name $fixed_cells {
      [$block findInst $name] setPlacementStatus FIRM
      set_dont_touch [get_cells $name]
    }
    foreach name $fixed_nets {
      set_dont_touch [get_nets $name]
    }
    foreach mux $muxes {
      $mux setPlacementStatus FIRM
    }

    # Trees
    # The muxes are not copied, since their test inputs are open at this point.
    foreach mux $muxes {
      [$mux findITerm A1] disconnect
    }
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
      -buf_list $clock_buffers -apply_ndr none -no_gate_clones
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clock_skew
    report_read_skew slow

    # Read capture skew
    set skew_cells [delay_read_captures]
    foreach name $skew_cells {
      set_dont_touch [get_cells $name]
    }
    detailed_placement
    foreach name $skew_cells {
      [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }

    # Test clock feeds, aimed on the legal placement
    estimate_parasitics -placement
    lassign [feed_clock_muxes $muxes] feed_cells feed_nets
    foreach name $feed_cells {
      set_dont_touch [get_cells $name]
    }
    foreach name $feed_nets {
      set_dont_touch [get_nets $name]
    }
    detailed_placement
    foreach name $feed_cells {
      [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
    estimate_parasitics -placement
    report_read_skew slow
    report_read_skew fast
    report_corners "After the tree"
    report_core_mean "After the tree, functional mode"
    write_stage clocked
  }
  repair {
    read_stage_corners clocked
    set_layer_limits

    # Constraints against the built tree
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_corners "Before repair"
    report_core_mean "Before repair, functional mode"

    widen_sram_hold_margin
    # Setup repair swaps no pins, and so rebuilds no cones of logic. Rebuilt cones came or went
    # with small netlist changes and added up to 2,600 cells to the block (run 020), which
    # closes without them.
    repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $repair_hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_corners "After repair"
    report_read_skew slow
    report_read_skew fast
    report_checks -path_delay max -group_path_count 4 -format end > [file rootname [stage_file cts odb]].setup.ends
    report_checks -path_delay min -group_path_count 4 -format end > [file rootname [stage_file cts odb]].hold.ends

    # Shift-mode hold
    # In scan shift clk_core also clocks the receive and APB domains, and their
    # inputs then need hold against it. The shift constraints are read on top of
    # the functional ones, which redefines clk_core and the case analysis, and
    # only hold is repaired. The routing stages read the functional set afresh.
    # Their repair then took these delay cells down to buf_1 for setup margin,
    # which brought the shift hold misses back, so the cells added here are
    # dont_touch.
    read_sdc [file join $root_dir constraints $design.shift.sdc]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    balance_test_feeds
    report_test_feeds
    report_corners "Shift mode before hold repair"
    set block [ord::get_db_block]
    set existing {}
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $repair_hold_margin
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend added [$inst getName]
      }
    }
    set channel [open [file rootname [stage_file cts odb]].shift_hold.txt w]
    puts $channel [join $added \n]
    close $channel
    puts "Shift mode hold cells kept as they are: [llength $added]"
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_corners "Shift mode after hold repair"
    write_stage cts
  }
}
