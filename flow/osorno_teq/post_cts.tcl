# Clock tree at the top, in the builder's session

# ORFS sources a hook inside a procedure, so what the procedures below
# share is declared global.
global sram_clocks gate_clocks
source $::env(FLOW_DIR)/osorno_teq/clock_leaves.tcl
set dbu [$block getDbUnitsPerMicron]

# Coefficient SRAM clocks onto the nearest leaf of ungated registers
foreach {name net_name} $sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set register [sta::sta_to_db_inst $cell]
    if { [[$register getMaster] getType] == "BLOCK"
         || [clock_gate_of [[lindex [clock_pin $cell] 1] getNet]] != "" } {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [[lindex [clock_pin $cell] 1] getNet]
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "$name clock on [$best getName], [format %.1f [expr { $best_distance / double($dbu) }]] um from a register"
}
estimate_parasitics -placement


# Clock gates onto the register tree
# Each gate takes its clock from the input of the nearest leaf driver of
# the register tree, a stage ahead of the leaves, since the gate and the
# tree below it add delay of their own. The trees below the gates are built
# in the next step, in a session of its own: a second clock_tree_synthesis
# in this session stops with CTS-0065.
foreach {name net_name} $gate_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  foreach candidate [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$candidate getName]]
         || [tree_of [$candidate getName]] != $::env(CLOCK_REGISTER_TREE) } {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm A] getNet]
  puts [format "%s clock ahead of %s, %.1f um away" $name [$best getName] [expr { $best_distance / double($dbu) }]]
}
