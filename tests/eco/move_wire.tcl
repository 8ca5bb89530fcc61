# A copy of a routing session's DEF in which one held net has moved, for the
# route test: its first wire and its first via go up by one M2 track (36 nm)
#   MOVE_DEF    the DEF, read with TECH_LEF and SC_LEF
#   MOVE_NET    the held net
#   MOVE_OUT    the DEF written
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(MOVE_DEF)
set swire [lindex [[[ord::get_db_block] findNet $::env(MOVE_NET)] getSWires] 0]

set wire ""
set via ""
foreach box [$swire getWires] {
  if { [$box isVia] && $via == "" } {
    set via $box
  } elseif { ![$box isVia] && $wire == "" } {
    set wire $box
  }
}
if { $wire == "" || $via == "" } {
  puts "move_wire: $::env(MOVE_NET) has no special wire and via to move"
  exit 1
}

odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [expr { [$wire yMin] + 36 }] \
  [$wire xMax] [expr { [$wire yMax] + 36 }] NONE
odb::dbSBox_destroy $wire
set definition [$via getTechVia]
if { $definition == "NULL" } {
  set definition [$via getBlockVia]
}
lassign [$via getViaXY] x y
odb::dbSBox_create $swire $definition $x [expr { $y + 36 }] NONE
odb::dbSBox_destroy $via
write_def $::env(MOVE_OUT)
