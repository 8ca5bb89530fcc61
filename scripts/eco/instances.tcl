# Instance, master, location and orientation list of a database, sorted
read_db $::env(FINGERPRINT_DB)
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set out [open $::env(FINGERPRINT_LIST) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "fingerprint: [llength $lines] instances of [$block getName]"
