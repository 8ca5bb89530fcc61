# Layout picture as SVG: lanes, SRAMs, regions, cells by unit, spare cells, pins
#   PICTURE_AREA   optional "X1 Y1 X2 Y2" in um: only that window, at
#                  PICTURE_WIDTH pixels wide; the whole die otherwise
#   PICTURE_TAKEN  optional file of spare cells that a netlist patch takes
#                  (one name a line), drawn in a colour of their own
#   PICTURE_NETS   optional pattern of nets (a patch's new nets) drawn as
#                  lines from their driver to each load
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne "" } {
  set window [lmap value $::env(PICTURE_AREA) { expr { round($value * [$block getDbUnitsPerMicron]) } }]
}
lassign $window ::origin_x ::origin_y window_x window_y
set scale [expr { double($::env(PICTURE_WIDTH)) / ($window_x - $::origin_x) }]
set width [expr { round(($window_x - $::origin_x) * $scale) }]
set height [expr { round(($window_y - $::origin_y) * $scale) }]
set font {font-family="DejaVu Sans"}
set colors {#4e79a7 #f28e2b #e15759 #76b7b2 #59a14f #edc948 #b07aa1 #ff9da7 #9c755f #2b3f8c #8c8c2b}

proc pixels { box scale height } {
  if { [llength $box] == 1 } {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $box xlo ylo xhi yhi
  set xlo [expr { $xlo - $::origin_x }]
  set xhi [expr { $xhi - $::origin_x }]
  set ylo [expr { $ylo - $::origin_y }]
  set yhi [expr { $yhi - $::origin_y }]
  return [list [expr { $xlo * $scale }] [expr { $height - $yhi * $scale }] \
    [expr { ($xhi - $xlo) * $scale }] [expr { ($yhi - $ylo) * $scale }]]
}

proc rect { pixels fill } {
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} {*}$pixels $fill]
}

# The SVG reader of ImageMagick ignores the stroke of a rectangle, so an
# outline is drawn as four thin rectangles.
proc frame { pixels color thickness } {
  lassign $pixels x y dx dy
  return [join [list [rect [list $x $y $dx $thickness] $color] \
    [rect [list $x [expr { $y + $dy - $thickness }] $dx $thickness] $color] \
    [rect [list $x $y $thickness $dy] $color] \
    [rect [list [expr { $x + $dx - $thickness }] $y $thickness $dy] $color]] \n]
}

# A line as a thin polygon, since the reader ignores the stroke's colour
proc line { x1 y1 x2 y2 thickness fill } {
  set length [expr { hypot($x2 - $x1, $y2 - $y1) }]
  if { $length == 0 } {
    return ""
  }
  set dx [expr { -($y2 - $y1) / $length * $thickness / 2.0 }]
  set dy [expr { ($x2 - $x1) / $length * $thickness / 2.0 }]
  return [format {<polygon points="%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" fill="%s"/>} \
    [expr { $x1 + $dx }] [expr { $y1 + $dy }] [expr { $x2 + $dx }] [expr { $y2 + $dy }] \
    [expr { $x2 - $dx }] [expr { $y2 - $dy }] [expr { $x1 - $dx }] [expr { $y1 - $dy }] $fill]
}

proc marker { x y size fill } {
  return [format {<polygon points="%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" fill="%s"/>} \
    $x [expr { $y - $size }] [expr { $x + $size }] $y $x [expr { $y + $size }] [expr { $x - $size }] $y $fill]
}

# Text centred in a box, at most 16 px high. Each choice of lines is tried
# in turn, and the first that fits at 8 px or more is taken, else the last.
# A character is counted as 0.7 of the size wide, about the mean of DejaVu
# Sans. The reader ignores text rotation, so tall boxes get stacked lines.
proc label { choices pixels font } {
  lassign $pixels x y dx dy
  foreach lines $choices {
    set longest [tcl::mathfunc::max {*}[lmap line $lines { string length $line }]]
    set size [expr { min(16.0, 0.8 * $dx / (0.7 * $longest), 0.8 * $dy / (1.2 * [llength $lines])) }]
    if { $size >= 8.0 } {
      break
    }
  }
  set x [expr { $x + $dx / 2.0 }]
  set y [expr { $y + $dy / 2.0 - 0.6 * $size * ([llength $lines] - 1) + 0.35 * $size }]
  set texts {}
  foreach line $lines {
    lappend texts [format {<text x="%.1f" y="%.1f" %s font-size="%.1f" text-anchor="middle">%s</text>} \
      $x $y $font $size $line]
    set y [expr { $y + 1.2 * $size }]
  }
  return [join $texts \n]
}

