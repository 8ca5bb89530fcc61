# Post-route ECO at the top, third pass: setup, then hold, on the wires of
# the second pass

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_data.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/osorno_teq/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_via_resistance
eco_read_parasitics $::env(RESULTS_DIR)/5_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [llength [$block getInsts]]

# The second pass's hold buffers and its route take back some of what its
# setup repair gained. On the release 2.x top, a setup repair that only
# resized cells (17 of them) read +10.0 ps in the flow once routed again,
# and +9.9 ps at sign-off, with hold unchanged.
# On release 3.0's top the second pass's new global route left setup at
# -35.2 ps (the LLR merger's ready to lane 0 across the die) and hold at
# +6.8 ps. A repair that could also buffer and unbuffer removed hold
# buffers on the older top (hold -21.0 ps once routed) and lost 16.7 ps of
# setup in the route; on this top its slew repair stopped with RSZ-0074 on
# the incremental global route. So setup is repaired by sizing and
# threshold swaps alone (+5.2 ps on this extraction in a trial), which
# leaves every net as routed, then hold by buffers. A pass that did only
# that left lane 2's scan_in[3] and scan_in[6] at 338 and 349 ps of slew at
# SS in sign-off, so slow nets first get a repeater each from the script,
# in place of the slew repair that stopped.
# The pass runs only where setup or hold is short of its margin.
if { [worst_slack -max] < $::env(ECO_FINAL_SETUP_MARGIN) || [worst_slack -min] < $::env(ECO_FINAL_HOLD_MARGIN) } {
  eco_snapshot
  puts "ECO final: [eco_repeat_slow_nets final] repeaters on slow nets"
  repair_timing -setup -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN) -max_buffer_percent 2 -verbose
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  eco_legalize
  puts "ECO final: [expr { [llength [$block getInsts]] - $before }] cells added"
  eco_route_and_extract final final 5_2_route.odb
} else {
  puts "ECO final: setup meets $::env(ECO_FINAL_SETUP_MARGIN) ps and hold $::env(ECO_FINAL_HOLD_MARGIN) ps, no third pass"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
