# Failing setup endpoints of a stage, grouped by register or port name
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ENDPOINT_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built [expr { $stage ni {3_place} }]
read_sdc $::env(FLOW_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5
if { $stage in {3_place 4_cts} } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub -all {\[\d+\]} $pin {[*]} key
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 0.0]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr { min($worst, [get_property $path slack]) }]]
}
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  puts [format "GROUP %-60s %5d %8.1f" $key $count $worst]
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
