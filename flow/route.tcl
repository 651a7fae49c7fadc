# Routing of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

# Antenna diodes at the SRAMs
# Every macro input that logic drives, and every gate that a macro drives, gets
# a diode beside it before global routing; the router's antenna repair then
# works on the rest. An input held by a tie cell gets none: the tie's own
# diffusion joins the net on Metal1, and a diode there was later given a tie
# cell of its own by the routed repair, which left 1,262 tie cells that drove
# only a diode (run 020).
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc place_diode {name net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc protect_macro_pins {} {
  set block [ord::get_db_block]
  set count 0
  set tied 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set below [expr {[$pin yCenter] < [$box yCenter]}]
      set y [expr {$below ? [$box yMin] - $halo - 4000 : [$box yMax] + $halo + 200}]
      if {[$iterm isInputSignal]} {
        if {[tie_driven $net]} {
          incr tied
          continue
        }
        place_diode antenna_macro_$count $net [$pin xCenter] $y
        incr count
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          set gate [[$load getInst] getBBox]
          place_diode antenna_macro_$count $net [$gate xMax] [$gate yMin]
          incr count
        }
      }
    }
  }
  puts "Antenna diodes at the macros: $count, and none at $tied macro inputs held by tie cells"
}

# Cells that drive nothing
# Repair can leave a cell whose output reaches no load, such as the inverter
# with an open output in release 1.0. Such cells go, and so do the cells that
# fed only them, and the nets that lost a pin are routed again.
proc unloaded_cells {} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getBTerms] ne {}} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend unloaded $inst
    }
  }
  return $unloaded
}

proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set unloaded [unloaded_cells]
  if {$unloaded eq {}} {
    puts "Cells that drive nothing: none"
    return
  }
  set removed {}
  set touched {}
  global_route -start_incremental
  while {$unloaded ne {}} {
    foreach inst $unloaded {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] ([[$inst getMaster] getName])"
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        } else {
          dict set touched [$net getName] 1
        }
      }
    }
    set unloaded [unloaded_cells]
  }
  puts "Cells that drove nothing, removed: [join $removed {, }]"

  # Wire to a removed pin would be left hanging, so those nets are routed anew.
  set kept {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

switch $::env(ROUTE_STEP) {
  global {
    read_stage_corners cts
    set_layer_limits
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    protect_macro_pins
    global_connect
    detailed_placement
    check_placement -verbose

    # A route with overflow stops here, with the congestion report.
    global_route -congestion_report_file [file rootname [stage_file grouted odb]].congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_corners "At global route"

    repair_antennas $antenna_cell -ratio_margin 30
    global_connect
    check_antennas
    estimate_parasitics -global_routing
    report_corners "After antenna repair"
    report_checks -path_delay max -group_path_count 4 -format end > [file rootname [stage_file grouted odb]].setup.ends
    report_checks -path_delay min -group_path_count 4 -format end > [file rootname [stage_file grouted odb]].hold.ends
    write_stage grouted
  }
  detail {
    read_stage_corners grouted
    set_layer_limits
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    detailed_route -output_drc [file rootname [stage_file routed odb]].drc.rpt \
      -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

    # Hold on extracted wires, with the SRAMs' wider margin as after the tree
    widen_sram_hold_margin
    define_process_corner -ext_model_index 0 X
    repair_routed_timing -rounds 2 -setup_margin $routed_setup_margin -hold_margin $repair_hold_margin \
      -extract_args [list -ext_model_file $rcx_rules]
    remove_unloaded_cells
    detailed_route -check_only -output_drc [file rootname [stage_file routed odb]].drc.rpt
    write_stage routed
  }
  finish {
    read_stage_corners routed
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_stage final

    # Timing on extracted wires, after the final DEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    report_corners "Routed and extracted"
    report_clock_skew
    report_checks -path_delay max -group_path_count 4 -format end > [file rootname [stage_file final odb]].setup.ends
    report_checks -path_delay min -group_path_count 4 -format end > [file rootname [stage_file final odb]].hold.ends
  }
  picture {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_def [stage_file final def]
    save_image -resolution 2.5 \
      -display_option {Rows/CoreSite false} \
      -display_option {Layers/TopMetal1 false} \
      $build_dir/route/$design.routed.png
  }
}
