# Clock tree setup at the top
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Clock pins off the tree
# Each pin of the cells that match masters is disconnected, and its net's
# name kept by instance, for the hooks after the builder.
proc clock_pins_off { masters pin } {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $masters [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set taken [$inst getName] [$net getName]
      $iterm disconnect
    }
  }
  return $taken
}

# Coefficient SRAM clock pins off the tree
# The builder would put them on the macro tree with the lanes, which is
# balanced against the lanes' own insertion and clocks the SRAMs far ahead
# of the loader's flops. They go back onto the register tree afterwards.
# The lanes stay on, so they are balanced against their views' insertion.
global sram_clocks
set sram_clocks [clock_pins_off $::env(SRAM_MASTERS) $::env(SRAM_CLOCK_PIN)]
puts "Clock pins of [dict size $sram_clocks] SRAMs taken off the tree"

# Clock gate pins off the tree
# The builder counts a gate as a macro sink beside the lanes, and its
# insertion balancing then delayed the whole register tree (116 delay
# buffers, 228 ps, in the first gated top). Each gate goes back onto the
# register tree afterwards, and the trees below the gates are built then.
global gate_clocks
set gate_clocks [clock_pins_off $::env(CLOCK_GATE_MASTERS) CLK]
puts "Clock pins of [dict size $gate_clocks] clock gates taken off the tree"
