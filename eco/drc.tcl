# Metal-only ECO: the router's own rule check around the touched nets
#
# In the routing session the untouched nets are special wiring, and the
# router does not check a corner of such a fixed shape against a new wire
# (the first ECO left 25 corner-spacing violations that way). On the spliced
# database every net is a routed net again, so the router's checker sees
# them. Every violation that involves a routed net of the round is written
# to eco_drc.txt (LAYER X1 Y1 X2 Y2 TYPE NETS, database units). A corner
# spacing there is first answered by a line-end extension (eco/extend.tcl)
# and checked again; what is then left is answered in the next round, which
# keeps the router out of the spot, ECO_BLOCK_MARGIN wider on each
# side (eco_blocks_new.txt), except on M2 beside the pins, where such a
# keep-out blocked the new net's own pin-access patch in a trial and the
# router stopped; there, when ECO_REROUTE is 1, the other net (not a clock
# net) is routed again with it (eco_reroute_new.txt). That moves VIA12s of
# such a net on its M1 pins, which the frozen M1 check then shows.
# Violations between nets that the round did not route are the base's and
# are only counted.
#   RESULTS_DIR   holds 6_1_fill.odb, eco_route_nets.txt and eco_boxes.txt
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set touched [dict create]
set file [open $::env(RESULTS_DIR)/eco_route_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

set found {}
set base 0
set file [open $::env(RESULTS_DIR)/eco_boxes.txt]
set index 0
while { [gets $file line] >= 0 } {
  set report $::env(REPORTS_DIR)/eco_drc_$index.rpt
  drt::check_drc -box [split $line " "] -output_file $report
  set text [open $report]
  set type ""
  set nets {}
  while { [gets $text entry] >= 0 } {
    if { [regexp {^violation type: (.*)$} $entry -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs: (.*)$} $entry -> sources] } {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if { [string match net:* $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $entry -> x1 y1 x2 y2 layer] } {
      set ours 0
      foreach net $nets {
        if { [dict exists $touched $net] } {
          set ours 1
        }
      }
      if { $ours } {
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $units) } }]
        lappend found [join [list $layer {*}$box [string map {" " _} $type] {*}$nets] " "]
      } else {
        incr base
      }
    }
  }
  close $text
  incr index
}
close $file

set found [lsort -unique $found]
set out [open $::env(RESULTS_DIR)/eco_drc.txt w]
set blocks [open $::env(RESULTS_DIR)/eco_blocks_new.txt w]
set reroute [dict create]
set margin $::env(ECO_BLOCK_MARGIN)
foreach entry $found {
  puts $out $entry
  set nets [lassign [split $entry " "] layer x1 y1 x2 y2 type]
  set others {}
  foreach name $nets {
    set net [$block findNet $name]
    if { ![dict exists $touched $name] && $net != "NULL" && [$net getSigType] != "CLOCK" } {
      lappend others $name
    }
  }
  if { $::env(ECO_REROUTE) && $layer == "M2" && [llength $others] > 0 } {
    foreach name $others {
      dict set reroute $name 1
    }
  } else {
    puts $blocks [join [list $layer [expr { $x1 - $margin }] [expr { $y1 - $margin }] \
                          [expr { $x2 + $margin }] [expr { $y2 + $margin }]] " "]
  }
}
close $out
close $blocks
set out [open $::env(RESULTS_DIR)/eco_reroute_new.txt w]
puts -nonewline $out [join [dict keys $reroute] \n]
close $out
puts "ECO check: [llength $found] violations on the round's nets ([dict size $reroute] base nets to route again),\
  $base between other nets, in $index boxes"
