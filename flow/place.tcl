# Placement of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

proc set_layer_limits {} {
  set_routing_layers -signal Metal2-[lindex $::signal_layers end]
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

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
  set members [port_members]
  set regions {}
  dict for {port box} [port_bands] {
    set region [odb::dbRegion_create $block port_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst [dict get $members $port] {
      if {![[$inst getMaster] isBlock]} {
        $region addInst $inst
      }
    }
    puts "Region port_$port: [llength [$region getRegionInsts]] cells"
    lappend regions $region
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

switch $::env(PLACE_STEP) {
  global {
    read_stage pdn
    set_layer_limits
    set regions {}
    if {$port_regions} {
      set regions [guide_port_bands]
    }
    global_placement -timing_driven -density $place_density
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
    estimate_parasitics -placement
    repair_design
    write_stage repaired

    detailed_placement
    check_placement -verbose
    check_macros
    check_supplies
    report_design_area
    report_utilization
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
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
