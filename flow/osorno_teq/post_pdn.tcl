# Narrow pieces of the M7 straps
# The M7 pairs are aligned to the lanes, and the last VDD strap does not fit
# inside the core at its east edge: pdngen leaves a 32 nm wide piece of it
# beside lane 3, with V6 and V7 cuts on it, and the deck's V7.M7.EN.1 fails
# there. A piece narrower than the strap width is not part of the planned
# mesh: it and the cuts on it are removed.
set block [ord::get_db_block]
set strap_width [expr { round(0.544 * [$block getDbUnitsPerMicron]) }]
set removed_straps 0
set removed_cuts 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    set narrow {}
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M7"
           && [$box xMax] - [$box xMin] < $strap_width && [$box yMax] - [$box yMin] > $strap_width } {
        lappend narrow $box
      }
    }
    foreach piece $narrow {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [expr { [$box getTechVia] != "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName] }]
        if { [string match via6_7_* $via] || [string match via7_8_* $via] } {
          if { [$box xMin] >= [$piece xMin] - 100 && [$box xMax] <= [$piece xMax] + 100
               && [$box yMin] >= [$piece yMin] && [$box yMax] <= [$piece yMax] } {
            odb::dbSBox_destroy $box
            incr removed_cuts
          }
        }
      }
      puts [format "post_pdn: %s M7 piece %.3f-%.3f um wide %d nm removed" [$net getName] \
        [expr { [$piece xMin] / 1000.0 }] [expr { [$piece xMax] / 1000.0 }] [expr { [$piece xMax] - [$piece xMin] }]]
      odb::dbSBox_destroy $piece
      incr removed_straps
    }
  }
}
puts "post_pdn: $removed_straps narrow M7 pieces and $removed_cuts cut arrays on them removed"

source $::env(FLOW_DIR)/osorno_teq/spares.tcl