proc center { box scale height } {
  return [list [expr { (([$box xMin] + [$box xMax]) / 2.0 - $::origin_x) * $scale }] \
    [expr { $height - (([$box yMin] + [$box yMax]) / 2.0 - $::origin_y) * $scale }]]
}

# Spare cells and the revision tie cells, found by name
set spare_pattern *spare*
set revision_pattern *u_revision*
set spare_color #ff00ff
set revision_color #00e5ff
set taken_color #ffb000
set net_color #d00000
set taken_names [dict create]
if { [info exists ::env(PICTURE_TAKEN)] && $::env(PICTURE_TAKEN) ne "" } {
  set file [open $::env(PICTURE_TAKEN)]
  foreach name [split [string trim [read $file]] \n] {
    dict set taken_names $name 1
  }
  close $file
}
set spares {}
set taken {}
set revision_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $revision_pattern $name] } {
    lappend revision_ties $inst
  } elseif { [dict exists $taken_names [string map {\\ ""} $name]] } {
    lappend taken $inst
  } elseif { [string match $spare_pattern $name] } {
    lappend spares $inst
  }
}
if { [llength $taken] != [dict size $taken_names] } {
  puts "picture: [dict size $taken_names] taken cells named, [llength $taken] found"
  exit 1
}

# Standard cells by unit at the first level
# The copies of a generate block join their unit, so the slices under the
# lanes take the colour of their kind. Cells of the level itself, mostly
# the flow's buffers, are grey. Units beyond the palette, the smallest,
# share one dark grey.
set own "[$block getName] level"
set cells {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] != "CORE" || ![$inst isPlaced] \
    || [string match $revision_pattern $name] || [string match $spare_pattern $name] } {
    continue
  }
  set unit [regsub {^g_[^./]*\.} [lindex [split $name /] 0] {}]
  if { ![string match u_* $unit] } {
    set unit $own
  }
  lappend cells $inst $unit
  dict incr counts $unit
}
set largest [lsort -stride 2 -index 1 -integer -decreasing [dict remove $counts $own]]
set units [dict create $own #bab0ac]
set index 0
foreach unit [lsort [dict keys [lrange $largest 0 [expr { 2 * [llength $colors] - 1 }]]]] {
  dict set units $unit [lindex $colors $index]
  incr index
}
set smaller [expr { [dict size $counts] - [dict size $units] }]
if { $smaller > 0 } {
  dict set units "$smaller smaller units" #5f5f5f
}

# Regions
# At the top, the control region reaches from the west edge of the core to
# the east edge of the coefficient SRAMs, and the spine lies under the
# lanes from there to the east edge of the core.
set body {}
set outlines {}
set legend {}
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { [[$inst getMaster] getName] == "teq_lane" } {
    lappend lanes $inst
  } else {
    lappend srams $inst
  }
}
if { [llength $lanes] > 0 } {
  set control_east [$core xMin]
  foreach sram $srams {
    set control_east [expr { max($control_east, [[$sram getBBox] xMax]) }]
  }
  set spine_top [$core yMax]
  foreach lane $lanes {
    set spine_top [expr { min($spine_top, [[$lane getBBox] yMin]) }]
  }
  lappend body [rect [pixels [list [$core xMin] [$core yMin] $control_east [$core yMax]] $scale $height] #fbf1d9]
  lappend body [rect [pixels [list $control_east [$core yMin] [$core xMax] $spine_top] $scale $height] #e4edf8]
  foreach lane $lanes {
    set slice [list [[$lane getBBox] xMin] [$core yMin] [[$lane getBBox] xMax] $spine_top]
    lappend outlines [frame [pixels $slice $scale $height] #4e6e9a 1.0]
  }
  lappend legend [list #fbf1d9 {} "control region"] [list #e4edf8 {} "spine"] \
    [list #e4edf8 #4e6e9a "spine under a lane"]
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend body [rect [pixels $boundary $scale $height] #fde2c8]
    lappend outlines [frame [pixels $boundary $scale $height] #d9731a 1.2]
  }
  lappend legend [list #fde2c8 #d9731a "region [$region getName]"]
}

foreach {inst unit} $cells {
  if { ![dict exists $units $unit] } {
    set unit "$smaller smaller units"
  }
  lappend body [rect [pixels [$inst getBBox] $scale $height] [dict get $units $unit]]
}
set body [concat $body $outlines]

# Lanes and SRAMs
# An SRAM is named after its wrapper, the instance above u_macro.
foreach lane $lanes {
  set lane_box [pixels [$lane getBBox] $scale $height]
  lappend body [rect $lane_box #d9d9d9] [frame $lane_box #000000 1.0] \
    [label [list [list "[$lane getName] ([[$lane getMaster] getName])"] [list [$lane getName]]] $lane_box $font]
}
foreach sram $srams {
  set sram_box [pixels [$sram getBBox] $scale $height]
  set path [lmap part [split [regsub {/u_macro$} [$sram getName] {}] /] { regsub {^u_} $part {} }]
  lappend body [rect $sram_box #ffffff] [frame $sram_box #000000 1.5] \
    [label [list [split [join $path _] _] [split [lindex $path end] _]] $sram_box $font]
}
if { [llength $lanes] > 0 } {
  lappend legend [list #d9d9d9 #000000 "lane, hardened"]
}
if { [llength $srams] > 0 } {
  lappend legend [list #ffffff #000000 "SRAM [[[lindex $srams 0] getMaster] getName]"]
}

# Die edge, pins, then spare cells over everything
lappend body [frame [list 0 0 $width $height] #808080 1.0]
if { $window != [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] } {
  lappend body [format {<text x="%d" y="%d" %s font-size="11">x %.1f to %.1f um, y %.1f to %.1f um</text>} \
    6 [expr { $height - 6 }] $font {*}[lmap value [list [lindex $window 0] [lindex $window 2] [lindex $window 1] [lindex $window 3]] \
      { expr { $value / double([$block getDbUnitsPerMicron]) } }]]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lassign [center [$bterm getBBox] $scale $height] x y
    lappend body [format {<circle cx="%.1f" cy="%.1f" r="1.5" fill="#000000"/>} $x $y]
  }
}
foreach inst $spares {
  lappend body [marker {*}[center [$inst getBBox] $scale $height] 3.5 $spare_color]
}
foreach inst $revision_ties {
  lappend body [marker {*}[center [$inst getBBox] $scale $height] 3.5 $revision_color]
}
set new_nets 0
if { [info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne "" } {
  foreach net [$block getNets] {
    if { ![string match $::env(PICTURE_NETS) [$net getName]] } {
      continue
    }
    incr new_nets
    set drivers [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }]
    foreach driver $drivers {
      lassign [center [[$driver getInst] getBBox] $scale $height] x1 y1
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lassign [center [[$load getInst] getBBox] $scale $height] x2 y2
          lappend body [line $x1 $y1 $x2 $y2 1.0 $net_color]
        }
      }
    }
  }
}
foreach inst $taken {
  lappend body [marker {*}[center [$inst getBBox] $scale $height] 4.5 $taken_color]
}

# Legend under the die, in rows
# An entry has a fill, then an edge colour, a marker or a pin, then its text.
dict for {unit color} $units {
  lappend legend [list $color {} $unit]
}
lappend legend [list $spare_color marker "spare cells ([llength $spares])"]
if { [llength $taken] > 0 } {
  lappend legend [list $taken_color marker "spare cells taken by the patch ([llength $taken])"]
}
if { $new_nets > 0 } {
  lappend legend [list $net_color {} "the patch's $new_nets new nets, driver to loads"]
}
lappend legend [list $revision_color marker "revision ties ([llength $revision_ties])"] [list #000000 pin pins]
set items {}
set x 6
set y [expr { $height + 18 }]
foreach entry $legend {
  lassign $entry fill edge text
  set step [expr { 26 + round(7.0 * [string length $text]) }]
  if { $x + $step > $width } {
    set x 6
    incr y 18
  }
  set swatch [list $x [expr { $y - 10 }] 11 11]
  switch $edge {
    marker {
      lappend items [marker [expr { $x + 5.5 }] [expr { $y - 4.5 }] 5.5 $fill]
    }
    pin {
      lappend items [format {<circle cx="%.1f" cy="%.1f" r="2" fill="%s"/>} [expr { $x + 5.5 }] [expr { $y - 4.5 }] $fill]
    }
    "" {
      lappend items [rect $swatch $fill]
    }
    default {
      lappend items [rect $swatch $fill] [frame $swatch $edge 1.0]
    }
  }
  lappend items [format {<text x="%d" y="%d" %s font-size="11">%s</text>} [expr { $x + 16 }] $y $font $text]
  incr x $step
}
set total [expr { $y + 8 }]

set svg [open $::env(PICTURE_SVG) w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$total\">"
puts $svg [rect [list 0 0 $width $total] #ffffff]
puts $svg [join $body \n]
puts $svg [join $items \n]
puts $svg "</svg>"
close $svg
