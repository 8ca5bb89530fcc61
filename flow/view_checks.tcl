# Setup and hold values of a level's timing view, derated and at the input
# transition the top may give
#
# write_timing_model gives each input pin scalar setup and hold values taken
# at the transition that the SDC sets on the pin (none for a view) and with
# no timing derate: on the release 3.0 lane, llr_ready's setup at SS read
# 226.4 ps at 126 ps of transition, where the lane's own timing with its
# derates gives 259.4 ps, 1.05 times the data path less 0.95 times the clock
# path. The top's derates act on the view's delay arcs but not on its check
# values, so the top read every path into a lane as too short, and flat timing
# missed setup by 53.7 ps on lane 0's llr_ready where the top's sign-off read
# +12.6 ps.
#
# These procedures correct each check value by the difference that the
# level's own timing finds on that pin and edge, into the endpoints of the
# clock that the value refers to:
#   setup: the model's value + (nominal slack at no transition
#          - derated slack at the transition limit)
#   hold:  the model's value + (nominal slack at no transition
#          - derated slack at no transition)
# The limit is put on each input pin as max_transition (view_limits.tcl), so
# the top must repair to it, and a slower input than the limit cannot occur
# in a top that passes; a faster one only shortens the lane's data path,
# which the setup value bounds. Hold is taken at no transition, where the
# data path is shortest, so it bounds every transition that the top gives.
# Both slacks of a pin come from one analysis each, so exceptions such as
# the scan pins' multicycle paths cancel out of the difference.

# Worst slack of each data input and edge into the endpoints of one edge of
# one clock, as a dict {port {rise fall}}; "" where no path is timed
proc view_port_slacks { side ports clock clock_edge } {
  set slacks [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set edges {}
    foreach edge {rise fall} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -${edge}_from $port -${clock_edge}_to $clock \
                      -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        # In seconds; an unconstrained path reads about 1e30
        set slack [$path slack]
        if { $slack > 1e-3 } {
          continue
        }
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend edges $worst
    }
    dict set slacks $name $edges
  }
  return $slacks
}

# The patterns of a written view's pin header, and of its setup and hold
# groups: related_pin, timing_type and one or two scalar constraints, with the
# related pin, the kind, the clock edge and the constraints as subexpressions
proc view_check_pin_pattern { } {
  return {pin\("([^"]+)"\)\s*\{}
}
proc view_check_group_pattern { } {
  return {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_(rising|falling);((?:\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\})+)}
}
proc view_check_kind_pattern { } {
  return {timing_type : (setup|hold)_(rising|falling);}
}

# The key of a check's clock edge, clock_port,rise or clock_port,fall, from
# the related pin and the rising or falling of its timing_type
proc view_check_key { related clock_edge } {
  return $related,[expr { $clock_edge eq "rising" ? "rise" : "fall" }]
}

# The clocks that each input's setup and hold values of a written view refer
# to, as a dict {pin {clock_port,edge ...}}, with edge rise or fall for the
# clock edge of the check. An input of the top reaches registers of several
# clocks (scan_en and test_mode reach clk and ring_clk registers), or of both
# edges of one (trst_n reaches tck's rising and falling registers), and the
# view then gives it one set of checks for each.
proc view_check_clocks { path } {
  set file [open $path r]
  set text [read $file]
  close $file
  set clocks [dict create]
  set pin ""
  set count 0
  foreach {match pin_name related kind clock_edge constraints} [regexp -all -inline \
      "[view_check_pin_pattern]|[view_check_group_pattern]" $text] {
    if { $pin_name ne "" } {
      set pin $pin_name
      continue
    }
    if { $pin eq "" } {
      error "view_check_clocks: a $kind value in $path before any pin"
    }
    set key [view_check_key $related $clock_edge]
    if { ![dict exists $clocks $pin] || [lsearch -exact [dict get $clocks $pin] $key] < 0 } {
      dict lappend clocks $pin $key
    }
    incr count
  }
  set groups [regexp -all [view_check_kind_pattern] $text]
  if { $count == 0 } {
    error "view_check_clocks: no setup or hold value in $path"
  }
  if { $count != $groups } {
    error "view_check_clocks: $count of $groups setup and hold groups in $path follow their related_pin\
      and hold scalar constraints"
  }
  return $clocks
}

