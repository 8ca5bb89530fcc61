# Post-route ECO at the top: clock leaves and hold on extracted parasitics
#
# Two passes, each routed and extracted: the clock leaves first, then slew,
# setup and hold on the wires that the first pass leaves; and a third, setup
# and then hold, where the second leaves either short of its margin. Nets
# that an edit changes have no parasitics in the extraction that came before
# it, and the timer takes wire-load models for them; in one pass, the
# coefficient port's capture clock read 326 ps at FF to the repairs and
# 398 ps once routed, and its hold, repaired to +15 ps, came out at -30 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/osorno_teq/clock_leaves.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed wires
# The technology LEF has no via resistance, so the cuts take the values that
# the platform gives its estimates (setRC.tcl).
proc extract_routed { tag } {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  # Placement estimates first, then the extraction over them: a net that a
  # later edit changes is estimated again from its placement. Without them
  # the timer took wire-load models for such nets (EST-0027), and the
  # repairs put BUFx2 repeaters on long nets that read 342 to 358 ps of
  # slew once routed.
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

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

# Masters before a pass's edits, for its legalization
proc eco_snapshot { { incremental 1 } } {
  global block masters_before eco_incremental
  set eco_incremental $incremental
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # With incremental set, the global router follows the edits from here: the
  # nets that they change get new guides at -end_incremental (GRT-0009 counts
  # them), and every other net keeps the guides that the last route followed.
  # Without it, the pass's route starts from a new global route of every net.
  if { $incremental } {
    global_route -start_incremental
  }
}

proc eco_destroy_wires { } {
  global block
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Legalize only what a pass added or resized
proc eco_legalize { } {
  global block masters_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters_before $name] && [dict get $masters_before $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The flow's own detailed route arguments
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_args $access_args
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_layers {}
append_env_var route_layers ENABLE_RESISTANCE_AWARE -resistance_aware 0

# Routing a pass again on the kept guides
# Only the nets that the pass touched get new guides; every wire is then
# routed again on the guides. The first two ECOs routed the whole top from a
# new global route. A detailed route that kept the untouched wires and routed
# only the touched nets through them reported 448,000 violations half way
# through its first pass, and was stopped.
proc eco_route { tag } {
  global route_args route_layers access_args eco_incremental
  eco_destroy_wires
  global_connect
  if { $eco_incremental } {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS) {*}$route_layers
  } else {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS) {*}$route_layers
  }
  set drt_args [concat $route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${tag}_drc.rpt -verbose 1]]
  # The router can stop on a pin that it finds no access to (DRT-1231). The
  # pass then falls back to what the first two ECOs did: a new global route
  # of every net, and a detailed route of it.
  if { [catch { detailed_route {*}$drt_args } message] } {
    puts "ECO $tag: the detailed route on the kept guides stopped ($message); every net is routed again from a new global route"
    eco_destroy_wires
    pin_access {*}$access_args
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${tag}_again.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS) {*}$route_layers
    detailed_route {*}$drt_args
  }
}

# Wide nets whose routed loads break the slew limit get their loads split
# Each signal net of at least ECO_SPLIT_FANOUT loads is read on the last
# extraction against the limit less the slew margin, as repair_design reads
# its own. One over it is cut, by x, into groups of at most that many, and
# each group gets a buffer at its centre, fed from the old driver. Clock nets
# are left to the tree, and narrower nets to repair_design.
proc eco_split_routed_loads { tag } {
  global block dbu
  set limit [expr { $::env(ECO_MAX_SLEW) * (1.0 - $::env(SLEW_MARGIN) / 100.0) }]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend iterms $iterm
      }
    }
    if { [llength $iterms] < $::env(ECO_SPLIT_FANOUT) } {
      continue
    }
    set loads [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] 0] \
      [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
    set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property [lindex $load 2] slew_max }]]
    if { $slew <= $limit } {
      continue
    }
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

# A pass's route, antenna repair, database and extraction
proc eco_route_and_extract { route_tag extraction_tag } {
  global route_args
  eco_route $route_tag
  for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } { incr round } {
    if { ![repair_antennas] } {
      break
    }
    detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  if { ![design_is_routed] } {
    error "ECO left unrouted nets"
  }

  # Written before the extraction, which drops the router's patches and left
  # about 20,000 minimum-area markers in the first ECO's database.
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

  extract_routed $extraction_tag
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_skew -digits 1
}
eco_route_and_extract data after

# Pass 3: setup, then hold, on the wires of the second pass
# The second pass's hold buffers and its route take back some of what its
# setup repair gained. In the clean run at 343fdbe and in a scratch ECO on
# its detailed route with commit a1da65d's SDC, the second pass ended at
# -32.7 and -6.6 ps in the flow's view, and sign-off missed setup by 5.7 and
# 4.4 ps (llr_ready into the LLR merger) and shift output by 4.3 and 6.2 ps
# (lane 3's latch to scan_out[60]). A setup repair alone on that scratch
# database's extraction, at a 10 ps margin, resized 17 cells (11 up, 6 to a
# faster threshold) and added none; after its route the flow read +10.0 ps,
# and sign-off +9.9 ps of setup, +12.6 ps on the shift output and hold
# unchanged at +10.5 ps.
# On the top of 818c10c's flow (a scratch ECO with the second pass of
# 6cceb6b), the same repair reached +10.5 ps, but removed six of the second
# pass's hold buffers and swapped 16 cells to a faster threshold: hold read
# -19.1 ps before the route and -21.0 ps after it, and setup -6.2 ps once
# routed, 16.7 ps under what the repair left. So the setup repair keeps the
# hold buffers, its margin allows for that loss, and a hold repair follows
# it. The pass runs only where setup or hold is short of its margin, since
# its route takes about 25 minutes.
if { [worst_slack -max] < $::env(ECO_FINAL_SETUP_MARGIN) || [worst_slack -min] < $::env(ECO_FINAL_HOLD_MARGIN) } {
  eco_snapshot
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -skip_buffer_removal \
    -max_buffer_percent 1 -verbose
  repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN) -max_buffer_percent 2 -verbose
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  eco_legalize
  puts "ECO final: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added in all"
  eco_route_and_extract final final
} else {
  puts "ECO final: setup meets $::env(ECO_FINAL_SETUP_MARGIN) ps and hold $::env(ECO_FINAL_HOLD_MARGIN) ps, no third pass"
}
