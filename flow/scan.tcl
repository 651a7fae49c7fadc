# Scan flops and chains

source [file join [file dirname [info script]] settings.tcl]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Flop swap
proc replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $master]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_flop_map $master]]

    # The scan twin has more pins than the flop, so the instance is made anew
    # under the same name with the same connections.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr count
  }
  puts "Scan flops: $count"
  if {$count == 0} {
    utl::error FLW 20 "No flop was swapped for a scan flop."
  }
}

# Clock tree of a flop
# The clock pin is traced back through buffers, inverters, clock gates and the
# functional input of clock muxes to a port. An odd number of inverters marks a
# falling-edge flop, which counts as a tree of its own.
proc clock_tree_of {inst} {
  set net [net_of $inst CLK]
  set falling 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root [$net getName]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
      set net [net_of $cell A]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [net_of $cell A]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [net_of $cell A0]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [net_of $cell CLK]
    } else {
      set root [$cell getName]
      break
    }
  }
  if {$falling} {
    return $root/falling
  }
  return $root
}

# First stage of a synchronizer
# A flop whose single load is the D pin of a flop on the same tree, and whose
# own D comes from another tree or a tie cell.
proc is_sync_first {inst tree_of} {
  set q [net_of $inst Q]
  if {$q eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$q getBTerms]] != 0} {
    return 0
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $tree_of $next]} {
    return 0
  }
  if {[dict get $tree_of $next] ne [dict get $tree_of $inst]} {
    return 0
  }
  set d [net_of $inst D]
  if {$d eq "NULL"} {
    return 0
  }
  set driver [driver_of $d]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $tree_of $source] && [dict get $tree_of $source] ne [dict get $tree_of $inst]} {
    return 1
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order: bands across the flops' bounding box, alternately left to
# right and right to left, with a band count that balances the two lengths.
proc snake_order {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set bands [expr {max(1, int(round(sqrt([llength $insts] * $height / (3.0 * $width)))))}]
  set band_height [expr {$height / $bands + 1}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set band [expr {int(($y - $bottom) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "The design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# A tie cell or net left without loads
proc remove_if_unused {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[$net getBTerms] ne {}} {
    return
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $net
}

proc place_beside {cell anchor} {
  set box [$anchor getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}

# Chain stitching
proc stitch_chains {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_masters [dict values $::scan_flop_map]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }

  set tree_of {}
  set trees {}
  foreach inst $flops {
    set tree [clock_tree_of $inst]
    dict set tree_of $inst $tree
    dict lappend trees $tree $inst
  }

  # The smaller trees are set into the largest one at even spacing, so every
  # change of tree is a hop to or from clk_core. Functional mode bounds those
  # crossings already, and no chain hops straight between two foreign clocks.
  set sizes {}
  dict for {tree members} $trees {
    lappend sizes [list $tree [llength $members]]
    puts "Clock tree $tree: [llength $members] scan flops"
  }
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  set main [snake_order [dict get $trees [lindex $sizes 0 0]]]
  set guests [lrange $sizes 1 end]
  set order {}
  set start 0
  set slots [expr {[llength $guests] + 1}]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set end [expr {($slot + 1) * [llength $main] / $slots}]
    lappend order {*}[lrange $main $start [expr {$end - 1}]]
    set start $end
    if {$slot < [llength $guests]} {
      lappend order {*}[snake_order [dict get $trees [lindex $guests $slot 0]]]
    }
  }

  # A synchronizer's second stage follows its first one in the chain, so that
  # the first stage feeds nothing but its own second stage.
  set seconds {}
  foreach inst $order {
    if {[is_sync_first $inst $tree_of]} {
      foreach iterm [[net_of $inst Q] getITerms] {
        if {[$iterm isInputSignal]} {
          dict set seconds $inst [$iterm getInst]
        }
      }
    }
  }
  set moved {}
  foreach second [dict values $seconds] {
    dict set moved $second 1
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $moved $inst]} {
      continue
    }
    lappend paired $inst
    if {[dict exists $seconds $inst]} {
      lappend paired [dict get $seconds $inst]
    }
  }
  set order $paired

  # Every chain starts and ends on a clk_core flop, and ends on no
  # synchronizer's first stage, because scan_in and scan_out are timed against
  # clk_core and a foreign or first-stage flop there would be a crossing in
  # functional mode.
  set main_tree [lindex $sizes 0 0]
  set ends {}
  set total [llength $order]
  set from 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set target [expr {($chain + 1) * $total / $::scan_chains - 1}]
    set to $target
    for {set step 0} {$step < $total} {incr step} {
      foreach candidate [list [expr {$target - $step}] [expr {$target + $step}]] {
        set next [expr {$candidate + 1}]
        if {$candidate > $from && $candidate < $total
            && [dict get $tree_of [lindex $order $candidate]] eq $main_tree
            && ![dict exists $seconds [lindex $order $candidate]]
            && ($next >= $total || [dict get $tree_of [lindex $order $next]] eq $main_tree)} {
          set to $candidate
          break
        }
      }
      set next [expr {$to + 1}]
      if {$to != $target || ([dict get $tree_of [lindex $order $to]] eq $main_tree
          && ![dict exists $seconds [lindex $order $to]]
          && ($next >= $total || [dict get $tree_of [lindex $order $next]] eq $main_tree))} {
        break
      }
    }
    if {$chain == $::scan_chains - 1} {
      set to [expr {$total - 1}]
    }
    lappend ends [list $from $to]
    set from [expr {$to + 1}]
  }

  set chain_count $::scan_chains
  set first_stages 0
  set lockups 0
  set latch_master [$db findMaster $::scan_lockup_latch]
  set tie_master [$db findMaster $::scan_tie_high]
  set buffer_master [$db findMaster $::scan_out_buffer]
  set out [open $report w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ends $chain] from to
    set members [lrange $order $from $to]

    # A chain must not end on a synchronizer's first stage: move the
    # nearest other flop of the same tree to the end instead.
    set last [expr {[llength $members] - 1}]
    if {[is_sync_first [lindex $members end] $tree_of]} {
      incr first_stages
      set tree [dict get $tree_of [lindex $members end]]
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set other [lindex $members $index]
        if {[dict get $tree_of $other] eq $tree && ![is_sync_first $other $tree_of]} {
          set members [lreplace $members $index $index [lindex $members end]]
          set members [lreplace $members end end $other]
          break
        }
      }
      if {[is_sync_first [lindex $members end] $tree_of]} {
        utl::error FLW 22 "Chain $chain ends on a synchronizer and no flop can take its place."
      }
    }

    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    set previous NULL
    set data [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      if {$previous ne "NULL" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
        # Lockup latch, open while the launching clock is low, so the next
        # tree captures a half cycle later whatever the skew between them.
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set high [odb::dbNet_create $block ${name}_high]
        set held [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [net_of $previous CLK]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm Q] connect $held
        place_beside $latch $previous
        place_beside $tie $previous
        set data $held
        puts $out "  lockup $name"
        incr lockups
      }
      [$inst findITerm SCD] connect $data
      puts $out "  [$inst getName] [dict get $tree_of $inst]"
      set data [net_of $inst Q]
      if {$data eq "NULL"} {
        set data [odb::dbNet_create $block scan_q_[$inst getId]]
        [$inst findITerm Q] connect $data
      }

      # A transmit flop's net to its pin is held as built from placement on,
      # so repair cannot buffer it. The chain leaves such a flop through a
      # buffer beside it, to keep the wire to the next scan input off the
      # pin's timing.
      set transmit 0
      foreach bterm [$data getBTerms] {
        if {[string match tx_* [$bterm getName]]} {
          set transmit 1
        }
      }
      if {$transmit} {
        set tap [odb::dbInst_create $block $buffer_master scan_tap_[$inst getId]]
        set tapped [odb::dbNet_create $block scan_tap_[$inst getId]_net]
        [$tap findITerm A] connect $data
        [$tap findITerm X] connect $tapped
        place_beside $tap $inst
        set data $tapped
      }
      set previous $inst
    }

    # The port was tied low in the netlist. A buffer that drove it from the
    # tie cell now takes the last flop, otherwise a new one is added.
    set port_net [scan_port_net $block "scan_out\[$chain\]"]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set constant [net_of $buffer A]
      [$buffer findITerm A] disconnect
      remove_if_unused $constant
    } else {
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [net_of $tie [[$driver getMTerm] getName]] eq "NULL"} {
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$buffer findITerm X] connect $port_net
    }
    [$buffer findITerm A] connect $data
    place_beside $buffer $previous
  }
  close $out
  puts "Scan chains: $chain_count, $total flops, $lockups lockup latches, $first_stages chain ends moved off a synchronizer"
}

switch $::env(SCAN_STEP) {
  replace {
    read_stage floorplan
    replace_flops
    write_stage scan
  }
  stitch {
    read_stage global
    stitch_chains [file rootname [stage_file stitched odb]].chains.txt
    write_stage stitched
  }
}
