# Metal-only ECO, step 2 of 3: routing the touched nets alone
#
# A scratch session on the patched DEF (the held-nets method): every net that
# the patch did not touch keeps its wires as special wiring, which the
# routers take as fixed and never rip up, so that only the touched nets are
# routed. Their wiring goes back into the database in step 3.
#   RESULTS_DIR   holds eco_patched.def, eco_route_nets.txt (the touched
#                 nets, and base nets that an earlier round's check sends
#                 back to the router, listed in eco_reroute.txt), and
#                 eco_rects.txt (the held nets' RECT patches, from
#                 def_wires.py rects)
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] wires.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_patched.def
set block [ord::get_db_block]

proc eco_read_names { path } {
  set names [dict create]
  if { [file exists $path] } {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
      if { $name != "" } {
        dict set names $name 1
      }
    }
    close $file
  }
  return $names
}
set touched [eco_read_names $::env(RESULTS_DIR)/eco_route_nets.txt]
set reroute [eco_read_names $::env(RESULTS_DIR)/eco_reroute.txt]
# A base net sent back to the router loses its wires here only
dict for {name _} $reroute {
  set net [$block findNet $name]
  if { $net == "NULL" || ![dict exists $touched $name] } {
    utl::error FLW 787 "base net $name to reroute is not in the route list"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# The held nets' RECT patches, which the wire's path shapes leave out
set rects [dict create]
set file [open $::env(RESULTS_DIR)/eco_rects.txt]
while { [gets $file line] >= 0 } {
  # split, not list reading, keeps the backslashes of escaped names
  lassign [split $line " "] name layer x1 y1 x2 y2
  dict lappend rects $name [list $layer $x1 $y1 $x2 $y2]
}
close $file

set tech [[$block getDb] getTech]

# Keep-outs at the violations that the router's check found on touched nets
# in an earlier round (eco/drc.tcl), widened by the make step; the router
# keeps its spacing from them as from any fixed shape
set blocks 0
if { [file exists $::env(RESULTS_DIR)/eco_blocks.txt] } {
  set file [open $::env(RESULTS_DIR)/eco_blocks.txt]
  while { [gets $file line] >= 0 } {
    lassign [split $line " "] layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr blocks
  }
  close $file
}

set held 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $touched $name] } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted $name
    }
    continue
  }
  incr shapes [eco_hold_net $net]
  if { [dict exists $rects $name] } {
    set swire [lindex [$net getSWires] 0]
    foreach rect [dict get $rects $name] {
      lassign $rect layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
    dict unset rects $name
  }
  incr held
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 777 "[llength $unrouted] untouched nets of the base have no wires, such as [lindex $unrouted 0]"
}
if { [dict size $rects] > 0 } {
  utl::error FLW 778 "RECT patches of [dict size $rects] nets found no held net, such as [lindex [dict keys $rects] 0]"
}
foreach name [dict keys $touched] {
  if { [[$block findNet $name] getWire] != "NULL" } {
    utl::error FLW 779 "touched net $name still has wires"
  }
}
puts "ECO route: $held nets held as special wiring ($shapes shapes), [dict size $touched] touched nets to route, $blocks keep-outs"

# The flow's routing layers and adjustments, then its detailed route
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# The router writes each violation that it leaves into the report. Such a
# violation lies on a routed net's wire, so the round's own check on the
# spliced database (eco/drc.tcl) finds it again and answers it in the next
# round, and the ECO stops if one is left after the last round. (On the
# release base a held M2 wire over a spare's pin left one short with a new
# net, which only routing that held net again can clear.)
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $violations > 0 } {
  utl::warn FLW 786 "the ECO's detailed route left $violations violations (eco_route_drc.rpt); the round's check answers them"
}
foreach name [dict keys $touched] {
  if { [[$block findNet $name] getWire] == "NULL" } {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 780 "touched net $name was not routed"
    }
  }
}
write_def $::env(RESULTS_DIR)/eco_routed.def
