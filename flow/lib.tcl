# Procedures that the flow hooks have in common

# Hierarchical paths of every instance of the named modules in the
# synthesized netlist. Yosys keeps the hierarchy, but OpenROAD links the
# design flat, so module membership survives only in instance names.
proc module_instances { netlist top modules } {
  set children [dict create]
  set module ""
  set handle [open $netlist]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name] } {
      set module [string trimleft $name "\\"]
      dict set children $module {}
    } elseif { $module != "" && [regexp {^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\($} $line -> type inst] } {
      dict lappend children $module [list [string trimleft $type "\\"] [string trimleft $inst "\\"]]
    } elseif { [regexp {^\s*endmodule} $line] } {
      set module ""
    }
  }
  close $handle

  set found {}
  set stack [list [list $top ""]]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] module path
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $children $module] {
      lassign $child type inst
      if { ![dict exists $children $type] } {
        continue
      }
      set child_path [expr { $path == "" ? $inst : "$path/$inst" }]
      foreach wanted $modules {
        # The front end names each copy of a module after its instance
        if { $type == $wanted || [string match "$wanted\$*" $type] } {
          lappend found $child_path
        }
      }
      lappend stack [list $type $child_path]
    }
  }
  return $found
}

proc under_any { name paths } {
  foreach path $paths {
    if { [string first "$path/" $name] == 0 } {
      return 1
    }
  }
  return 0
}

# Standard-cell area under the given hierarchy paths, in um2
proc cell_area_under { block { paths * } } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" } {
      continue
    }
    if { $paths == "*" || [under_any [$inst getName] $paths] } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  return $area
}

proc find_macro { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "*$pattern*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 700 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap { value pitch { offset 0.0 } } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc snap_down { value pitch { offset 0.0 } } {
  return [expr { $offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch }]
}

# Ports sorted into the given groups of name patterns, in pattern order,
# then by name, bus bits ascending
proc ports_in_groups { block groups } {
  set entries {}
  foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    if { $sig == "POWER" || $sig == "GROUND" } {
      continue
    }
    set name [$bterm getName]
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set group 0
    set position -1
    foreach patterns $groups {
      set position [lsearch -exact [lmap pattern $patterns { string match $pattern $base }] 1]
      if { $position >= 0 } {
        break
      }
      incr group
    }
    if { $position < 0 } {
      utl::error FLW 701 "port $name belongs to no pin group"
    }
    lappend entries [list $group $position $base $bit $name]
  }
  set entries [lsort -integer -index 3 $entries]
  set entries [lsort -dictionary -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]

  set result [lrepeat [llength $groups] {}]
  foreach entry $entries {
    set group [lindex $entry 0]
    lset result $group [concat [lindex $result $group] [list [lindex $entry 4]]]
  }
  return $result
}

# Spread pins evenly over a span of the south or west edge, on the
# layer's track grid
proc spread_pins { names layer edge start end pitch offset depth } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($end - $start) / $count }]
  if { $step < 2 * $pitch } {
    utl::error FLW 702 "[llength $names] pins do not fit between $start and $end um"
  }
  set position [expr { $start + $step / 2.0 }]
  foreach name $names {
    set along [snap $position $pitch $offset]
    if { $edge == "south" } {
      set location [list $along [expr { $depth / 2 }]]
      set size [list 0.024 $depth]
    } else {
      set location [list [expr { $depth / 2 }] $along]
      set size [list $depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# Net on a port, created when synthesis left the port unconnected
proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 721 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Net on an instance's output pin, created when the pin drives nothing
proc scan_output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Walk a chain from its scan_in port and return one entry a stage:
# instance, cell and whether the stage inverts, then the port reached.
# Buffers and inverters of repair are followed, and inverters count
# towards the polarity of the stage that drives them.
proc trace_scan_chain { block chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stages {}
  set polarity 0
  set visited [dict create]
  while { $net != "NULL" } {
    set next {}
    set frontier [list [list $net 0]]
    while { [llength $frontier] > 0 } {
      lassign [lindex $frontier 0] here inverted
      set frontier [lrange $frontier 1 end]
      foreach bterm [$here getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out\[*} [$bterm getName]] } {
          lappend next [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$here getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* [$master getName]] && $pin == "SI" } {
          lappend next [list flop $inst $inverted]
        } elseif { [string match DLL* [$master getName]] && $pin == "D" } {
          lappend next [list latch $inst $inverted]
        } elseif { [regexp {^AND2} [$master getName]] && [string match scan_out_and_* [$inst getName]] } {
          lappend next [list gate $inst $inverted]
        } elseif { [regexp {^(BUF|INV|HB\d)} [$master getName]] } {
          set out [lindex [lmap term [$inst getITerms] { expr { [$term isOutputSignal] ? [$term getNet] : [continue] } }] 0]
          if { $out != "NULL" && $out != "" } {
            lappend frontier [list $out [expr { $inverted ^ [string match INV* [$master getName]] }]]
          }
        }
      }
    }
    if { [llength $next] != 1 } {
      return [list $stages error "[llength $next] successors after stage [llength $stages]"]
    }
    lassign [lindex $next 0] kind target inverted
    if { [llength $stages] > 0 } {
      lset stages end 2 [expr { [lindex $stages end 2] ^ $inverted }]
    } elseif { $inverted } {
      return [list $stages error "scan_in\[$chain\] reaches the chain inverted"]
    }
    switch $kind {
      port {
        return [list $stages port $target]
      }
      flop {
        if { [dict exists $visited [$target getName]] } {
          return [list $stages error "loop at [$target getName]"]
        }
        dict set visited [$target getName] 1
        lappend stages [list [$target getName] [[$target getMaster] getName] 1]
        set net [[$target findITerm QN] getNet]
      }
      latch {
        lappend stages [list [$target getName] [[$target getMaster] getName] 0]
        set net [[$target findITerm Q] getNet]
      }
      gate {
        set net [[$target findITerm Y] getNet]
      }
    }
  }
  return [list $stages error "chain $chain ends on an open output"]
}

# Spare groups by index, from their instance names g_spare[N].u_group/...
proc spare_groups { block } {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^g_spare\\?\[(\d+)\\?\]\.u_group/} [$inst getName] -> index] } {
      dict lappend groups $index $inst
    }
  }
  return $groups
}