# Slacks for the corrections, on the inputs that a written view gives checks,
# as a dict {kind_side {clock_port,edge {pin {rise fall}}}}: the worst slack
# of each pin into the endpoints of each clock edge that its checks refer to.
# Leaves the design with no input transition and no derates, the state in
# which the model is then written.
proc view_check_slacks { transition clocks } {
  # The SDC's input delays count from a register's clock pin, whose arrival
  # the derates move too (12.9 ps on llr_ready at SS), so for the differences
  # each input is put at an edge of a clock that its checks refer to, the
  # first one named. The input then starts at a fixed time, and the derates
  # and the transition move only the data path and the capture clock's path,
  # which are the same whichever clock the input delay refers to: one input
  # delay serves a pin's checks against every clock. The sign-off SDC helper
  # refuses a second clock on a port that had a reference pin.
  set targets [dict create]
  set data {}
  dict for {pin keys} $clocks {
    foreach key $keys {
      lassign [split $key ,] port clock_edge
      if { ![dict exists $targets $key] } {
        set clock ""
        foreach candidate [all_clocks] {
          if { [lsearch -exact [get_full_name [get_property $candidate sources]] $port] >= 0 } {
            set clock $candidate
          }
        }
        if { $clock eq "" } {
          error "view_check_slacks: no clock on $port, which $pin's checks refer to"
        }
        dict set targets $key [dict create clock $clock edge $clock_edge pins {}]
      }
      dict update targets $key target {
        dict lappend target pins [get_ports $pin]
      }
    }
    set first [dict get $targets [lindex $keys 0] clock]
    set_input_delay 0 -clock $first [get_ports $pin]
    lappend data [get_ports $pin]
  }
  set slacks [dict create]
  set_input_transition $transition $data
  dict for {key target} $targets {
    dict with target {
      dict set slacks setup_derated $key [view_port_slacks max $pins $clock $edge]
    }
  }
  set_input_transition 0 $data
  dict for {key target} $targets {
    dict with target {
      dict set slacks hold_derated $key [view_port_slacks min $pins $clock $edge]
    }
  }
  unset_timing_derate
  dict for {key target} $targets {
    dict with target {
      dict set slacks setup_nominal $key [view_port_slacks max $pins $clock $edge]
      dict set slacks hold_nominal $key [view_port_slacks min $pins $clock $edge]
    }
  }
  return $slacks
}

# Two written views must be the same apart from their library name
proc view_check_same { first second } {
  foreach path [list $first $second] {
    set file [open $path r]
    set text [read $file]
    close $file
    regsub {library\s*\([^)]*\)} $text {library()} text
    lappend texts $text
  }
  if { [lindex $texts 0] ne [lindex $texts 1] } {
    error "view_check_same: write_timing_model gave $first and $second apart, so it takes in\
      derates or input delays, which the corrections would then count twice"
  }
}

# The correction of one value, in ps, from two slacks in the library's time unit
proc view_check_shift { nominal derated pin edge kind } {
  if { $nominal eq "" || $derated eq "" } {
    error "view_check_write: $pin has a $kind value for a $edge input but no $kind path from it was timed"
  }
  set shift [sta::time_sta_ui [expr { $nominal - $derated }]]
  if { $shift < -0.05 } {
    error "view_check_write: $pin's $edge $kind slack is better derated than nominal ([format %.2f $shift] ps)"
  }
  return $shift
}

# Rewrite the scalar setup and hold values of a written view; each group
# holds a rise or a fall constraint of the input, or both
proc view_check_write { path checks } {
  set file [open $path r]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "view_check_write: $path is not in ps"
  }
  set pattern "([view_check_pin_pattern])|[view_check_group_pattern]"
  set constraint {((rise|fall)_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\);)}
  set out ""
  set position 0
  set pin ""
  set changed 0
  set largest 0.0
  set start 0
  while { [regexp -start $start -indices $pattern $text all pin_group pin_name related kind clock_edge \
             constraints] } {
    append out [string range $text $position [expr { [lindex $all 0] - 1 }]]
    if { [lindex $pin_group 0] >= 0 } {
      set pin [string range $text {*}$pin_name]
      append out [string range $text {*}$all]
    } else {
      set kind [string range $text {*}$kind]
      set related [string range $text {*}$related]
      set key [view_check_key $related [string range $text {*}$clock_edge]]
      if { $pin eq "" || ![dict exists $checks ${kind}_nominal $key $pin] } {
        error "view_check_write: a $kind value against $related in $path under pin '$pin',\
          which is no input timed into $related's endpoints"
      }
      # The group up to its constraints, then each constraint with its value moved
      append out [string range $text [lindex $all 0] [expr { [lindex $constraints 0] - 1 }]]
      set body [string range $text {*}$constraints]
      set body_out ""
      set body_position 0
      while { [regexp -start $body_position -indices $constraint $body match head edge value tail] } {
        set edge [string range $body {*}$edge]
        set index [expr { $edge eq "rise" ? 0 : 1 }]
        set nominal [lindex [dict get $checks ${kind}_nominal $key $pin] $index]
        set derated [lindex [dict get $checks ${kind}_derated $key $pin] $index]
        set shift [view_check_shift $nominal $derated "$pin (against $key)" $edge $kind]
        if { $shift > $largest } {
          set largest $shift
        }
        append body_out [string range $body $body_position [expr { [lindex $match 0] - 1 }]] \
          [string range $body {*}$head] \
          [format %.5f [expr { [string range $body {*}$value] + $shift }]] \
          [string range $body {*}$tail]
        set body_position [expr { [lindex $match 1] + 1 }]
      }
      append out $body_out [string range $body $body_position end]
      incr changed
    }
    set position [expr { [lindex $all 1] + 1 }]
    set start $position
  }
  append out [string range $text $position end]
  set timed [regexp -all [view_check_kind_pattern] $text]
  if { $changed == 0 || $changed != $timed } {
    error "view_check_write: corrected $changed of $timed setup and hold groups in $path"
  }
  set file [open $path w]
  puts -nonewline $file $out
  close $file
  puts [format "view_check_write: %d setup and hold groups of %s corrected, by at most %.1f ps" \
          $changed $path $largest]
}
