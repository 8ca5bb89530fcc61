# Test case of the ECO's line-end extension (make eco-extend-test)
#
# Four held wires and four new ones on the ASAP7 routing layers, each new
# wire ending diagonally beside a held wire's end one track apart (18 nm
# across): 6 nm along, 19.0 nm corner to corner against the rule's 20, on M2
# (horizontal) and M3 (vertical); with the ends level (18 nm) on M2; and on
# M2 with the new wire's end drawn as a RECT patch, which the database's path
# iterator leaves out. Writes, into RESULTS_DIR, the routed database
# (6_1_fill.odb) and its DEF, the database with the new nets' wires taken off
# (eco_patched.odb), and the list of new nets (eco_route_nets.txt).
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip corner_case]
$block setDefUnits [$tech getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 4000 4000]
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 40 100
$grid addGridPatternY 0 40 100

# patch: a RECT relative to the first point, in a path of its own
proc case_wire { block tech name layer points { patch {} } } {
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  if { $patch != {} } {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint {*}[lindex $points 0]
    $encoder addRect {*}$patch
  }
  $encoder end
  return $net
}
case_wire $block $tech held_m2 M2 {{500 1000} {1000 1000}}
case_wire $block $tech new_m2 M2 {{1024 1036} {1500 1036}}
case_wire $block $tech held_m2_level M2 {{500 2000} {1000 2000}}
case_wire $block $tech new_m2_level M2 {{1018 2036} {1500 2036}}
case_wire $block $tech held_m2_patch M2 {{500 3000} {1000 3000}}
case_wire $block $tech new_m2_patch M2 {{1100 3036} {1500 3036}} {-85 -9 0 9}
case_wire $block $tech held_m3 M3 {{3000 500} {3000 1000}}
case_wire $block $tech new_m3 M3 {{3036 1024} {3036 1500}}

set dir $::env(RESULTS_DIR)
write_db $dir/6_1_fill.odb
write_def $dir/case.def
set out [open $dir/eco_route_nets.txt w]
puts $out "new_m2\nnew_m2_level\nnew_m2_patch\nnew_m3"
close $out
foreach name {new_m2 new_m2_level new_m2_patch new_m3} {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
write_db $dir/eco_patched.odb
