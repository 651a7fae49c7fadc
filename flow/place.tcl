# Placement of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "Utilization %.1f%% of the core, cell density %.1f%% of the rows" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / $row_area}]]
}

# Port bands
# A cell belongs to a port when one of its hierarchy levels ends in _a or _b.
# The band of port A runs from the west edge to the image memories, over the
# full height, and port B's is its mirror image. The column between them is
# left to the shared units.
proc port_of_cell {name} {
  foreach level [lrange [split $name {./}] 0 end-1] {
    if {[regexp {_([ab])$} $level -> port]} {
      return $port
    }
  }
  return {}
}

proc port_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMax]
  set east [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::ldi_master} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  return [list \
    a [list [$core xMin] [$core yMin] $west [$core yMax]] \
    b [list $east [$core yMin] [$core xMax] [$core yMax]]]
}

proc report_port_spread {} {
  set members [port_members]
  dict for {port box} [port_bands] {
    lassign $box x1 y1 x2 y2
    set inside 0
    set total 0
    foreach inst [dict get $members $port] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr total
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      }
    }
    if {$total > 0} {
      puts [format "Port %s: %d cells, %.0f%% inside its band" $port $total [expr {100.0 * $inside / $total}]]
    }
  }
}

# Port membership
# Synthesis keeps hierarchical names on registers and macros only, so a gate
# is given to a port when every register, macro and port that it reaches
# through gates in either direction belongs to that port. Clocks, resets and
# nets of more than 32 loads are not followed.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

proc spread_owner {owner_of start bit forward} {
  upvar $owner_of owner
  set work $start
  while {$work ne {}} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {$forward != [$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK RESET_B GATE_N SCE A_CLK B_CLK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 33} {
        continue
      }
      foreach other [$net getITerms] {
        if {$forward == [$other isOutputSignal]} {
          continue
        }
        set cell [$other getInst]
        if {[is_register $cell]} {
          continue
        }
        set mask [expr {[dict exists $owner $cell] ? [dict get $owner $cell] : 0}]
        if {!($mask & $bit)} {
          dict set owner $cell [expr {$mask | $bit}]
          lappend work $cell
        }
      }
    }
  }
}

proc port_members {} {
  set block [ord::get_db_block]
  set bits {a 1 b 2 {} 4}
  set starts {1 {} 2 {} 4 {}}
  set members {a {} b {}}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set port [port_of_cell [$inst getName]]
      dict lappend starts [dict get $bits $port] $inst
      if {$port ne {}} {
        dict lappend members $port $inst
      }
    }
  }
  set owner {}
  dict for {bit start} $starts {
    spread_owner owner $start $bit 1
    spread_owner owner $start $bit 0
  }
  dict for {cell mask} $owner {
    if {$mask == 1} {
      dict lappend members a $cell
    } elseif {$mask == 2} {
      dict lappend members b $cell
    }
  }
  return $members
}

# Regions guide global placement only. They are removed afterwards, so that
# repair buffers, which join no region, are legalized where they are put.
proc guide_port_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set members [port_members]
  set regions {}
  dict for {port box} [port_bands] {
    # The receive front end and FIFO stay near their pins, because every
    # micron between them and the pin column lengthens the receive tree.
    lassign $box x1 y1 x2 y2
    set depth [expr {round($::rx_band_width * $dbu)}]
    set half [expr {round($::rx_band_height * $dbu / 2)}]
    set pin_y [[[lindex [[$block findBTerm rx_clk_$port] getBPins] 0] getBBox] yCenter]
    set low [expr {max($y1, $pin_y - $half)}]
    set high [expr {min($y2, $pin_y + $half)}]
    if {$port eq "a"} {
      set receive_box [list $x1 $low [expr {min($x2, [$core xMin] + $depth)}] $high]
    } else {
      set receive_box [list [expr {max($x1, [$core xMax] - $depth)}] $low $x2 $high]
    }
    set receive [odb::dbRegion_create $block receive_$port]
    $receive setRegionType INCLUSIVE
    odb::dbBox_create $receive {*}$receive_box
    set region [odb::dbRegion_create $block port_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst [dict get $members $port] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp "^u_rx_(fifo_)?$port\\." [$inst getName]]} {
        $receive addInst $inst
      } else {
        $region addInst $inst
      }
    }
    puts "Region receive_$port: [llength [$receive getRegionInsts]] cells, port_$port: [llength [$region getRegionInsts]] cells"
    lappend regions $receive $region
  }
  return $regions
}

