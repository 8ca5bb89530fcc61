# Post-route ECO at the top: procedures of its passes

# Parasitics of the routed wires
# The technology LEF has no via resistance, so the cuts take the values that
# the platform gives its estimates (setRC.tcl).
proc eco_via_resistance { } {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Placement estimates first, then the extraction over them: a net that a
# later edit changes is estimated again from its placement. Without them the
# timer took wire-load models for such nets (EST-0027), and the repairs put
# BUFx2 repeaters on long nets that read 342 to 358 ps of slew once routed.
proc eco_read_parasitics { spef } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc extract_routed { tag } {
  eco_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  write_spef $spef
  eco_read_parasitics $spef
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

# A pass's route, antenna repair, database and extraction
proc eco_route_and_extract { route_tag extraction_tag database } {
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
  orfs_write_db $::env(RESULTS_DIR)/$database

  extract_routed $extraction_tag
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_skew -digits 1
}

# Slow loads on the last extraction
# A net's driver and input pins, and the worst slew at those pins on the
# last extraction, read against the limit less the slew margin as
# repair_design reads its own.
proc eco_slew_limit { } {
  return [expr { $::env(ECO_MAX_SLEW) * (1.0 - $::env(SLEW_MARGIN) / 100.0) }]
}

proc eco_net_loads { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc eco_load_pins { loads } {
  return [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

proc eco_worst_slew { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
}

# Nets whose routed loads break the slew limit get a repeater
# Each signal net narrower than ECO_SPLIT_FANOUT whose slew at a load is over
# the limit gets a buffer halfway between its driver and the centre of its
# loads, which then drives every load. Wider nets are split by
# eco_split_routed_loads.
proc eco_repeat_slow_nets { tag } {
  global block dbu
  set limit [eco_slew_limit]
  set repeated 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    lassign [eco_net_loads $net] driver loads
    if { $driver == "" || [llength $loads] == 0 || [llength $loads] >= $::env(ECO_SPLIT_FANOUT) } {
      continue
    }
    set pins [eco_load_pins $loads]
    set slew [eco_worst_slew $pins]
    if { $slew <= $limit } {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set n [llength $loads]
    lassign [$driver getAvgXY] found dx dy
    set x [expr { ($dx + $sx / $n) / 2.0 / $dbu }]
    set y [expr { ($dy + $sy / $n) / 2.0 / $dbu }]
    set name [$net getName]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [get_nets $name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_repeat_${tag}_$repeated -net_name eco_repeat_${tag}_net_$repeated
    puts [format "ECO %s: %s reads %.1f ps at a load, over %.1f: repeater at (%.1f, %.1f)" $tag $name $slew $limit $x $y]
    incr repeated
  }
  return $repeated
}
