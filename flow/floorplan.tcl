# Floorplan of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

# Netlist and libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set twin [$db findMaster [dict get $scan_flop_map $name]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# The core is sized for the target utilization and the 2:1 aspect, but never
# narrower than the macro rows with their channels, so that a small netlist
# still places. The check script reports the utilization that results.
foreach lib [$db getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set row_height [microns [$core_site getHeight]]
set site_width [microns [$core_site getWidth]]
set egress_size [[$db findMaster $egress_master] getWidth]
set ldi_size [[$db findMaster $ldi_master] getWidth]
set row_span [expr {2 * [microns $egress_size] + [microns $ldi_size] + 4 * $macro_halo}]
set core_needed [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set core_width [expr {sqrt($core_needed / $aspect_ratio)}]
if {$frozen_core_width ne {}} {
  set core_width $frozen_core_width
} elseif {$core_width < $row_span + 2 * $macro_halo} {
  utl::warn FLW 1 "Core widened from [format %.1f $core_width] um to fit the macro rows."
  set core_width [expr {$row_span + 2 * $macro_halo}]
}
set core_llx [snap_up $core_margin $site_width]
set core_lly [snap_up $core_margin $row_height]
set core_width [snap_up $core_width $site_width]
set die_height [expr {($core_width + 2 * $core_llx) * $aspect_ratio}]
set core_height [snap [expr {$die_height - 2 * $core_lly}] $row_height]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_llx}]
set die_ury [expr {$core_ury + $core_lly}]
puts [format "Cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' own grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro roles
proc port_of {inst} {
  foreach part [split [$inst getName] {./}] {
    if {[regexp {(^|_)([ab])$} $part -> _ port]} {
      return $port
    }
  }
  utl::error FLW 2 "No port letter in the name of macro [$inst getName]."
}

proc has_word {inst word} {
  return [regexp "(^|\[./_\])$word\[0-9\]*($|\[./_\])" [$inst getName]]
}

set egress {a {} b {}}
set gcl {a {} b {}}
set ldi {}
foreach inst $macro_insts {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $egress_master && [string match *${egress_unit}* $name]} {
    dict lappend egress [port_of $inst] $inst
  } elseif {$master eq $gcl_master && [string match *${gcl_unit}* $name]} {
    dict lappend gcl [port_of $inst] $inst
  } elseif {$master eq $ldi_master && [string match *${ldi_unit}* $name]} {
    lappend ldi $inst
  } else {
    utl::error FLW 3 "Macro $name ($master) has no place in the floorplan."
  }
}
foreach port {a b} {
  if {[llength [dict get $egress $port]] != 2 || [llength [dict get $gcl $port]] != 1} {
    utl::error FLW 4 "Port $port needs two egress buffers and one gate list."
  }
}
set ldi_in {}
set ldi_out {}
foreach inst $ldi {
  if {[has_word $inst $ldi_in_word]} {
    lappend ldi_in $inst
  } elseif {[has_word $inst $ldi_out_word]} {
    lappend ldi_out $inst
  }
}
if {[llength $ldi_in] != 1 || [llength $ldi_out] != 1} {
  utl::error FLW 5 "Cannot tell the inbound from the outbound image memory."
}

proc sort_by_name {insts} {
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $insts]
}

# Macro placement
# Port A is placed at the west end and port B at the east end as its mirror
# image, so both ports see the same distances to their pins. Every macro has
# its pin edge (the bottom edge in R0) facing the logic. The gate lists are
# not turned, so that their supply pins stay upright like the others'. A band
# of rows between a gate list and the egress buffer above it holds the
# buffer's read capture flops.
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc mirror_x {inst x} {
  set width [microns [[$inst getMaster] getWidth]]
  return [expr {$::core_llx + $::core_urx - $x - $width}]
}

proc mirror_orient {orient} {
  return [dict get {R0 MY MX R180} $orient]
}

set egress_height [microns [[$db findMaster $egress_master] getHeight]]
set gcl_height [microns [[$db findMaster $gcl_master] getHeight]]
set ldi_width [microns $ldi_size]
set ldi_height [microns [[$db findMaster $ldi_master] getHeight]]

