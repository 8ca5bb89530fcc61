# Metal-only ECO: line-end extensions against corner-spacing violations
#
# The router does not check a corner of a held (special) shape against a new
# wire, so a new wire can end diagonally beside a held wire's end, closer
# than the corner-to-corner spacing but at no less than the layer's spacing
# across the tracks. Where the round's check (eco/drc.tcl) found such a
# violation, the touched net's shape whose corner is the violation's corner
# is extended along the layer's direction past the held shape's end by
# ECO_EXTEND_OVERLAP, so that the two run side by side at the track gap,
# which the parallel spacing rule allows, and no corner faces the other.
# Only the touched net's wire changes; the held net keeps its shapes. The
# extension is a RECT of the touched net, written as NET LAYER X Y DX1 DY1
# DX2 DY2 (a point on the shape and the rectangle relative to it, database
# units) into eco_extend.txt, which scripts/eco/def_wires.py extend adds to
# the routed wiring before the splice. A violation that is not a corner
# spacing, whose gap across the tracks is under the layer's spacing, or
# where no touched shape has the corner, gets no extension and is listed.
#   RESULTS_DIR   holds 6_1_fill.odb, eco_drc.txt, eco_route_nets.txt and
#                 eco_patches.txt
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set overlap $::env(ECO_EXTEND_OVERLAP)

set touched [dict create]
set file [open $::env(RESULTS_DIR)/eco_route_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# Every rectangle of a net's wire on one layer that the path iterator gives:
# segments and the vias' pads on that layer (RECT patches come from
# eco_patches.txt)
proc eco_net_rects { net layer_name } {
  set rects {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $rects
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getName] == $layer_name } {
            lappend rects [list [expr { [$box xMin] + [$point x] }] [expr { [$box yMin] + [$point y] }] \
                             [expr { [$box xMax] + [$point x] }] [expr { [$box yMax] + [$point y] }]]
          }
        }
      } elseif { [[$shape getTechLayer] getName] == $layer_name } {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

# The router's RECT patches (minimum-area patches at line ends), which the
# path iterator leaves out, as absolute boxes (eco_patches.txt, from
# scripts/eco/def_wires.py patches on the round's wiring)
set patches [dict create]
set file [open $::env(RESULTS_DIR)/eco_patches.txt]
while { [gets $file line] >= 0 } {
  # split, not list reading, keeps the backslashes of escaped names
  lassign [split $line " "] name layer x1 y1 x2 y2
  dict lappend patches "$name $layer" [list $x1 $y1 $x2 $y2]
}
close $file

set extensions {}
set skipped {}
set file [open $::env(RESULTS_DIR)/eco_drc.txt]
while { [gets $file line] >= 0 } {
  set nets [lassign [split $line " "] layer_name x1 y1 x2 y2 type]
  if { ![string match -nocase *corner* $type] } {
    lappend skipped "$line (not a corner spacing)"
    continue
  }
  set layer [$tech findLayer $layer_name]
  set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
  set spacing [$layer getSpacing]
  set corners [list [list $x1 $y1] [list $x1 $y2] [list $x2 $y1] [list $x2 $y2]]
  set done 0
  foreach name $nets {
    if { $done || ![dict exists $touched $name] } {
      continue
    }
    set net [$block findNet $name]
    set rects [eco_net_rects $net $layer_name]
    if { [dict exists $patches "$name $layer_name"] } {
      lappend rects {*}[dict get $patches "$name $layer_name"]
    }
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      foreach corner $corners {
        lassign $corner cx cy
        if { ($cx != $rx1 && $cx != $rx2) || ($cy != $ry1 && $cy != $ry2) } {
          continue
        }
        # The marker box's other corner is the held shape's, and the shape
        # lies diagonally away from the box
        set ox [expr { $cx == $x1 ? $x2 : $x1 }]
        set oy [expr { $cy == $y1 ? $y2 : $y1 }]
        # Across the tracks the gap is strict; along them the ends may be
        # level (a marker of no length), and the shape's own end tells the
        # way to extend
        if { $horizontal } {
          set across [expr { ($oy < $cy && $ry1 == $cy) || ($oy > $cy && $ry2 == $cy) }]
          set back [expr { $ox <= $cx && $rx1 == $cx }]
          set ahead [expr { $ox >= $cx && $rx2 == $cx }]
        } else {
          set across [expr { ($ox < $cx && $rx1 == $cx) || ($ox > $cx && $rx2 == $cx) }]
          set back [expr { $oy <= $cy && $ry1 == $cy }]
          set ahead [expr { $oy >= $cy && $ry2 == $cy }]
        }
        if { !$across || !($back || $ahead) } {
          continue
        }
        if { $horizontal } {
          set gap [expr { abs($oy - $cy) }]
          if { $back } {
            set box [list [expr { $ox - $overlap }] $ry1 $rx1 $ry2]
          } else {
            set box [list $rx2 $ry1 [expr { $ox + $overlap }] $ry2]
          }
        } else {
          set gap [expr { abs($ox - $cx) }]
          if { $back } {
            set box [list $rx1 [expr { $oy - $overlap }] $rx2 $ry1]
          } else {
            set box [list $rx1 $ry2 $rx2 [expr { $oy + $overlap }]]
          }
        }
        if { $gap < $spacing } {
          continue
        }
        # The point is the shape's corner, the rectangle relative to it
        lassign $box bx1 by1 bx2 by2
        lappend extensions [join [list $name $layer_name $cx $cy [expr { $bx1 - $cx }] [expr { $by1 - $cy }] \
                                    [expr { $bx2 - $cx }] [expr { $by2 - $cy }]] " "]
        set done 1
        break
      }
      if { $done } {
        break
      }
    }
  }
  if { !$done } {
    lappend skipped "$line (no touched shape with the corner and a gap of the layer's spacing)"
  }
}
close $file

set out [open $::env(RESULTS_DIR)/eco_extend.txt w]
foreach entry $extensions {
  puts $out $entry
}
close $out
foreach entry $skipped {
  puts "ECO extend: no extension for $entry"
}
puts "ECO extend: [llength $extensions] line-end extensions, [llength $skipped] violations without one"