proc remove_regions {regions} {
  foreach region $regions {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}

# Macros fixed, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {$faults ne {}} {
    utl::error FLW 40 "Illegal macros: [join $faults {; }]"
  }
}

# Supplies of every cell
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$floating ne {}} {
    utl::error FLW 41 "[llength $floating] supply pins without a net, such as [lrange $floating 0 4]"
  }
}

# Endpoints that no constraint reaches
# Forwarded clock outputs carry a generated clock and are no data endpoints.
# Before the chains are stitched every scan data pin is open, so those may be
# left out; the stitched design is checked in full.
proc check_constraints {report {skip_scan_data 0}} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set open_pins {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^  (\S+)$} $line -> line] || $line in $clock_sources} {
      continue
    }
    if {$skip_scan_data && [string match */SCD $line]} {
      continue
    }
    lappend open_pins $line
  }
  close $channel
  if {$open_pins ne {}} {
    utl::error FLW 42 "[llength $open_pins] endpoints are not constrained, such as [lrange $open_pins 0 4]"
  }
}

# Buffer chains
# Placement repair strings buffers and inverter pairs between a pin and the
# flops that it feeds. A chain is followed only while every cell in it has a
# single load, and it is taken out only with an even number of inverters.
proc chain_to_flops {net} {
  set chain {}
  set inverted 0
  while {1} {
    if {[$net getBTerms] ne {}} {
      return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set flops {}
    foreach load $loads {
      if {[regexp {^sg13g2_(s?df)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        lappend flops [$load getInst]
      }
    }
    if {$flops ne {} && [llength $flops] == [llength $loads]} {
      return [list $flops $chain $inverted]
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set cell [[lindex $loads 0] getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return {}
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    lappend chain $cell
    set net [[$cell findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc remove_chain {chain} {
  foreach cell $chain {
    set nets {}
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach net $nets {
      if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Rows beside a macro
# Rows outside the macro's halo on the side of the given pin, nearest first.
proc rows_beside {macro pin_y} {
  set box [$macro getBBox]
  set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set below [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$below && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$below && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Places in the rows beside a macro
# Flops are taken in order of their pins, and each goes to whichever of the
# nearest four rows leaves it closest to its pin.
proc place_in_rows {rows requests} {
  set site [[[lindex $rows 0] getSite] getWidth]
  set levels {}
  foreach row $rows {
    set y [[$row getBBox] yMin]
    if {![dict exists $levels $y]} {
      dict set levels $y {}
    }
    dict lappend levels $y $row
  }
  set ys [lrange [dict keys $levels] 0 3]
  set next {}
  foreach request [lsort -integer -index 1 $requests] {
    lassign $request flop x
    set width [[$flop getMaster] getWidth]
    set x [expr {$x - $width / 2}]
    set best {}
    foreach y $ys {
      set rise [expr {abs($y - [lindex $ys 0])}]
      set start [expr {[dict exists $next $y] ? max($x, [dict get $next $y]) : $x}]
      foreach row [dict get $levels $y] {
        set box [$row getBBox]
        set x0 [expr {max($start, [$box xMin])}]
        set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x0 + $width > [$box xMax]} {
          continue
        }
        set cost [expr {abs($x0 - $x) + $rise}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $y $row]
        }
        break
      }
    }
    if {$best eq {}} {
      utl::warn FLW 43 "No room beside its macro for [$flop getName]"
      continue
    }
    lassign $best cost x0 y row
    $flop setOrient [$row getOrient]
    $flop setLocation $x0 $y
    $flop setPlacementStatus FIRM
    dict set next $y [expr {$x0 + $width}]
  }
}

# SRAM read capture flops
# The macros' clock-to-output leaves a few hundred picoseconds for the wire,
# so each flop that takes a DOUT bit is joined straight to the pin and placed
# in the first rows outside the macro's halo, across from its pin. They stay
# FIRM from here on.
proc place_read_captures {} {
  set block [ord::get_db_block]
  set count 0
  set removed 0
  set captures {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set requests {}
    set pin_y {}
    foreach iterm [$macro getITerms] {
      if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set found [chain_to_flops $net]
      if {$found eq {}} {
        utl::warn FLW 47 "[$macro getName]/[[$iterm getMTerm] getName] feeds more than flops"
        continue
      }
      lassign $found flops chain inverted
      if {$inverted} {
        utl::warn FLW 44 "[$macro getName]/[[$iterm getMTerm] getName] reaches its flops inverted and keeps its chain"
      } else {
        foreach flop $flops {
          set d [$flop findITerm D]
          $d disconnect
          $d connect $net
        }
        incr removed [llength $chain]
        remove_chain $chain
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach flop $flops {
        lappend requests [list $flop $pin_x]
        lappend captures $flop
      }
    }
    if {$requests eq {}} {
      continue
    }
    place_in_rows [rows_beside $macro $pin_y] $requests
    incr count [llength $requests]
  }
  puts "Read capture flops: $count placed beside their macros, $removed chain cells removed"
  return $captures
}

# Port buffers
# Every port that switches meets a buffer of its own at its pin, and the logic
# stays behind it. Buffer and port net are dont_touch, so that repair neither
# resizes nor removes the buffer and puts nothing between it and the pin.
proc port_buffer_name {port} {
  return port_buffer_[string trim [regsub -all {[^A-Za-z0-9_]+} $port _] _]
}

proc insert_port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [port_buffer_name [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $port_net
  }
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  return $buffer
}

# The buffer goes straight across from its pin, just inside the core, and the
# legalizer then finds it the nearest free site.
proc place_at_pin {cell bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Clock inputs and forwarded clocks are left out, as are inputs that reach
# nothing and outputs held by a tie cell. The tree stage buffers the forwarded
# clocks itself.
proc buffer_port_pins {done} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports || $name in $done} {
      continue
    }
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {$loads == 0} {
        continue
      }
      incr inputs
    } else {
      if {$driver eq {} || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      incr outputs
    }
    place_at_pin [insert_port_buffer $bterm] $bterm
  }
  puts "Port buffers: $inputs inputs and $outputs outputs at their pins, clocks left out: [lsort $clock_ports]"
}

# Transmit flops at the pins
# Synthesis may leave buffers between a tx flop and its pin. They are taken
# out, and the flop drives the pin through its port buffer alone. Flops and
# buffers are placed at the edge beside their pins.
proc place_tx_flops {} {
  set block [ord::get_db_block]
  set count 0
  set ports {}
  foreach port {a b} {
    set requests {}
    foreach name [get_ports [list tx_data_${port}* tx_en_${port} tx_er_${port}]] {
      set bterm [$block findBTerm [get_full_name $name]]
      set net [$bterm getNet]
      set flop {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set flop [$iterm getInst]
        }
      }
      if {$flop eq {}} {
        utl::error FLW 45 "[$bterm getName] has no driver"
      }
      set chain {}
      set inverted 0
      if {![regexp {^sg13g2_(s?df)} [[$flop getMaster] getName]]} {
        lassign [tx_chain_back $flop] flop chain inverted
      }
      if {$flop eq {} || $inverted} {
        utl::error FLW 46 "[$bterm getName] is not driven by a flop through buffers"
      }
      # Other loads of the flop, such as the next scan flop, move to the port net.
      if {$chain ne {}} {
        set q [$flop findITerm Q]
        foreach iterm [[$q getNet] getITerms] {
          if {$iterm ne $q && [$iterm getInst] ne [lindex $chain 0]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        $q disconnect
        remove_chain $chain
        $q connect $net
      }
      # The flop's own net stays as built too. Under the ideal clocks of placement
      # the pins look late by the clock cells still to come, and repair would
      # otherwise put buffers between flop and port buffer to chase that.
      set buffer [insert_port_buffer $bterm]
      [[$buffer findITerm A] getNet] setDoNotTouch 1
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend requests [list $flop [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] $buffer]
      lappend ports [$bterm getName]
      incr count
    }
    tx_flop_columns $requests

    # The scan stitch put each flop's chain buffer beside the flop where global
    # placement had it. It follows the flop to the edge, so that the wire to it
    # stays short and off the pin's timing.
    foreach request $requests {
      set flop [lindex $request 0]
      set box [$flop getBBox]
      foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[string match scan_tap_* [$load getName]]} {
          $load setLocation [$box xMin] [$box yMin]
          $load setPlacementStatus PLACED
        }
      }
    }
  }
  puts "Transmit flops: $count at their pins, each behind a $::port_buffer"
  return $ports
}

proc tx_chain_back {cell} {
  set chain {}
  set inverted 0
  while {![regexp {^sg13g2_(s?df)} [[$cell getMaster] getName]]} {
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return {{} {} 0}
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set chain [linsert $chain 0 $cell]
    set net [[$cell findITerm A] getNet]
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq {} || ($loads != 1 && ![regexp {^sg13g2_(s?df)} [[$driver getMaster] getName]])} {
      return {{} {} 0}
    }
    set cell $driver
  }
  return [list $cell $chain $inverted]
}

# At the core edge facing the pins a column of the port buffers, two to a row,
# then a gap left free for the clock cells that come with the tree, then two
# columns of five flops. Flops and buffers go in pin order.
proc edge_row {rows west target_y} {
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {$west && [$box xMin] != [$core xMin] || !$west && [$box xMax] != [$core xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

proc put_in_row {cell row x} {
  $cell setOrient [$row getOrient]
  $cell setLocation $x [[$row getBBox] yMin]
  $cell setPlacementStatus FIRM
}

proc tx_flop_columns {requests} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  set requests [lsort -integer -index 1 $requests]
  set first [lindex $requests 0]
  set west [expr {[lindex $first 2] < ([$core xMin] + [$core xMax]) / 2}]
  set middle [lindex [lindex $requests [expr {[llength $requests] / 2}]] 1]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set width [[[lindex $first 0] getMaster] getWidth]
  set buffer_width [[[lindex $first 3] getMaster] getWidth]
  set site [[[lindex $rows 0] getSite] getWidth]
  set edge [expr {$::tx_buffer_slots * $buffer_width}]
  set clearance [expr {$edge + ((round(8.0 * [$block getDbUnitsPerMicron]) + $site - 1) / $site) * $site}]
  set half [expr {([llength $requests] + 1) / 2}]
  set buffer_rows [expr {([llength $requests] + $::tx_buffer_slots - 1) / $::tx_buffer_slots}]
  set index 0
  foreach request $requests {
    lassign $request flop pin_y pin_x buffer
    set column [expr {$index / $half}]
    set level [expr {$index % $half - $half / 2}]
    set row [edge_row $rows $west [expr {$middle + $level * $row_height}]]
    set box [$row getBBox]
    if {$west} {
      put_in_row $flop $row [expr {[$box xMin] + $clearance + $column * $width}]
    } else {
      put_in_row $flop $row [expr {[$box xMax] - $clearance - ($column + 1) * $width}]
    }

    set slot [expr {$index % $::tx_buffer_slots}]
    set level [expr {$index / $::tx_buffer_slots - $buffer_rows / 2}]
    set row [edge_row $rows $west [expr {$middle + $level * $row_height}]]
    set box [$row getBBox]
    if {$west} {
      put_in_row $buffer $row [expr {[$box xMin] + $slot * $buffer_width}]
    } else {
      put_in_row $buffer $row [expr {[$box xMax] - ($slot + 1) * $buffer_width}]
    }
    incr index
  }
}

# Each clock gate at the centre of the registers that it clocks, so that its
# enable is timed against an edge near theirs and the gated tree stays short
proc place_clock_gates {} {
  set moved 0
  set distance 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved > 0} {
    puts [format "Clock gates moved to their registers: %d, %.0f um on average" $moved [expr {$distance / $moved}]]
  }
}

# Synthesis buffers
# Synthesis builds buffer trees from the logic alone. They are taken out
# before global placement, which then places the logic alone, and repair
# buffers each net once, where its cells lie. Buffers at ports and behind
# tie cells stay, because the port and scan steps look for them.
proc remove_synthesis_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getBTerms] ne {} || [$output getBTerms] ne {}} {
      continue
    }
    set tied 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend names [$inst getName]
    }
  }
  puts "Synthesis buffers taken out: [llength $names]"
  if {$names ne {}} {
    remove_buffers {*}$names
  }
}

# Tie cells at the SRAMs
# Repair gives every SRAM input that the RTL holds constant (the BIST inputs,
# byte masks and unused address and data bits) a tie cell of its own, about
# 1,300 along the SRAMs' pin edges (run 020). Pins of one macro held at the
# same level share a tie instead: at most tie_share_fanout pins that lie within
# tie_share_span um along the edge, on the tie nearest their middle. Each
# shared net is dont_touch, so that no later repair splits it again.
proc tie_held_pins {macro} {
  set held [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getBTerms] ne {}} {
      continue
    }
    set tie ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      } else {
        incr loads
      }
    }
    if {$tie ne "" && $loads == 1} {
      dict lappend held [[$tie getMaster] getName] [list [[$iterm getBBox] xCenter] $iterm $tie]
    }
  }
  return $held
}

proc merge_tie_group {group} {
  if {[llength $group] < 2} {
    return 0
  }
  set keep [lindex $group [expr {[llength $group] / 2}]]
  set net [[lindex $keep 1] getNet]
  foreach pin $group {
    if {$pin eq $keep} {
      continue
    }
    lassign $pin x iterm tie
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  $net setDoNotTouch 1
  return [expr {[llength $group] - 1}]
}

proc share_macro_ties {} {
  set block [ord::get_db_block]
  set span [expr {round($::tie_share_span * [$block getDbUnitsPerMicron])}]
  set removed 0
  set nets 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    dict for {master pins} [tie_held_pins $macro] {
      set group {}
      foreach pin [lsort -integer -index 0 $pins] {
        if {[llength $group] == $::tie_share_fanout
            || ($group ne {} && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
          set merged [merge_tie_group $group]
          incr removed $merged
          incr nets [expr {$merged > 0}]
          set group {}
        }
        lappend group $pin
      }
      set merged [merge_tie_group $group]
      incr removed $merged
      incr nets [expr {$merged > 0}]
    }
  }
  puts "Tie cells at the SRAMs: $removed taken out, $nets ties now shared"
}

# Reset and scan enable trees
# The resets after their synchronizers and scan_en reach thousands of pins.
# Left to repair, such a net gets buffers strung along its wires, up to 40
# stages deep, and more on those stages against noise. Each of these nets
# gets a tree planned from the placement instead: groups of at most
# tree_fanout pins that lie close, a buffer at the centre of each, level by
# level up to the driver. The tree is dont_touch, so that no repair takes it
# apart. The net from the driver to the top of the tree stays open to
# repair, as do loads of other kinds, which stay on that net.
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set held 0
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tied [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] in $::tree_pins} {
        incr held
      }
    }
    if {!$tied && $held > $::tree_fanout && $held >= 0.9 * $loads} {
      lappend nets $net
    }
  }
  return $nets
}

