# A copy of a database with one instance moved, for the fingerprint test
#   MOVE_DB     the database
#   MOVE_INST   the instance, moved one site (54 nm) to the right
#   MOVE_OUT    the database written
read_db $::env(MOVE_DB)
set inst [[ord::get_db_block] findInst $::env(MOVE_INST)]
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + 54 }] $y
write_db $::env(MOVE_OUT)
