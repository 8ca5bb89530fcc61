# Checks a netlist patch against a database without applying it
#   ECO_CHECK_DB   the database
#   ECO_PATCH      the netlist patch
source [file join [file dirname [info script]] patch.tcl]
read_db $::env(ECO_CHECK_DB)
set operations [eco_read_patch $::env(ECO_PATCH)]
set taken [eco_check_patch [ord::get_db_block] $operations]
puts "ECO patch check: [llength $operations] lines, [llength $taken] spare cells, all present and unused"
