# Worst setup paths into the clock gates' enables, on a routed database with its extracted parasitics
# The router's timer leaves set_timing_derate without effect here, so these slacks carry no OCV.
# DB, SPEF and SDC come from the environment; the slow corner's libraries from the settings.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_libraries
read_db $::env(DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set enables {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property [get_lib_cells -of_objects $inst] name] eq "sg13g2_slgcp_1"} {
    lappend enables [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
  }
}
puts "Clock gates: [llength $enables]"
if {[llength $enables] == 0} {
  puts "ERROR no clock gate found"
  exit 1
}

set slacks {}
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    puts "ERROR no setup path to [get_full_name $pin]"
    exit 1
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
set slacks [lsort -real -index 0 $slacks]
puts "Worst enable slack [format %.3f [lindex $slacks 0 0]] ns, median [format %.3f [lindex $slacks [expr {[llength $slacks] / 2}] 0]] ns"
foreach entry [lrange $slacks 0 9] {
  puts [format "  %7.3f  %s" {*}$entry]
}
report_checks -path_delay max -to [get_pins [lindex $slacks 0 1]] -fields {slew cap fanout} -digits 3
