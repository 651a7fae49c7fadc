# Spare-cell clusters on the routed block, for later
# metal-only changes, at the sites of eco/spare_sites.tsv. No placed cell moves,
# and the clock tree, pins and outline stay.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set route_dir $build_dir/route
set spares_dir $build_dir/spares
set sites_file [file join [file dirname [file normalize [info script]]] spare_sites.tsv]
proc spares_file {stage ext} {
  return $::spares_dir/$::design.$stage.$ext
}

proc block {} {
  return [ord::get_db_block]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc read_sites {} {
  set ::site_cells {}
  set ::site_pins {}
  set ::site_wires {}
  set ::clusters {}
  set file [open $::sites_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set words [split $line "\t"]
    switch [lindex $words 0] {
      cell {lappend ::site_cells [lrange $words 1 end]}
      pin {lappend ::site_pins [lrange $words 1 end]}
      wire {lappend ::site_wires [lrange $words 1 end]}
      cluster {lappend ::clusters [lrange $words 1 end]}
      default {error "SPARES: unread line in $::sites_file: $line"}
    }
  }
  close $file
  if {$::site_cells eq {} || $::site_pins eq {}} {
    error "SPARES: $::sites_file holds no cells"
  }
}

# Spare cells at their sites; fillers under them come out, and the gaps that
# those leave are filled again.
proc add_spares {} {
  set boxes {}
  set ::spares {}
  foreach cell $::site_cells {
    lassign $cell name master x y orient
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
      error "SPARES: no cell $master"
    }
    if {[[block] findInst $name] ne "NULL"} {
      error "SPARES: $name exists already"
    }
    set inst [odb::dbInst_create [block] $library_cell $name]
    $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spares $inst
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set removed 0
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $boxes [$box yMin]]} {
      continue
    }
    foreach spare [dict get $boxes [$box yMin]] {
      if {[overlaps $spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set before [llength [[block] getInsts]]
  filler_placement -prefix SPARE_FILLER_ $::fill_cells
  set refilled [expr {[llength [[block] getInsts]] - $before}]
  puts "SPARES: [llength $::spares] cells added in [llength $::clusters] clusters, $removed fillers taken out, $refilled put in the gaps"
}

# Every input on a tie cell of its own cluster; outputs stay open
proc tie_inputs {} {
  set nets {}
  foreach pin $::site_pins {
    lassign $pin name terminal tie
    if {![dict exists $nets $tie]} {
      set net [odb::dbNet_create [block] ${tie}_low]
      [[[block] findInst $tie] findITerm L_LO] connect $net
      dict set nets $tie $net
    }
    set iterm [[[block] findInst $name] findITerm $terminal]
    if {$iterm eq "NULL"} {
      error "SPARES: $name has no pin $terminal"
    }
    $iterm connect [dict get $nets $tie]
  }
  foreach inst $::spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "SPARES: [$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
  }
  lappend ::tie_nets {*}[dict values $nets]
  puts "SPARES: [dict size $nets] tie nets, [llength $::site_pins] inputs tied low"
}

# Each clock gate on its clk_core leaf, and the spare flops on their gate
proc clock_spares {} {
  set ::tie_nets {}
  set leaves 0
  foreach wire $::site_wires {
    set name [lindex $wire 0]
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $name]
      lappend ::tie_nets $net
    } else {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads >= 8} {
        error "SPARES: leaf $name has $loads loads already"
      }
      incr leaves
    }
    foreach {cell terminal} [lrange $wire 1 end] {
      set iterm [[[block] findInst $cell] findITerm $terminal]
      if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "SPARES: $cell/$terminal is missing or connected already"
      }
      $iterm connect $net
    }
  }
  puts "SPARES: $leaves clock gates on clock-tree leaves, [expr {[llength $::site_wires] - $leaves}] gated clocks to the spare flops"
}

# dont_touch comes last: a marked cell or net takes no new connection, and
# global_connect passes over it.
proc hold_spares {} {
  foreach inst $::spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "SPARES: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net $::tie_nets {
    $net setDoNotTouch 1
  }
}

proc report_checks_all {tag} {
  report_corners $tag
  report_checks -path_delay max -group_path_count 4 -format end
  report_checks -path_delay min -group_path_count 4 -format end
}

switch $::env(SPARES_STEP) {
  edit {
    read_corner_libraries
    read_db $route_dir/$design.final.odb
    set_layer_limits
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_corner_rc {slow fast}
    set_propagated_clock [all_clocks]

    global_route -start_incremental
    read_sites
    add_spares
    clock_spares
    tie_inputs
    global_connect
    hold_spares
    check_placement -verbose
    global_route -end_incremental
    file mkdir $spares_dir
    write_db [spares_file edited odb]
  }
  route {
    read_corner_libraries
    read_db [spares_file edited odb]
    set_layer_limits
    detailed_route -output_drc [spares_file routed drc.rpt] \
      -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

    # Diodes need free sites: the fillers come out around a repair, and every
    # placed cell is locked, so that only the diodes are legalized.
    for {set round 1} {$round <= 3} {incr round} {
      set violations [check_antennas]
      puts "SPARES: antenna check $round, $violations nets"
      if {$violations == 0} {
        break
      }
      remove_fillers
      set locked {}
      foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      repair_antennas $antenna_cell
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      filler_placement -prefix SPARE_FILLER_ $fill_cells
      global_connect
      detailed_route -output_drc [spares_file routed drc.rpt] \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    }
    if {[check_antennas] != 0} {
      error "SPARES: antenna violations are left after three rounds of repair"
    }
    write_db [spares_file routed odb]
  }
  finish {
    read_corner_libraries
    read_db [spares_file routed odb]
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_corner_rc {slow fast}
    set_propagated_clock [all_clocks]
    check_placement -verbose

    write_db [spares_file spares odb]
    write_def [spares_file spares def]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    report_checks_all "Routed and extracted"
  }
  timing {
    read_corner_libraries
    read_db [spares_file spares odb]
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_corner_rc {slow fast}
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    report_checks_all "Routed and extracted, $::env(MODE) mode"
  }
  picture {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_def [spares_file spares def]

    # the whole block, cell outlines alone, spare cells highlighted
    foreach inst [[block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
      }
    }
    set options [list -display_option {Rows/CoreSite false} -display_option [list "Instances/Physical/Fill cell" false]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      lappend options -display_option [list Layers/$layer false]
    }
    set dbu [[block] getDbUnitsPerMicron]
    set die [[block] getDieArea]
    set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    save_image -area $area -width 2400 {*}$options $spares_dir/$design.spares.png
    exit
  }
}
