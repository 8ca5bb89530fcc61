# Repeaters on the scan_out returns of the far lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc only_load { net driver } {
  set loads [concat [lsearch -all -inline -not -exact [$net getITerms] $driver] [$net getBTerms]]
  if { [llength $loads] != 1 } {
    utl::error FLW 745 "[$net getName] has [llength $loads] loads, where a scan_out return has one"
  }
  return [lindex $loads 0]
}

# Point at a distance along a path of corners
proc point_along { corners distance } {
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $length } {
      set share [expr { $length ? double($distance) / $length : 0 }]
      return [list [expr { round($x0 + ($x1 - $x0) * $share) }] [expr { round($y0 + ($y1 - $y0) * $share) }]]
    }
    set distance [expr { $distance - $length }]
  }
  return [lindex $corners end]
}

# Return paths
# Timing-driven global placement has already buffered each return as it saw
# fit, and the last of its buffers need not be near the port. The path is
# followed from the lane pin through those buffers to the port at the west
# edge, and they are all taken out.
set returns {}
set removed 0
foreach lane $::env(SCAN_REPEATER_LANES) {
  set inst [$block findInst $lane]
  if { $inst == "NULL" } {
    utl::error FLW 744 "no lane instance $lane"
  }
  foreach pin [$inst getITerms] {
    if { ![string match scan_out* [[$pin getMTerm] getName]] || [$pin getNet] == "NULL" } {
      continue
    }
    set pin_name $lane/[[$pin getMTerm] getName]
    set net [$pin getNet]
    set driver $pin
    set buffers {}
    while { ![llength [$net getBTerms]] } {
      set buffer [[only_load $net $driver] getInst]
      if { ![get_property [get_cells [$buffer getName]] is_buffer] } {
        utl::error FLW 747 "$pin_name passes through [$buffer getName], which is no buffer"
      }
      lappend buffers $buffer
      set driver [$buffer findITerm Y]
      set net [$driver getNet]
    }
    set port [only_load $net $driver]
    if { ![llength $buffers] } {
      utl::error FLW 746 "$pin_name drives [$port getName] without a buffer"
    }

    # The port keeps its net
    $driver disconnect
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
    }
    incr removed [llength $buffers]
    lappend returns [list $inst $pin $pin_name $port]
  }
}
if { ![llength $returns] } {
  utl::error FLW 748 "no scan_out nets on $::env(SCAN_REPEATER_LANES)"
}

# Rows of the spine, below the lanes
set lane_bottom [[[lindex [lindex $returns 0] 0] getBBox] yMin]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $lane_bottom } {
    set spine_top [expr { max($spine_top, [$box yMin]) }]
  }
}
set spine_rows [expr { ($spine_top - [$core yMin]) / $row_height + 1 }]

# Repeater chains
# Each return runs west along a row of its own in the spine, the rows
# spread evenly over the spine so that the repeaters of parallel returns do
# not pile up. The lane's scan_out driver is weak (about 7 ps of slew per fF
# at SS), so the first repeater sits right under the pin and the lane
# drives only the drop into the spine. The last one drives the port.
set master [[ord::get_db] findMaster $::env(SCAN_REPEATER_CELL)]
set width [$master getWidth]
lassign $::env(SCAN_REPEATER_SPACING) shortest longest
set chains {}
set index 0
foreach return $returns {
  lassign $return inst pin pin_name port
  set track [expr { [$core yMin] + $row_height * int(($index + 0.5) * $spine_rows / [llength $returns]) }]
  lassign [centre [$pin getBBox]] pin_x pin_y
  lassign [centre [$port getBBox]] port_x port_y
  set port_x [expr { max($port_x, [$core xMin] + $width / 2) }]
  set corners [list [list $pin_x $track] [list $port_x $track] [list $port_x $port_y]]
  set length [expr { abs($port_x - $pin_x) + abs($port_y - $track) }]
  set stages [expr { max(1, int(ceil(double($length) / ($longest * $dbu)))) }]
  set stage_length [expr { double($length) / $stages }]
  if { $stage_length < $shortest * $dbu } {
    utl::warn FLW 749 "$pin_name: stages of [format %.1f [expr { $stage_length / $dbu }]] um, under $shortest um"
  }

  set stem [string map {/ _ [ _ ] {}} $pin_name]
  set driven [$pin getNet]
  set chain {}
  for { set stage 0 } { $stage <= $stages } { incr stage } {
    lassign [point_along $corners [expr { round($stage * $stage_length) }]] x y
    set repeater [odb::dbInst_create $block $master ${stem}_repeater_$stage]
    $repeater setLocation [expr { $x - $width / 2 }] $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $driven
    set driven [expr { $stage < $stages ? [odb::dbNet_create $block ${stem}_return_$stage] : [$port getNet] }]
    [$repeater findITerm Y] connect $driven
    lappend chain $repeater
  }
  lappend chains [list $pin_name $chain [$port getName] [expr { double($length) / $dbu }]]
  incr index
}
global_connect

# Held against repair
# repair_design and repair_timing then neither resize nor remove the
# repeaters, nor buffer the nets between them. The net from the last one
# to the port stays free for hold repair.
foreach entry $chains {
  lassign $entry pin_name chain
  foreach repeater $chain {
    $repeater setDoNotTouch 1
    [[$repeater findITerm A] getNet] setDoNotTouch 1
  }
}

# Stage report on placement estimates
# A stage is a repeater and the wire that it drives, up to the next input.
estimate_parasitics -placement
sta::find_timing
proc arrival { name } {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]
}
set repeater_count 0
foreach entry $chains {
  lassign $entry pin_name chain port length
  set inputs [lmap repeater $chain { string cat [$repeater getName]/A }]
  lappend inputs $port
  puts [format "Scan return %s: %d repeaters over %.1f um to %s, %.1f ps from the pin to the first" $pin_name \
    [llength $chain] $length $port [expr { [arrival [lindex $inputs 0]] - [arrival $pin_name] }]]
  foreach repeater $chain input [lrange $inputs 0 end-1] next [lrange $inputs 1 end] {
    lassign [centre [$repeater getBBox]] x y
    puts [format "  %s at %.1f %.1f um: %.1f ps, slew %.1f ps at %s" [$repeater getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { [arrival $next] - [arrival $input] }] \
      [get_property [sta::find_pin $next] slew_max] $next]
  }
  puts [format "  %.1f ps from the pin to %s" [expr { [arrival $port] - [arrival $pin_name] }] $port]
  incr repeater_count [llength $chain]
}
puts "Scan repeaters: $repeater_count on [llength $chains] scan_out returns of $::env(SCAN_REPEATER_LANES),\
  in place of $removed placement buffers"
