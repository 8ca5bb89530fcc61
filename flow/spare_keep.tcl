# Spare gates and tie cells kept through every repair
# Set before the floorplan's dead-logic removal and tie fanout repair. The
# scan swap at the end of the floorplan replaces each spare flop with a scan
# flop that is not dont_touch, because the tree builder stops on a
# dont_touch sink. No later repair touches a flop that nothing reads.
set block [ord::get_db_block]

# global_connect skips dont_touch cells, so their supply pins are joined here
proc supply_net { block name type } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}
set supplies [dict create POWER [supply_net $block VDD POWER] GROUND [supply_net $block VSS GROUND]]

set kept 0
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^g_spare\\?\[\d+\\?\]\.u_group/} $name] && ![string match *u_revision/g_bit* $name] } {
    continue
  }
  if { [[$inst getMaster] isSequential] } {
    incr free
  } else {
    incr kept
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supplies $type] } {
      $iterm connect [dict get $supplies $type]
    }
  }
  $inst setDoNotTouch 1
}
puts "Spare cells: $kept gates and ties and $free flops kept"
if { $kept == 0 } {
  utl::error FLW 722 "no spare or revision cells found in the netlist"
}
