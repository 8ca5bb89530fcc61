# Top spare grid
# The control region west of and under its SRAMs, and the spine under the
# lanes, where the stretch of the LLR middle region, which also holds the
# a-priori splitter's control, gets a finer grid. SPARE_GRID gives each
# region's columns x rows in that order. Groups are numbered from
# the control region eastwards. The revision ties stand in the control
# region beside the registers' read mux.
source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr { [$core xMin] / double($dbu) }]
set core_ylo [expr { [$core yMin] / double($dbu) }]
set core_yhi [expr { [$core yMax] / double($dbu) }]
set control_xhi [expr { $core_xlo + $::env(CONTROL_WIDTH) }]

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set extent [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
                   [expr { [$box yMin] / double($dbu) }]]
  if { [[$inst getMaster] getName] == "teq_lane" } {
    lappend lanes $extent
  } elseif { [[$inst getMaster] isBlock] } {
    lappend srams $extent
  }
}
set lanes [lsort -real -index 0 $lanes]
set spine_xlo [lindex $lanes 0 0]
set spine_xhi [lindex $lanes end 1]
set spine_yhi [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 2 }]]
set sram_xlo [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 0 }]]
set sram_ylo [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]]

set middle [lindex [[$block findRegion llr_middle] getBoundaries] 0]
set middle_xlo [expr { [$middle xMin] / double($dbu) }]
set middle_xhi [expr { [$middle xMax] / double($dbu) }]

set regions [list \
  [list $core_xlo $core_ylo $sram_xlo $core_yhi] \
  [list $sram_xlo $core_ylo $control_xhi $sram_ylo] \
  [list $spine_xlo $core_ylo $middle_xlo $spine_yhi] \
  [list $middle_xlo $core_ylo $middle_xhi $spine_yhi] \
  [list $middle_xhi $core_ylo $spine_xhi $spine_yhi]]
if { [llength $::env(SPARE_GRID)] != [llength $regions] } {
  utl::error FLW 723 "[llength $regions] spare regions, [llength $::env(SPARE_GRID)] grids in SPARE_GRID"
}
set points {}
foreach region $regions grid $::env(SPARE_GRID) {
  lappend points {*}[grid_points {*}$region $grid]
}

set spans [place_spare_groups $block $points $::env(SPARE_CLUSTER_WIDTH)]

# Revision ties, each bit's low and high cell side by side
set ties {}
foreach inst [$block getInsts] {
  if { [string match *u_revision/g_bit* [$inst getName]] } {
    lappend ties $inst
  }
}
set ties [lsort -command compare_inst_names $ties]
lassign $::env(REVISION_TIE_POINT) tie_x tie_y
place_cluster $block $ties $tie_x $tie_y 2.0 spans
puts "Revision ties: [llength $ties] cells at ($tie_x, $tie_y) um"
