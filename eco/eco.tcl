# Release 1.2 on release 1.1's routed database: saturating error counters and
# design revision 2. New cells go into free sites beside the logic that they
# serve, no placed cell moves, and the clock tree, pins and outline stay.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set eco_dir $build_dir/eco
proc eco_file {stage ext} {
  return $::eco_dir/$::design.$stage.$ext
}

# Counters that stop at 0xFFFFFFFF: DROPS_A, DROPS_B, FCS_ERRORS_A, FCS_ERRORS_B
set saturating {2 3 4 5}
set counter_bits 32

# The four cells of the read of ID at word address 0 (addr_q[15:2] zero, a read,
# state DECODE = 2'b01); bits 0 and 1 of ID change from 1 and 0 to 0 and 1.
set id_zero_groups {
  {addr_q[2] addr_q[3] addr_q[4] addr_q[5]}
  {addr_q[6] addr_q[7] addr_q[8] addr_q[9]}
  {addr_q[10] addr_q[11] addr_q[12] addr_q[13]}
  {addr_q[14] addr_q[15] write_q state[1]}
}

# Fillers are taken out this far around each new cell's place, and put back
# wherever no new cell landed.
set free_window {20.0 10.0}

set new_cells {}
set touched_nets {}

proc block {} {
  return [ord::get_db_block]
}

# Registers by their RTL names, without the escapes and the synthesis suffix
proc index_registers {} {
  set ::registers {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      dict set ::registers $register $inst
    }
  }
}

proc register_output {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the database"
  }
  set net [[[dict get $::registers $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "ECO: register $name drives no net"
  }
  return $net
}

proc add_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

proc add_cell {master name connections} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [block] $library_cell $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  lappend ::new_cells $inst
  return $inst
}

# Moves a load pin from its net to a new one, whose wire then starts afresh
proc move_load {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::lost_pin [$old getName] 1
  return $old
}

# Saturating counters
proc add_counter_limit {counter} {
  set prefix u_regs.g_counter\[$counter\]
  set gate [[block] findInst $prefix.u_gate.u_cell]
  if {$gate eq "NULL"} {
    error "ECO: no clock gate for counter $counter"
  }
  set enable_pin [$gate findITerm GATE]

  set groups {}
  for {set group 0} {$group < $::counter_bits / 4} {incr group} {
    set net [add_net eco_count${counter}_group${group}_out]
    set pins [list Y $net]
    foreach pin {A B C D} offset {0 1 2 3} {
      set bit [expr {4 * $group + $offset}]
      lappend pins $pin [register_output $prefix.value\[$bit\]]
    }
    add_cell sg13g2_nand4_1 eco_count${counter}_group$group $pins
    lappend groups $net
  }

  set halves {}
  foreach half {0 1} {
    set net [add_net eco_count${counter}_half${half}_out]
    set pins [list Y $net]
    foreach pin {A B C D} group [lrange $groups [expr {4 * $half}] [expr {4 * $half + 3}]] {
      lappend pins $pin $group
    }
    add_cell sg13g2_nor4_1 eco_count${counter}_half$half $pins
    lappend halves $net
  }

  set room [add_net eco_count${counter}_room_out]
  add_cell sg13g2_nand2_1 eco_count${counter}_room [list A [lindex $halves 0] B [lindex $halves 1] Y $room]

  set enable [add_net eco_count${counter}_enable_out]
  set event [move_load $enable_pin $enable]
  add_cell sg13g2_and2_1 eco_count${counter}_enable [list A $event B $room X $enable]
  puts "ECO: counter $counter enable [$event getName] now passes through eco_count${counter}_enable"
}

# ID revision 2
proc add_id_revision {} {
  set zeros {}
  foreach group $::id_zero_groups index {0 1 2 3} {
    set net [add_net eco_id_zero${index}_out]
    set pins [list Y $net]
    foreach pin {A B C D} register $group {
      lappend pins $pin [register_output u_regs.$register]
    }
    add_cell sg13g2_nor4_1 eco_id_zero$index $pins
    lappend zeros $net
  }

  set address [add_net eco_id_address_out]
  add_cell sg13g2_and4_1 eco_id_address [list A [lindex $zeros 0] B [lindex $zeros 1] \
    C [lindex $zeros 2] D [lindex $zeros 3] X $address]
  set not_read [add_net eco_id_read_n_out]
  add_cell sg13g2_nand2_1 eco_id_read_n [list A $address B [register_output u_regs.state\[0\]] Y $not_read]

  # bit 0 is cleared and bit 1 set on a read of ID
  foreach bit {0 1} master {sg13g2_and2_1 sg13g2_nand2b_1} {
    set flop [dict get $::registers u_regs.cross_rdata\[$bit\]]
    set data [add_net eco_id_bit${bit}_out]
    set old [move_load [$flop findITerm D] $data]
    if {$bit == 0} {
      add_cell $master eco_id_bit$bit [list A $old B $not_read X $data]
    } else {
      add_cell $master eco_id_bit$bit [list A_N $old B $not_read Y $data]
    }
    puts "ECO: ID bit $bit [$old getName] now passes through eco_id_bit$bit"
  }
}

