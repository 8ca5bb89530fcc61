# Timing view of a routed level, one corner a session
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The SDC leaves out its input drivers for views, because the model would
# count the clock port's driver into every arc. The SPEF is read on both
# sides of the SDC: the loads are timed right only with the SPEF read after
# them, and the port budgets need the extracted tree.
set ::env(TEQ_VIEWS) 1
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

# The first model gives the clocks of the checks and is compared with the one
# written after the slacks are taken (view_checks.tcl).
source [file dirname [info script]]/view_limits.tcl
source [file dirname [info script]]/view_checks.tcl
set lib $::env(VIEW_LIB)
write_timing_model -library_name $::env(VIEW_LIBRARY) $lib
set checks [view_check_slacks $view_input_max_transition [view_check_clocks $lib]]
write_timing_model -library_name $::env(VIEW_LIBRARY) $lib.nominal
view_check_same $lib $lib.nominal
file delete $lib.nominal
view_check_write $lib $checks
view_limit_inputs $lib $view_input_max_transition
