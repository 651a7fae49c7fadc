# Cells of a netlist whose outputs drive nothing

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc write_report {lines} {
  set path [env_or REPORT ""]
  if {$path ne ""} {
    set file [open $path w]
    puts $file [join $lines "\n"]
    close $file
  }
}

proc check_unloaded {} {
  set netlist [env_or NETLIST ""]
  set libs [env_or LIBS ""]
  set top [env_or TOP tsn_bridge]
  set allow [env_or ALLOW ""]
  if {$netlist eq "" || $libs eq ""} {
    error "NETLIST and LIBS must be set"
  }
  foreach path [concat $libs [list $netlist]] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  if {![link_design $top]} {
    error "$top does not link"
  }

  # A black box has no pin directions, so its outputs would go unseen
  set cells 0
  set black_boxes {}
  foreach inst [sta::network_leaf_instances] {
    incr cells
    if {[$inst liberty_cell] eq "NULL"} {
      lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] cells without a Liberty model: [join [lrange $black_boxes 0 9] {, }]"
  }

  # Outputs and their loads, by cell
  set outputs {}
  set loaded {}
  foreach pin [get_pins -hierarchical -filter "direction == output || direction == tristate" *] {
    set inst [$pin instance]
    dict incr outputs $inst
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      dict set loaded $inst 1
    }
  }

  set failed {}
  set passed_over {}
  set over_by_master {}
  set failed_by_master {}
  dict for {inst count} $outputs {
    if {[dict exists $loaded $inst]} {
      continue
    }
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    dict incr over_by_master $master 0
    dict incr failed_by_master $master 0
    if {$allow ne "" && [string first $allow $name] == 0} {
      lappend passed_over $name
      dict incr over_by_master $master
    } else {
      lappend failed "$name ($master)"
      dict incr failed_by_master $master
    }
  }

  set lines [list "[file tail $netlist]: $cells cells, [dict size $outputs] with outputs"]
  if {[dict size $over_by_master]} {
    lappend lines [format "%-34s %12s %8s" "cells that drive nothing" "passed over" "failed"]
    foreach master [lsort [dict keys $over_by_master]] {
      lappend lines [format "%-34s %12d %8d" $master [dict get $over_by_master $master] \
        [dict get $failed_by_master $master]]
    }
  }
  if {$allow ne ""} {
    lappend lines "[llength $passed_over] cells named $allow* drive nothing and are passed over, as spare cells\
      drive nothing until a metal-only change connects them"
  }
  if {[llength $failed]} {
    set shown [lrange $failed 0 19]
    if {[llength $failed] > 20} {
      lappend shown "and [expr {[llength $failed] - 20}] more"
    }
    lappend lines "FAIL [file tail $netlist]: [llength $failed] of its cells drive nothing: [join $shown {, }]"
  } else {
    lappend lines "PASS [file tail $netlist]: every cell with outputs drives a load\
      ([expr {[dict size $outputs] - [llength $passed_over]}] cells)"
  }
  puts [join $lines "\n"]
  write_report $lines
  return [llength $failed]
}

if {[catch {check_unloaded} result]} {
  puts "FAIL [file tail [env_or NETLIST netlist]]: the check cannot run: $result"
  write_report [list "FAIL [file tail [env_or NETLIST netlist]]: the check cannot run: $result"]
  exit 2
}
exit [expr {$result ? 1 : 0}]
