# Lane spare grid
# A grid over the strip south of the SRAMs and one over each logic column
# between them, numbered from the strip's west end. SPARE_GRID gives each
# region's columns x rows, west to east.
source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr { [$core xMin] / double($dbu) }]
set core_ylo [expr { [$core yMin] / double($dbu) }]
set core_xhi [expr { [$core xMax] / double($dbu) }]
set core_yhi [expr { [$core yMax] / double($dbu) }]
set grids $::env(SPARE_GRID)

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [expr { [[$inst getBBox] xMin] / double($dbu) }] [expr { [[$inst getBBox] xMax] / double($dbu) }] \
                         [expr { [[$inst getBBox] yMin] / double($dbu) }]]
  }
}
set macros [lsort -real -index 0 $macros]
set strip_top [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 2 }]]

set margin $::env(SPARE_BLOCK_MARGIN)
set regions [list [list $core_xlo $core_ylo $core_xhi [expr { $strip_top - $margin }]]]
for { set index 1 } { $index < [llength $macros] } { incr index } {
  set west [expr { [lindex $macros [expr { $index - 1 }] 1] + $margin }]
  set east [expr { [lindex $macros $index 0] - $margin }]
  if { $east - $west >= $::env(MIN_ROW_STRIP) } {
    lappend regions [list $west $strip_top $east $core_yhi]
  }
}
if { [llength $regions] != [llength $grids] } {
  utl::error FLW 723 "[llength $regions] spare regions, [llength $grids] grids in SPARE_GRID"
}
set points {}
foreach region $regions grid $grids {
  lappend points {*}[grid_points {*}$region $grid]
}

place_spare_groups $block $points $::env(SPARE_CLUSTER_WIDTH)
