# Metal-only ECO, step 1 of 3: the netlist patch on the base's routed top
#
# Reads the base's final database, checks the netlist patch against it (a
# missing or an already used spare stops here), applies it and takes the
# wires off every net whose pins changed. Writes the patched database, its
# DEF for the routing session, and the list of touched nets.
#   ECO_BASE_DB   the base's 6_final.odb
#   ECO_PATCH     the netlist patch
#   RESULTS_DIR   the ECO variant's results folder
source [file join [file dirname [info script]] patch.tcl]

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

set operations [eco_read_patch $::env(ECO_PATCH)]
set taken [eco_check_patch $block $operations]
puts "ECO patch: [llength $operations] lines, [llength $taken] spare cells taken, all unused in the base"

set touched [lsort [eco_apply_patch $block $operations]]
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if { [$net isSpecial] } {
    utl::error FLW 773 "the patch touches the special net $name"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO patch: [llength $touched] nets touched, $unrouted of them had wires, which are taken off"

set list [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $list [join $touched \n]
close $list
write_db $::env(RESULTS_DIR)/eco_patched.odb
write_def $::env(RESULTS_DIR)/eco_patched.def
