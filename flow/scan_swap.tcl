# Scan flops ahead of placement
source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set kept_paths [module_instances $netlist $::env(DESIGN_NAME) $::env(SCAN_KEEP_MODULES)]
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_cell]
set flops_per_tie 8

# Every DFFHQN but the TAP's and the reset synchronizers' becomes its SDFH
# twin. SDFH also has only QN, so every polarity stays as synthesized.
set swapped 0
set kept 0
set tie_net NULL
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [under_any $name $kept_paths] } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  # Spare flops are dont_touch only to outlive the dead-logic removal
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # SE and SI tied low until the chains are stitched, one tie cell for a
  # few flops
  if { $swapped % $flops_per_tie == 0 } {
    set tie_index [expr { $swapped / $flops_per_tie }]
    set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    set tie_net [odb::dbNet_create $block scan_tie_net_$tie_index]
    [$tie_inst findITerm $tie_pin] connect $tie_net
  }
  [$scan_inst findITerm SE] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops to SDFH, $kept kept plain in [llength $kept_paths] instances ($kept_paths)"

# The SDC's register lists named the plain flops, and its exceptions still
# point at the deleted instances. Reading it on top of them crashes the
# timer, so the constraints are cleared first and read again to bind them
# to the scan twins.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
