# Netlist patch of a metal-only change: reading, checking and applying it
# to the open database. Every line of a patch names one spare cell or one
# connection:
#
#   take CELL                 a spare cell that the change uses; it must be
#                             unused (inputs on its group's tie, output open)
#   join CELL/PIN NET         joins a pin to NET, which is one of
#                               new:NAME      a net that this patch makes
#                               pin:INST/PIN  the net on a pin of the base
#                               net:NAME      a net of the base by name
#                               port:NAME     the net of a top-level port
#   free INST/PIN             takes a pin of the base off its net
#   move INST/PIN INST/PIN    moves a driver's net from the first pin to the
#                             second (the revision ties)
#
# Lines starting with # are comments.

# Database names escape the brackets of generate blocks and buses
proc eco_db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst { block name } {
  set inst [$block findInst [eco_db_name $name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $name]
  }
  return $inst
}

proc eco_find_iterm { block pin_path } {
  set slash [string last / $pin_path]
  set inst_name [string range $pin_path 0 [expr { $slash - 1 }]]
  set pin [string range $pin_path [expr { $slash + 1 }] end]
  set inst [eco_find_inst $block $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 731 "no instance $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 732 "no pin $pin on $inst_name ([[$inst getMaster] getName])"
  }
  return $iterm
}

# Reads the patch into a list of {operation arguments} in file order
proc eco_read_patch { path } {
  set operations {}
  set expected [dict create take 2 join 3 free 2 move 3]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set operation [lindex $words 0]
    if { ![dict exists $expected $operation] || [llength $words] != [dict get $expected $operation] } {
      close $file
      utl::error FLW 733 "$path line $number: cannot read '$line'"
    }
    lappend operations [list $number {*}$words]
  }
  close $file
  return $operations
}

# A spare is unused while every input is on its group's tie net and no
# output drives a net, scan pins and clock of a flop aside
proc eco_spare_unused { inst } {
  set tie_net ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if { [$iterm isInputSignal] && $pin ni {CLK SE SI} } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        return 0
      }
      set driver_tie 0
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
          set driver_tie 1
        }
      }
      if { !$driver_tie } {
        return 0
      }
    } elseif { [$iterm isOutputSignal] && $pin != "QN" } {
      if { [$iterm getNet] != "NULL" } {
        return 0
      }
    } elseif { $pin == "QN" && ![eco_feeds_scan_only [$iterm getNet]] } {
      return 0
    }
  }
  return 1
}

# A spare flop's QN feeds only the next scan input of its chain, directly or
# through the buffers that hold repair put on the shift path
proc eco_feeds_scan_only { net } {
  if { $net == "NULL" } {
    return 1
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if { [[$load getMTerm] getName] == "SI" } {
      continue
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return 0
    }
    foreach output [[$load getInst] getITerms] {
      if { [$output isOutputSignal] && ![eco_feeds_scan_only [$output getNet]] } {
        return 0
      }
    }
  }
  return 1
}

# Checks every line against the base and stops at the first fault:
# a missing cell, pin, net or port, a spare that is not a spare group's
# cell, or one already in use
proc eco_check_patch { block operations } {
  set taken {}
  foreach operation $operations {
    set rest [lassign $operation number verb]
    switch $verb {
      take {
        set name [lindex $rest 0]
        if { ![regexp {^g_spare\[\d+\]\.u_group/} $name] } {
          utl::error FLW 734 "line $number: $name is not a spare cell"
        }
        set inst [eco_find_inst $block $name]
        if { $inst == "NULL" } {
          utl::error FLW 735 "line $number: spare $name is missing from the base"
        }
        if { $name in $taken } {
          utl::error FLW 736 "line $number: spare $name is taken twice"
        }
        if { ![eco_spare_unused $inst] } {
          utl::error FLW 737 "line $number: spare $name is already in use"
        }
        lappend taken $name
      }
      join {
        lassign $rest pin_path target
        set cell [string range $pin_path 0 [expr { [string last / $pin_path] - 1 }]]
        if { [regexp {^g_spare} $cell] && $cell ni $taken } {
          utl::error FLW 738 "line $number: $cell is joined before it is taken"
        }
        eco_find_iterm $block $pin_path
        eco_check_target $block $number $target
      }
      free {
        eco_find_iterm $block [lindex $rest 0]
      }
      move {
        foreach pin_path $rest {
          eco_find_iterm $block $pin_path
        }
      }
    }
  }
  return $taken
}

proc eco_check_target { block number target } {
  lassign [split $target :] kind name
  switch $kind {
    new {}
    pin {
      if { [[eco_find_iterm $block $name] getNet] == "NULL" } {
        utl::error FLW 739 "line $number: pin $name is on no net"
      }
    }
    net {
      if { [$block findNet [eco_db_name $name]] == "NULL" && [$block findNet $name] == "NULL" } {
        utl::error FLW 770 "line $number: no net $name in the base"
      }
    }
    port {
      if { [$block findBTerm $name] == "NULL" } {
        utl::error FLW 771 "line $number: no port $name"
      }
    }
    default {
      utl::error FLW 772 "line $number: cannot read net $target"
    }
  }
}

proc eco_net { block target } {
  lassign [split $target :] kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      return [[eco_find_iterm $block $name] getNet]
    }
    net {
      set net [$block findNet [eco_db_name $name]]
      return [expr { $net != "NULL" ? $net : [$block findNet $name] }]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
}

# odb refuses to rewire a dont_touch cell, so each one that the patch
# rewires is released for the edit and kept again after it
proc eco_release { iterm released_name } {
  upvar 1 $released_name released
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    dict set released [$inst getName] $inst
  }
}

# Applies the patch and returns the nets whose pins changed
proc eco_apply_patch { block operations } {
  set touched [dict create]
  set released [dict create]
  foreach operation $operations {
    set rest [lassign $operation number verb]
    switch $verb {
      join {
        lassign $rest pin_path target
        set iterm [eco_find_iterm $block $pin_path]
        set net [eco_net $block $target]
        eco_release $iterm released
        set old [$iterm getNet]
        if { $old != "NULL" } {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
      }
      free {
        set iterm [eco_find_iterm $block [lindex $rest 0]]
        eco_release $iterm released
        set old [$iterm getNet]
        if { $old != "NULL" } {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
      }
      move {
        lassign $rest from_path to_path
        set from [eco_find_iterm $block $from_path]
        set to [eco_find_iterm $block $to_path]
        eco_release $from released
        eco_release $to released
        set net [$from getNet]
        $from disconnect
        if { [$to getNet] != "NULL" } {
          dict set touched [[$to getNet] getName] 1
          $to disconnect
        }
        $to connect $net
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name inst} $released {
    $inst setDoNotTouch 1
  }
  return [dict keys $touched]
}
