# Clock leaf measurement and padding, shared by the tree's hook and the ECO

# ORFS sources hooks inside a procedure, so what these procedures share is
# declared global.
global block pad_master lane_pad_master padding insertion
set block [ord::get_db_block]

# Lane clock insertion from the slow view
set handle [open $::env(LANE_VIEWS)/teq_lane_slow.lib]
set text [read $handle]
close $handle
if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion] } {
  utl::error FLW 750 "no clock insertion in the lane's slow view"
}

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
# A lane's chain ends in a tree buffer. A pad buffer drove the lane's clock
# pin at 86 ps of slew, while its timing view assumes a sharp edge there.
set lane_pad_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set padding 0

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pin of a register cell, as the timer's pin and the database's
proc clock_pin { cell } {
  set pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  return [list $pin [sta::sta_to_db_pin $pin]]
}

# Clock gate above a clock net, through the tree's buffers, or "" on the
# ungated tree
proc clock_gate_of { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    if { [string match $::env(CLOCK_GATE_MASTERS) [[$driver getMaster] getName]] } {
      return $driver
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock net that a tree buffer belongs to, from the builder's names
# (clkbuf_3_12_clk_regs, clkbuf_leaf_40_u_coef_loader.gated_clk)
proc tree_of { name } {
  regsub {^clkbuf_(leaf_)?[0-9]+_} $name {} tree
  return $tree
}

# Mean clock arrival of each ungated leaf driver's registers, each lane's
# pin arrival plus its insertion, and the mean arrival of each clock
# gate's registers
proc leaf_arrivals { } {
  global insertion
  set leaves [dict create]
  set lanes [dict create]
  set gated [dict create]
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    lassign [clock_pin $cell] pin iterm
    set arrival [get_property $pin arrival_max_rise]
    # A clock gate is a node of the tree, not a leaf
    if { [string match $::env(CLOCK_GATE_MASTERS) [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] == "teq_lane" } {
      dict set lanes [[$iterm getInst] getName] [list $iterm [expr { $arrival + $insertion }]]
      continue
    }
    set gate [clock_gate_of [$iterm getNet]]
    if { $gate != "" } {
      dict lappend gated [$gate getName] $arrival
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if { $driver != "" } {
      dict lappend leaves [$driver getName] $arrival
    }
  }
  foreach group {leaves gated} {
    dict for {driver arrivals} [set $group] {
      dict set $group $driver [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    }
  }
  return [list $leaves $lanes $gated]
}

# A chain of count buffers ahead of a clock input pin, at the pin. A lane's
# chain ends in a tree buffer.
proc pad_before { iterm count prefix } {
  global block pad_master lane_pad_master padding
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set lane [expr { [[[$iterm getInst] getMaster] getName] == "teq_lane" }]
  $iterm disconnect
  set previous $net
  for { set stage 0 } { $stage < $count } { incr stage } {
    set master [expr { $lane && $stage == $count - 1 ? $lane_pad_master : $pad_master }]
    set buffer [odb::dbInst_create $block $master ${prefix}_$padding]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${prefix}_net_$padding]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    incr padding
  }
  $iterm connect $previous
}

# Pad buffers ahead of a clock input pin, nearest the tree first
proc pad_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "" || ![string match clock_pad_* [$driver getName]]
         || [llength [$net getITerms]] != 2 } {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Take a pad buffer out of its chain, and return the net that now reaches
# the next stage
proc unpad { pad } {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $pad } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  return $input
}

# Median delay of a pad stage
proc pad_stage_delay { } {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_pad_leaf_* [$inst getName]] } {
      set name [$inst getName]
      lappend delays [expr { [get_property [get_pins $name/Y] arrival_max_rise]
                             - [get_property [get_pins $name/A] arrival_max_rise] }]
    }
  }
  return [lindex [lsort -real $delays] [expr { [llength $delays] / 2 }]]
}
