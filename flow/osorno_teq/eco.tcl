# Post-route ECO at the top: clock leaves and hold on extracted parasitics
#
# Two passes, each routed and extracted: the clock leaves first, then slew,
# setup and hold on the wires that the first pass leaves. A third pass, setup
# and then hold, follows in a session of its own (eco_final.tcl). Nets that
# an edit changes have no parasitics in the extraction that came before it,
# and the timer takes wire-load models for them; in one pass, the
# coefficient port's capture clock read 326 ps at FF to the repairs and
# 398 ps once routed, and its hold, repaired to +15 ps, came out at -30 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/osorno_teq/clock_leaves.tcl
source $::env(FLOW_DIR)/osorno_teq/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The flow's stages bar the weak and delay cells; without this the ECO's
# repair_design put an HB1xp67 on lane 3's scan_out route (392 ps of slew,
# 161 ps), where ECO 2 then missed shift output setup by 97.8 ps.
set_dont_use $::env(DONT_USE_CELLS)
extract_routed before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# Cells and their masters before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Wide nets whose routed loads break the slew limit get their loads split
# Each signal net of at least ECO_SPLIT_FANOUT loads whose slew at a load is
# over the limit (eco_slew_limit) is cut, by x, into groups of at most that
# many, and each group gets a buffer at its centre, fed from the old driver.
# Clock nets are left to the tree, and narrower nets to repair_design.
proc eco_split_routed_loads { tag } {
  global block dbu
  set limit [eco_slew_limit]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set iterms [lindex [eco_net_loads $net] 1]
    if { [llength $iterms] < $::env(ECO_SPLIT_FANOUT) } {
      continue
    }
    set pins [eco_load_pins $iterms]
    set slew [eco_worst_slew $pins]
    if { $slew <= $limit } {
      continue
    }
    set loads [lmap iterm $iterms pin $pins { list $iterm [lindex [[$iterm getInst] getLocation] 0] $pin }]
    set name [$net getName]
    set groups [expr { int(ceil([llength $loads] / double($::env(ECO_SPLIT_FANOUT)))) }]
    set sorted [lsort -integer -index 1 $loads]
    set size [expr { int(ceil([llength $sorted] / double($groups))) }]
    for { set g 0 } { $g < $groups } { incr g } {
      set members [lrange $sorted [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
      if { [llength $members] == 0 } {
        continue
      }
      set sx 0
      set sy 0
      foreach member $members {
        lassign [[[lindex $member 0] getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set n [llength $members]
      insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [get_nets $name] \
        -load_pins [lmap member $members { lindex $member 2 }] \
        -location [list [expr { $sx / $n / double($dbu) }] [expr { $sy / $n / double($dbu) }]] \
        -buffer_name eco_split_${tag}_$split -net_name eco_split_${tag}_net_$split
      incr split
    }
    puts [format "ECO %s: %s reads %.1f ps at a load, over %.1f: %d loads split over %d buffers" \
      $tag $name $slew $limit [llength $loads] $groups]
  }
  return $split
}

# Pass 1: clock leaves
eco_snapshot
# Leaf balancing
# The tree's leaves were balanced on placement estimates, which read some
# long branches up to 100 ps late. Here each leaf, and each lane with its
# view's insertion, is measured on the routed wires: early ones get pad
# buffers ahead of their driver, and late ones lose pads from the head of
# their chain, towards the latest branch that has no pads.
#
# Registers behind a clock gate cannot be clocked earlier than the gate's
# own tree takes them, so on the routed wires each gate's registers count
# towards the target with the pads ahead of the gate taken off, as a lane
# does, and the gate gains or loses pads like a leaf.
set stage [pad_stage_delay]
lassign [leaf_arrivals] leaves lanes gated
set natural {}
dict for {driver mean} $leaves {
  if { [llength [pad_chain [[$block findInst $driver] findITerm A]]] == 0 } {
    lappend natural $mean
  }
}
dict for {lane entry} $lanes {
  lassign $entry lane_pin arrival
  lappend natural [expr { $arrival - [llength [pad_chain $lane_pin]] * $stage }]
}
dict for {gate mean} $gated {
  set gate_pin [[$block findInst $gate] findITerm CLK]
  lappend natural [expr { $mean - [llength [pad_chain $gate_pin]] * $stage }]
}
set target [tcl::mathfunc::max {*}$natural]
puts [format "Leaf balancing on routed wires: stage %.1f ps, target %.1f ps" $stage $target]

set added 0
set removed 0
proc balance { iterm arrival tag } {
  global target stage added removed
  if { $iterm == "NULL" } {
    return
  }
  set count [expr { round(($target - $arrival) / $stage) }]
  if { $count > 0 } {
    pad_before $iterm $count clock_pad_eco_$tag
    incr added $count
  } elseif { $count < 0 } {
    set chain [pad_chain $iterm]
    set count [expr { min(-$count, [llength $chain]) }]
    foreach pad [lrange $chain 0 [expr { $count - 1 }]] {
      unpad $pad
      incr removed
    }
  }
}
dict for {driver mean} $leaves {
  balance [[$block findInst $driver] findITerm A] $mean leaf
}
dict for {lane entry} $lanes {
  lassign $entry lane_pin arrival
  balance $lane_pin $arrival lane
}
dict for {gate mean} $gated {
  balance [[$block findInst $gate] findITerm CLK] $mean gate
}
puts "Leaf balancing: $added pads added, $removed removed"

# SRAM clocks on buffers of their own
# The tree's hook hung each coefficient SRAM's clock pin on the nearest
# register leaf, whose flops then saw 66 ps of clock slew at TT against 60.
# Each SRAM gets a tree buffer beside its leaf's driver, fed from the same
# net. This comes after the leaf balancing, which reads the routed wires
# only as they were extracted.
set sram_buffers 0
foreach inst [$block getInsts] {
  if { ![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set leaf [driver_of [$iterm getNet]]
  if { $leaf == "" || ![string match clkbuf_leaf_* [$leaf getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_sram_$sram_buffers]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block clock_sram_net_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "[$inst getName] clock moved from [$leaf getName] to clock_sram_$sram_buffers"
  incr sram_buffers
}

eco_legalize
puts "ECO clock: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added"
eco_route clock
if { ![design_is_routed] } {
  error "ECO left unrouted nets after its clock pass"
}
extract_routed clock
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# Pass 2: port budgets against the balanced tree, then slew, setup and hold
# on the wires of the first pass. The new nets here are the repairs' own,
# short buffer-to-pin nets, so the margins are kept for what the second
# route moves.
# The repairs of this pass run without the incremental global route, whose
# first parasitics update in the setup repair stopped three ECOs with
# GRT-0703, and the pass's route then starts from a new global route.
eco_snapshot 0
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Ahead of the timing repairs, which then see the split's delay
puts "ECO data: [eco_split_routed_loads data] buffers split wide nets"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 2 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
# Hold buffers load the nets that the first repair_design sized, so slew
# and capacitance are repaired again after them.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_legalize
puts "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added"
eco_route_and_extract data after 5_2_route_data.odb
