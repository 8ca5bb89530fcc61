# Spare cells of a level's database: groups, cells and area, and the
# revision tie cells. Usage: SPARE_DB=X.odb openroad -exit scripts/eco/spare_area.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set total 0.0
set cells 0
set spare_area 0.0
set spares 0
set groups [dict create]
set ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
    continue
  }
  incr cells
  set total [expr { $total + $area }]
  set name [$inst getName]
  if { [regexp {g_spare\\?\[(\d+)\\?\]\.u_group/} $name -> group] } {
    dict set groups $group 1
    incr spares
    set spare_area [expr { $spare_area + $area }]
  } elseif { [string match *u_revision/* $name] } {
    incr ties
    set tie_area [expr { $tie_area + $area }]
  }
}
puts [format "spare groups %d, spare cells %d, %.1f um2; revision ties %d, %.1f um2;\
  standard cells %d, %.1f um2; spares %.2f%% of the cells and %.2f%% of their area" \
  [dict size $groups] $spares $spare_area $ties $tie_area $cells $total \
  [expr { 100.0 * ($spares + $ties) / $cells }] [expr { 100.0 * ($spare_area + $tie_area) / $total }]]
