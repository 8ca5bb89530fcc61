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

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
source [file dirname [info script]]/view_limits.tcl
view_limit_inputs $::env(VIEW_LIB) $view_input_max_transition