# Centres of a grid of columns x rows over a rectangle, row by row from the
# south
proc grid_points { x_lo y_lo x_hi y_hi grid } {
  lassign [split $grid x] columns rows
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend points [list [expr { $x_lo + ($column + 0.5) * ($x_hi - $x_lo) / $columns }] \
                           [expr { $y_lo + ($row + 0.5) * ($y_hi - $y_lo) / $rows }]]
    }
  }
  return $points
}

# Occupied spans of each row, in DBU, from every placed instance and the
# given keep-out margin around blocks
proc row_occupancy { block block_margin } {
  set spans [dict create]
  foreach row [$block getRows] {
    dict set spans [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set margin [expr { [[$inst getMaster] isBlock] ? $block_margin : 0 }]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$box yMax] + $margin > [$row_box yMin] && [$box yMin] - $margin < [$row_box yMax] } {
        dict lappend spans [$row getName] [list [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }]]
      }
    }
  }
  return $spans
}

# Places a group's cells side by side in the rows nearest (x, y), at most
# width um to a row, on free sites. The cells are FIRM, so that placement,
# repair and the tree leave them where they stand.
proc place_cluster { block insts x y width spans_name } {
  upvar 1 $spans_name spans
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -command [list row_distance [expr { round($y * $dbu) }]] [$block getRows]]
  set start [expr { round(($x - $width / 2.0) * $dbu) }]
  set limit [expr { round($width * $dbu) }]
  set pending $insts
  foreach row $rows {
    if { [llength $pending] == 0 } {
      break
    }
    # Only row pieces that hold the point, which macros may cut off
    set row_box [$row getBBox]
    set center [expr { round($x * $dbu) }]
    if { $center < [$row_box xMin] || $center >= [$row_box xMax] } {
      continue
    }
    set site [[$row getSite] getWidth]
    set cursor [expr { [$row_box xMin] + (max($start - [$row_box xMin], 0) / $site) * $site }]
    set end [expr { $cursor + $limit }]
    set row_spans [dict get $spans [$row getName]]
    while { [llength $pending] > 0 } {
      set inst [lindex $pending 0]
      set cell_width [[$inst getMaster] getWidth]
      set moved 1
      while { $moved } {
        set moved 0
        foreach span $row_spans {
          lassign $span lo hi
          if { $cursor < $hi && $cursor + $cell_width > $lo } {
            set cursor [expr { [$row_box xMin] + (($hi - [$row_box xMin] + $site - 1) / $site) * $site }]
            set moved 1
          }
        }
      }
      if { $cursor + $cell_width > $end || $cursor + $cell_width > [$row_box xMax] } {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend row_spans [list $cursor [expr { $cursor + $cell_width }]]
      set cursor [expr { $cursor + $cell_width }]
      set pending [lrange $pending 1 end]
    }
    dict set spans [$row getName] $row_spans
  }
  if { [llength $pending] > 0 } {
    utl::error FLW 720 "[llength $pending] cells of a cluster at ($x, $y) found no free site"
  }
}

proc row_distance { y first second } {
  set first_distance [expr { abs([[$first getBBox] yMin] - $y) }]
  set second_distance [expr { abs([[$second getBBox] yMin] - $y) }]
  return [expr { $first_distance - $second_distance }]
}

# Places spare group N at the Nth point; the counts must agree
proc place_spare_groups { block points width } {
  set margin [expr { round($::env(SPARE_BLOCK_MARGIN) * [$block getDbUnitsPerMicron]) }]
  set groups [spare_groups $block]
  if { [dict size $groups] != [llength $points] } {
    utl::error FLW 721 "[dict size $groups] spare groups in the netlist, [llength $points] points on the spare grid"
  }
  set spans [row_occupancy $block $margin]
  set cells 0
  for { set index 0 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points $index] x y
    set insts [lsort -command compare_inst_names [dict get $groups $index]]
    place_cluster $block $insts $x $y $width spans
    incr cells [llength $insts]
    puts [format "Spare group %d: %d cells at (%.1f, %.1f) um" $index [llength $insts] $x $y]
  }
  puts "Spare grid: [llength $points] groups, $cells cells"
  return $spans
}

proc compare_inst_names { first second } {
  return [string compare [$first getName] [$second getName]]
}
