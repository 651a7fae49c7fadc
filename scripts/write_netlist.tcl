# Verilog netlist of a placed or routed DEF (DEF in, NETLIST out) for the netlist simulations

package require json

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set design [json::json2dict [read [open design.json]]]
foreach macro [dict get $design macros] {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
