# Lane views for the top
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The SDC leaves out its input drivers for views, because the model
# would count the clock port's driver into every arc.
set ::env(TEQ_VIEWS) 1
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  # The SDC's loads are timed right only with the SPEF read after them,
  # and its port budgets need the extracted tree, so the SPEF is read on
  # both sides of the SDC.
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
  read_spef $spef
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
# The first model gives the clocks of the checks and is compared with the one
# written after the slacks are taken (view_checks.tcl).
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
set lib $::env(RESULTS_DIR)/${name}_$corner.lib
source [file dirname [info script]]/view_limits.tcl
source [file dirname [info script]]/view_checks.tcl
write_timing_model -scene $corner -library_name ${name}_$corner $lib
set checks [view_check_slacks $view_input_max_transition [view_check_clocks $lib]]
write_timing_model -scene $corner -library_name ${name}_$corner $lib.nominal
view_check_same $lib $lib.nominal
file delete $lib.nominal
view_check_write $lib $checks
view_limit_inputs $lib $view_input_max_transition
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
