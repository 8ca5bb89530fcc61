# Flat func timing of osorno_teq and its four lanes at one corner

set corner $::env(STA_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]

# Libraries
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $groups {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*] 0]
  }
}

# The 256x128 SRAM has a typical view only, which both corners read
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Netlists
read_verilog $::env(STA_LANE_NETLIST)
read_verilog $::env(STA_TOP_NETLIST)
link_design osorno_teq

# Clocks are propagated once the netlists hold a tree
set propagated [expr { $::env(STA_PROPAGATE) eq "1" }]
set ::clock_tree_built $propagated

# Constraints
# The top SDC does not name the lane's SRAM, so its derate comes from the
# lane SDC and is repeated here. Its port budgets take as reference the
# register nearest the clock's mean arrival when the SDC is read, so the
# parasitics are read before it too: read only after it, the reference was
# chosen on wires of zero length, a register at 301.4 ps at FF where
# sign-off reports a mean arrival of 340.9 ps, and the coefficient port's
# hold read -4.6 ps flat where sign-off reads at least +12.6 ps.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set parasitics [expr { $::env(STA_LANE_SPEF) ne "" && $::env(STA_TOP_SPEF) ne "" }]
proc read_parasitics {} {
  global lanes
  read_spef $::env(STA_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(STA_LANE_SPEF)
  }
}
if { $parasitics } {
  read_parasitics
}

# Port budget reference
# sdc.tcl averages the clock arrival over every register that it finds. Flat,
# that takes in the lanes' registers and the SRAMs, which the top's sign-off
# sees as macros and leaves out, so each time the SDC sources sdc.tcl its
# register list is cut here to the top's own registers. On the release 2.2
# base the mean over all registers was 564.0 ps at SS against 588.6 ps over
# the top's own, and llr_data[6] read +3.8 ps where sign-off reads +27.6 ps.
set arrival_procedures /opt/signoff/sdc.tcl
proc top_registers_only {command code result operation} {
  if { [file normalize [lindex $command end]] ne $::arrival_procedures } {
    return
  }
  # A second source of sdc.tcl brings its own procedure back, which is cut again
  if { [info commands ::clock_arrival::every_latency] ne "" } {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set top [sta::top_instance]
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        set instance [$pin instance]
        if { [$instance parent] eq $top && ![get_property $instance is_memory] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

set ::env(TEQ_MODE) func
read_sdc $::env(STA_SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if { $propagated } {
  set_propagated_clock [all_clocks]
}

# Parasitics
# Read again after the SDC, whose output loads are timed right only with the
# SPEF read after them. The top's SPEF goes first: read after the lanes', it
# replaced the lane's part of every net that crosses a lane edge, so each
# lane output lost its 25 fF inside the lane and hold through the lane edges
# read 200 ps short. The CTS dummy loads drive nothing and have no
# parasitics, nor has an output that no net leaves or whose net has no load
# pin and no port (an unused spare cell's, which the netlist writes open, or
# an unused revision tie's), and every other driver must have them.
if { $parasitics } {
  read_parasitics
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  # The list runs from the first count to the partial one. A non-greedy
  # regexp over it stalled for minutes where most drivers were missing.
  set list_start [string first " unannotated drivers." $report]
  set list_end [string first " partially unannotated drivers." $report]
  if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || $list_start < 0
       || $list_end < $list_start } {
    puts "FLAT-STA FAIL: report_parasitic_annotation could not be read"
    exit 1
  }
  set unannotated_list [string range $report $list_start $list_end]
  set missing {}
  set open_outputs 0
  foreach line [split $unannotated_list \n] {
    set pin [string trim $line]
    if { [string match */* $pin] && ![string match */clkload*/Y $pin] && ![string match clkload*/Y $pin] } {
      # Only a pin found here whose net is none (OpenSTA gives it as NULL),
      # or that reaches no load pin and no port, is taken as open
      set object [get_pins -quiet $pin]
      set open 0
      if { [llength $object] == 1 } {
        set net [get_nets -quiet -of_objects $object]
        set open [expr { $net in {"" NULL}
                         || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                             && [llength [get_ports -quiet -of_objects $net]] == 0) }]
      }
      if { $open } {
        incr open_outputs
        continue
      }
      lappend missing $pin
    }
  }
  puts "$unannotated drivers without parasitics, [llength $missing] of them other than dummy loads\
    and $open_outputs open outputs"
  foreach pin [lrange $missing 0 19] {
    puts "  no parasitics: $pin"
  }
  if { [llength $missing] > 0 } {
    puts "FLAT-STA FAIL: [llength $missing] drivers without parasitics"
    exit 1
  }
} else {
  puts "no parasitics: every wire is taken as zero"
}

# Reference of each clock's budgets
if { [info commands ::clock_arrival::every_latency] eq "" } {
  puts "FLAT-STA FAIL: the SDC did not source $arrival_procedures, so the budgets' reference is unknown"
  exit 1
}
foreach clock {clk ring_clk tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  set references [array names ::clock_arrival::chosen $clock,*]
  if { ![dict size $means] || [llength $references] != 1 } {
    puts "$clock port budgets: no propagated reference"
    continue
  }
  set pin $::clock_arrival::chosen([lindex $references 0])
  puts [format "%s port budgets from %s at %.1f ps, mean of %d top registers %.1f ps" $clock \
    [get_full_name $pin] [sta::time_sta_ui [lindex [dict get $pins $pin] 1]] [dict size $pins] \
    [sta::time_sta_ui [lindex $means 1]]]
}

# Reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_ps [sta::time_sta_ui $setup_wns]
set hold_ps [sta::time_sta_ui $hold_wns]
puts [format "%s func: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  $setup_ps [sta::time_sta_ui $setup_tns] $hold_ps [sta::time_sta_ui $hold_tns]]

# Port paths, worst first
foreach side {max min} {
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set path [lindex [find_timing_paths -path_delay $side -$direction $ports -sort_by_slack] 0]
    puts [format "  %s %s port: %.1f ps, %s to %s" [dict get {max setup min hold} $side] \
      [dict get {from input to output} $direction] [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  }
}

# Paths that cross a lane edge, worst first
foreach lane $lanes {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through [get_pins $lane/*] -group_path_count 1]
    foreach path $paths {
      puts [format "  %s %s through the lane edge: %.1f ps to %s" $lane \
        [dict get {max setup min hold} $side] [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
    }
  }
}

if { $setup_ps >= 0 && $hold_ps >= 0 } {
  puts "FLAT-STA PASS: $corner func, setup [format %.1f $setup_ps] ps, hold [format %.1f $hold_ps] ps"
} else {
  puts "FLAT-STA FAIL: $corner func, setup [format %.1f $setup_ps] ps, hold [format %.1f $hold_ps] ps"
  exit 1
}
