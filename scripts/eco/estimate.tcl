# Timing estimate of a netlist patch before any routing
#
# On the patched database (eco/apply.tcl), every net that the patch leaves
# alone gets the base's sign-off parasitics, and every touched net a
# placement estimate whose wire resistance and capacitance are scaled.
# Setup is reported with EST_SCALE and hold with EST_HOLD_SCALE, so that
# each side takes the bound that is pessimistic for it: heavy wires for
# setup, light wires for hold. 1.2 matched the first patch's routed setup
# at its worst endpoints within 16 ps. 0.8 matched the second patch's
# routed `apr_last` hold within 2 ps at SS and FF, where 1.2 read 29 and
# 20 ps optimistic, since the router's wires on that path carried less
# capacitance than the placement estimate. Prints the worst setup and hold
# of the whole top, the worst paths through the touched nets, and the
# largest slews on them. An estimate to choose spares by, not a check: the
# ECO's sign-off judges the routed result.
#   EST_DB      the patched database
#   EST_SPEF    the base's sign-off SPEF without the touched nets
#               (scripts/eco/filter_spef.py)
#   EST_CORNER  SS or FF; EST_LANE_LIB the lane's view at that corner
#   EST_NETS    the touched nets (eco_nets.txt)
set corner $::env(EST_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(EST_LANE_LIB)
read_db $::env(EST_DB)

# The platform's own wire values (its setRC.tcl), the signal wires' scaled
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $file]
close $file
if { ![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rc -> resistance capacitance]
     || ![regexp -line {^set_wire_rc -clock .*$} $rc clock_rc] } {
  puts "ESTIMATE: the platform's set_wire_rc lines could not be read"
  exit 1
}
eval $clock_rc

# Touched nets estimated, every other net from the base's SPEF
proc estimate_wires { scale } {
  global resistance capacitance
  set_wire_rc -signal -resistance [expr { $resistance * $scale }] -capacitance [expr { $capacitance * $scale }]
  estimate_parasitics -placement
  read_spef $::env(EST_SPEF)
}
estimate_wires $::env(EST_SCALE)

set ::env(TEQ_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(EST_SDC)
set_propagated_clock [all_clocks]

set touched {}
set file [open $::env(EST_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    set net [get_nets -quiet [string map {\\ ""} $name]]
  }
  if { $net == "" } {
    puts "ESTIMATE: no net $name"
    exit 1
  }
  lappend touched $net
}
close $file

# Worst path through a touched net, slack in the library's time unit (ps)
proc report_worst { corner delay touched } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $touched -group_path_count 1000 -endpoint_path_count 1] {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  puts "ESTIMATE $corner: worst [dict get {max setup min hold} $delay] through a touched net\
    [format %.1f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]]"
}

# Setup and slews, touched wires at EST_SCALE
puts "ESTIMATE $corner: worst setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps\
  over the whole top, touched wires scaled by $::env(EST_SCALE)"
puts "ESTIMATE $corner: paths through the [llength $touched] touched nets"
report_checks -path_delay max -through $touched -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $touched -fields {cap slew} -digits 1
report_worst $corner max $touched

set slews {}
foreach pin [get_pins -of_objects $touched] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts "ESTIMATE $corner: slew [format %.1f [lindex $entry 0]] ps at [lindex $entry 1]"
}

# Hold, touched wires at EST_HOLD_SCALE
estimate_wires $::env(EST_HOLD_SCALE)
puts "ESTIMATE $corner: worst hold [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps\
  over the whole top, touched wires scaled by $::env(EST_HOLD_SCALE)"
report_checks -path_delay min -through $touched -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $touched -fields {cap slew} -digits 1
report_worst $corner min $touched
