# Worst slack of every endpoint, setup and hold at both corners, of one
# routed database in one mode; compare_endpoints.py reads the reports.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

read_corner_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_corner_rc {slow fast}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rcx_rules

foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 200000 -endpoint_path_count 1 \
      -format end -digits 4 > $::env(OUT).$corner.$side.txt
  }
}