# Where each new cell should go: the mean of the pins on its nets, its own
# cells' places taken from the round before
proc target_places {} {
  foreach inst $::new_cells {
    dict set ::target $inst {}
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::new_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[dict exists $::target $cell]} {
            set place [dict get $::target $cell]
            if {$place eq {}} {
              continue
            }
            lassign $place x y
          } else {
            lassign [$other getAvgXY] found x y
            if {!$found} {
              continue
            }
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {$xs ne {}} {
        dict set ::target $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# New cells into free sites: fillers near their places come out, every other
# cell is locked while the legalizer places the new ones, and the fillers that
# no new cell covers go back under their own names.
proc place_new_cells {} {
  set dbu [[block] getDbUnitsPerMicron]
  lassign $::free_window window_x window_y
  set windows {}
  dict for {inst place} $::target {
    lassign $place x y
    lappend windows [list [expr {$x - round($window_x * $dbu)}] [expr {$y - round($window_y * $dbu)}] \
      [expr {$x + round($window_x * $dbu)}] [expr {$y + round($window_y * $dbu)}]]
  }

  set reach [list [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]] \
    [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]] \
    [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]] \
    [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 3}]]]

  set fillers {}
  set statuses {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::target $inst]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0 && [overlaps $reach {*}$corners]} {
      set inside 0
      foreach window $windows {
        if {[overlaps $window {*}$corners]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
          [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend statuses $inst
    }
  }
  puts "ECO: [llength $fillers] fillers taken out around [llength $::new_cells] new cells"

  dict for {inst place} $::target {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }

  set distance 0.0
  set boxes {}
  dict for {inst place} $::target {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {$distance + (abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts [format "ECO: new cells legalized %.1f um from their places on average" \
    [expr {$distance / [llength $::new_cells]}]]

  set restored 0
  set removed {}
  foreach filler $fillers {
    lassign $filler name master x y orient status
    set library_cell [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$library_cell getWidth]}]
    set y1 [expr {$y + [$library_cell getHeight]}]
    set covered 0
    foreach box $boxes {
      if {[overlaps $box $x $y $x1 $y1]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create [block] $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  puts "ECO: fillers put back $restored, under new cells [llength $removed]: [join $removed {, }]"
  filler_placement -prefix ECO_FILLER_ $::fill_cells
  global_connect
}

proc report_new_paths {tag} {
  foreach {group pattern} {"counter limits" eco_count* "ID revision" eco_id*} {
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      foreach side {max min} {
        puts "$tag, $corner corner, [expr {$side eq {max} ? {setup} : {hold}}] through the $group:"
        report_checks -path_delay $side -through [get_pins -of_objects [get_cells $pattern]] -corner $corner \
          -format full_clock_expanded -fields {fanout cap slew} -digits 3
      }
    }
  }
}

switch $::env(ECO_STEP) {
  edit {
    read_stage_corners final
    set_layer_limits
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    global_route -start_incremental
    index_registers
    set lost_pin {}
    foreach counter $saturating {
      add_counter_limit $counter
    }
    add_id_revision
    puts "ECO: [llength $new_cells] new cells"
    foreach inst $new_cells {
      puts "ECO: new [$inst getName] [[$inst getMaster] getName]"
    }

    target_places
    place_new_cells
    check_placement -verbose

    # Nets that lost a pin keep no stub of the old wire
    foreach name [dict keys $lost_pin] {
      set net [[block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    file mkdir $eco_dir
    write_db [eco_file edited odb]
  }
  route {
    read_corner_libraries
    read_db [eco_file edited odb]
    set_layer_limits
    detailed_route -output_drc [eco_file routed drc.rpt] \
      -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

    # Long new wires can break the antenna rules, so each round of repair is
    # routed again.
    for {set round 1} {$round <= 3} {incr round} {
      set violations [check_antennas]
      puts "ECO: antenna check $round, $violations nets"
      if {$violations == 0} {
        break
      }
      repair_antennas $antenna_cell
      global_connect
      detailed_route -output_drc [eco_file routed drc.rpt] \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    }
    write_db [eco_file routed odb]
  }
  finish {
    read_corner_libraries
    read_db [eco_file routed odb]
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_corner_rc {slow fast}
    set_propagated_clock [all_clocks]
    check_placement -verbose

    write_db [eco_file eco odb]
    write_def [eco_file eco def]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    report_corners "Routed and extracted"
    report_new_paths "ECO, func mode"
    report_checks -path_delay max -group_path_count 4 -format end > [eco_file eco setup.ends]
    report_checks -path_delay min -group_path_count 4 -format end > [eco_file eco hold.ends]
  }
  timing {
    read_corner_libraries
    read_db [eco_file eco odb]
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_corner_rc {slow fast}
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    report_corners "ECO, $::env(MODE) mode, routed and extracted"
    report_new_paths "ECO, $::env(MODE) mode"
  }
  picture {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_def [eco_file eco def]

    # cell outlines alone, the new cells highlighted
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
      if {[string match eco_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set dbu [[block] getDbUnitsPerMicron]
    set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 20}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 20}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 20}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 20}]]
    set options [list -display_option {Rows/CoreSite false} -display_option [list "Instances/Physical/Fill cell" false]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      lappend options -display_option [list Layers/$layer false]
    }
    save_image -area $area -width 1600 {*}$options $eco_dir/$design.eco_region.png
    exit
  }
}