lassign [sort_by_name [dict get $egress a]] egress_a0 egress_a1
lassign [sort_by_name [dict get $egress b]] egress_b0 egress_b1
set gcl_a [dict get $gcl a]
set gcl_b [dict get $gcl b]
set gcl_y [expr {$core_ury - $egress_height - 4 * $macro_halo - $gcl_channel - $gcl_height}]

set west_places [list \
  $egress_a0 $core_llx $core_lly MX \
  $egress_a1 $core_llx [expr {$core_ury - $egress_height}] R0 \
  $gcl_a $core_llx $gcl_y R0]
foreach {inst x y orient} $west_places {
  place_at $inst $x $y $orient
}
foreach {inst x y orient} $west_places twin [list $egress_b0 $egress_b1 $gcl_b] {
  place_at $twin [mirror_x $inst $x] $y [mirror_orient $orient]
}

set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set ldi_x [snap [expr {$centre_x - $ldi_width / 2.0}] $site_width]
place_at $ldi_in $ldi_x $core_lly MX
place_at $ldi_out $ldi_x [expr {$core_ury - $ldi_height}] R0

# Keep-outs
# The kit needs no well taps. Global placement does not see cut rows, so the
# halos are placement blockages as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macro_insts {
  set box [$inst getBBox]
  set x1 [expr {max($core_llx, [microns [$box xMin]] - $macro_halo)}]
  set y1 [expr {max($core_lly, [microns [$box yMin]] - $macro_halo)}]
  set x2 [expr {min($core_urx, [microns [$box xMax]] + $macro_halo)}]
  set y2 [expr {min($core_ury, [microns [$box yMax]] + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Pins
# Each group is spread evenly over its stretch of edge, on the tracks of the
# pin layer. Ports B take the same heights as ports A on the opposite edge.
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {$group eq {}} {
      utl::error FLW 6 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge {names edge from to} {
  set count [llength $names]
  set span [expr {$to - $from}]
  set pitch [expr {min($::pin_pitch, $span / ($count + 1))}]
  if {$edge in {left right}} {
    set pitch [expr {max($::track_pitch_y, floor($pitch / $::track_pitch_y) * $::track_pitch_y)}]
  } else {
    set pitch [expr {max($::track_pitch_x, floor($pitch / $::track_pitch_x) * $::track_pitch_x)}]
  }
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    switch $edge {
      left {
        set y [snap $position $::track_pitch_y]
        place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0.5 $y] \
          -pin_size {1.0 0.2} -force_to_die_boundary
      }
      right {
        set y [snap $position $::track_pitch_y]
        place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list [expr {$::die_urx - 0.5}] $y] \
          -pin_size {1.0 0.2} -force_to_die_boundary
      }
      bottom {
        set x [snap $position $::track_pitch_x]
        place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x 0.5] \
          -pin_size {0.2 1.0} -force_to_die_boundary
      }
      top {
        set x [snap $position $::track_pitch_x]
        place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x [expr {$::die_ury - 0.5}]] \
          -pin_size {0.2 1.0} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc port_patterns {port} {
  return [string map [list @ $port] $::port_pins]
}

# PHY ports between the lower egress buffer and the gate list
set port_from [expr {$core_lly + $egress_height + $macro_halo}]
set port_to [expr {$gcl_y - $macro_halo}]
place_edge [expand_ports [port_patterns a]] left $port_from $port_to
place_edge [expand_ports [port_patterns b]] right $port_from $port_to

# Edge gaps either side of the image memories
set gap_west_from [expr {$core_llx + [microns $egress_size]}]
set gap_west_to $ldi_x
set gap_east_from [expr {$ldi_x + $ldi_width}]
set gap_east_to [expr {$core_urx - [microns $egress_size]}]

set north [expand_ports [concat $apb_pins $host_pins]]
set north_split [expr {[llength $north] / 2}]
place_edge [lrange $north 0 [expr {$north_split - 1}]] top $gap_west_from $gap_west_to
place_edge [lrange $north $north_split end] top $gap_east_from $gap_east_to
place_edge [expand_ports $core_pins] bottom $gap_west_from $gap_west_to
place_edge [expand_ports $scan_out_pins] bottom $gap_east_from $gap_east_to

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq {}} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  utl::error FLW 7 "Ports without a pin: $unplaced"
}

write_stage floorplan
