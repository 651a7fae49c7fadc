# Power grid of tsn_bridge

source [file join [file dirname [info script]] settings.tcl]

read_stage scan

# Supply connections
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cell grid
# TopMetal2 stays free for the chip, so the TopMetal1 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# horizontal Metal5 straps cross them and reach up to the TopMetal1 straps.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && [string match RM_IHPSG13_* $master] && $master ni $sram_cells} {
    lappend sram_cells $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen

# Every supply pin on the grid
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$floating ne {}} {
  utl::error FLW 30 "Supply pins without a net: [lrange $floating 0 9]"
}

write_stage pdn
