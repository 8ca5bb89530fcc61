# Wires of the metal-only ECO: holding untouched nets as special wiring
#
# The iterator and its path objects are left to Tcl: deleting them by hand
# corrupted the heap a few nets later.

# Held net: its routed shapes become special wiring, which the global and
# the detailed router take as fixed obstructions and never rip up
proc eco_hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point x]
        set y [$point y]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        if { $via == "NULL" } {
          utl::error FLW 774 "a via of net [$net getName] has no definition"
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}
