# Metal-only ECO, step 3 of 3: the routed wires into the patched database
#
# Reads the patched database of step 1 and encodes each touched net's wiring
# from the routing session (def_wires.py wires on its DEF), as read_def would.
# Every other net keeps the base's wires. Writes the ECO's 6_1_fill.odb, from
# which the flow's final report and GDS go on.
#   RESULTS_DIR   holds eco_patched.odb and eco_wires.txt
read_db $::env(RESULTS_DIR)/eco_patched.odb
set block [ord::get_db_block]
set tech [[$block getDb] getTech]

# Base nets that a check round sent back to the router, whose base wires
# give way to the new ones
set reroute [dict create]
if { [file exists $::env(RESULTS_DIR)/eco_reroute.txt] } {
  set file [open $::env(RESULTS_DIR)/eco_reroute.txt]
  foreach name [split [string trim [read $file]] \n] {
    if { $name != "" } {
      dict set reroute $name 1
    }
  }
  close $file
}

proc eco_find_via { block tech name } {
  set via [$tech findVia $name]
  if { $via != "NULL" } {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return [list block $via]
  }
  utl::error FLW 781 "via $name of the routing session is not in the database"
}

set file [open $::env(RESULTS_DIR)/eco_wires.txt]
set nets 0
set steps 0
set encoder ""
while { [gets $file line] >= 0 } {
  # split, not list reading, keeps the backslashes of escaped names
  set rest [lassign [split $line " "] kind]
  switch $kind {
    net {
      set net [$block findNet [lindex $rest 0]]
      if { $net == "NULL" } {
        utl::error FLW 782 "net [lindex $rest 0] of the routing session is not in the database"
      }
      if { [$net getWire] != "NULL" } {
        if { ![dict exists $reroute [lindex $rest 0]] } {
          utl::error FLW 783 "net [lindex $rest 0] already has wires"
        }
        odb::dbWire_destroy [$net getWire]
      }
      set encoder ""
      incr nets
    }
    path {
      if { $encoder == "" } {
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
      }
      set layer [$tech findLayer [lindex $rest 0]]
      if { $layer == "NULL" } {
        utl::error FLW 784 "no layer [lindex $rest 0]"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint {*}$rest
    }
    via {
      lassign [eco_find_via $block $tech [lindex $rest 0]] via_kind via
      if { $via_kind == "tech" } {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}$rest
    }
    end {
      if { $encoder != "" } {
        $encoder end
        set encoder ""
      }
      continue
    }
    default {
      utl::error FLW 785 "eco_wires.txt: cannot read '$line'"
    }
  }
  incr steps
}
close $file
puts "ECO splice: $nets nets, $steps routing steps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/eco_spliced.def