proc bounds {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Groups of at most tree_fanout items within a half perimeter of span, cut
# along the longer side so that every group but one is full
proc tree_groups {items span} {
  set groups {}
  set work [list $items]
  while {$work ne {}} {
    set work [lassign $work items]
    set count [llength $items]
    lassign [bounds $items] x1 y1 x2 y2
    if {$count <= $::tree_fanout && ($x2 - $x1) + ($y2 - $y1) <= $span} {
      lappend groups $items
      continue
    }
    set axis [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set full [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    if {$full > 1} {
      set cut [expr {(($full + 1) / 2) * $::tree_fanout}]
    } else {
      set cut [expr {($count + 1) / 2}]
    }
    lappend work [lrange $items 0 $cut-1] [lrange $items $cut end]
  }
  return $groups
}

proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# A buffer whose group centre falls on a macro or its halo goes to the
# nearest point outside, so that legalization does not carry it far.
proc clear_of_macros {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc library_figure {master pin property} {
  if {![dict exists $::library_figures $master/$pin/$property]} {
    dict set ::library_figures $master/$pin/$property \
      [get_property [lindex [get_lib_pins */$master/$pin] 0] $property]
  }
  return [dict get $::library_figures $master/$pin/$property]
}

set library_figures {}

# The smallest buffer whose drive, with half the wire's resistance, charges
# the group's pins and wire within tree_stage_rc at the slow corner. The wire
# is taken as 1.5 times the half perimeter.
proc tree_buffer {items half_perimeter} {
  set index [lsearch -exact $::wire_rc signal]
  lassign [lrange $::wire_rc $index+1 $index+2] resistance capacitance
  set length [expr {1.5 * $half_perimeter / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set load [expr {$length * $capacitance * [dict get $::corner_capacitance slow]}]
  foreach item $items {
    set iterm [lindex $item 2]
    set master [[[$iterm getInst] getMaster] getName]
    set load [expr {$load + [library_figure $master [[$iterm getMTerm] getName] capacitance]}]
  }
  foreach master $::tree_buffers {
    set drive [library_figure $master X drive_resistance]
    if {($drive + 0.5 * $length * $resistance) * $load <= $::tree_stage_rc} {
      break
    }
  }
  return $master
}

proc plant_tree {net prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set boxes [macro_boxes]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in $::tree_pins} {
      set box [[$iterm getInst] getBBox]
      lappend items [list [$box xCenter] [$box yCenter] $iterm]
    }
  }

  # Where the pins of a level lie further apart than the span, it is doubled
  # until the level at least halves their count.
  set span [expr {round($::tree_span * [$block getDbUnitsPerMicron])}]
  set buffers {}
  set levels 0
  while {[llength $items] > $::tree_fanout} {
    set groups [tree_groups $items $span]
    while {[llength $groups] > ([llength $items] + 1) / 2} {
      set span [expr {2 * $span}]
      set groups [tree_groups $items $span]
    }
    set next {}
    foreach group $groups {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set x [expr {min(max($x / [llength $group], [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y / [llength $group], [$core yMin]), [$core yMax])}]
      lassign [clear_of_macros $x $y $boxes] x y
      lassign [bounds [concat $group [list [list $x $y]]]] x1 y1 x2 y2
      set master [tree_buffer $group [expr {$x2 - $x1 + $y2 - $y1}]]

      set name ${prefix}_[incr ::tree_buffer_count]
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set items $next
    incr levels
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }

  # A dont_touch cell can no longer be wired, so this comes last.
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "Tree of [$net getName]: [llength $buffers] buffers in $levels levels, [llength $items] on the driver's net"
}

set tree_buffer_count 0

proc plant_trees {} {
  foreach net [tree_nets] {
    set prefix reset_buffer
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        set prefix scan_enable_buffer
        break
      }
    }
    plant_tree $net $prefix
  }
}

switch $::env(PLACE_STEP) {
  global {
    read_stage pdn
    set_layer_limits

    remove_synthesis_buffers

    set regions {}
    if {$port_regions} {
      set regions [guide_port_bands]
    }

    # The placer's own repairs are not kept, because they size and buffer a
    # half-spread placement and the detail step took most of that out again.
    # Timing here only weights the nets.
    global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
    remove_regions $regions
    report_port_spread
    check_macros
    check_supplies
    check_constraints [file rootname [stage_file global odb]].unconstrained.rpt 1
    report_utilization
    write_stage global
  }
  detail {
    read_stage stitched
    set_layer_limits

    # Supplies of the scan cells added by the stitch
    global_connect
    check_constraints [file rootname [stage_file stitched odb]].unconstrained.rpt

    place_read_captures
    place_clock_gates
    buffer_port_pins [place_tx_flops]
    plant_trees

    # Supplies of the port and tree buffers
    global_connect
    estimate_parasitics -placement
    repair_design
    share_macro_ties
    write_stage repaired

    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts "Before timing repair"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 4 -format end > [file rootname [stage_file repaired odb]].ends

    # Setup repair swaps no pins, and so rebuilds no cones of logic. Rebuilt cones came or went
    # with small netlist changes and added up to 2,600 cells to the block (run 020), which
    # closes without them.
    repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
    detailed_placement
    check_placement -verbose
    check_macros
    check_supplies
    report_design_area
    report_utilization
    estimate_parasitics -placement
    puts "After timing repair"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 4 -format end > [file rootname [stage_file placed odb]].ends
    write_stage placed
  }
  picture {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_def [stage_file placed def]
    save_image -resolution 2.5 \
      -display_option {Rows/CoreSite false} \
      -display_option {Layers/Metal1 false} \
      -display_option {Layers/Metal5 false} \
      -display_option {Layers/TopMetal1 false} \
      [file rootname [stage_file placed odb]].png
  }
}
