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
# These procedures correct each check value by the difference that the lane's
# own timing finds on that pin and edge:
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

# Worst slack of each data input and edge, as a dict {port {rise fall}}
proc view_port_slacks { side ports } {
  set slacks [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set edges {}
    foreach edge {rise fall} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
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

# The clock port that each input's setup and hold values of a written view
# refer to, as a dict {pin clock_port}; one a pin
proc view_check_clocks { path } {
  set file [open $path r]
  set text [read $file]
  close $file
  set clocks [dict create]
  set pin ""
  foreach {match pin_name related kind} [regexp -all -inline \
      {pin\("([^"]+)"\)\s*\{|related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;} $text] {
    if { $pin_name ne "" } {
      set pin $pin_name
      continue
    }
    if { [dict exists $clocks $pin] && [dict get $clocks $pin] ne $related } {
      error "view_check_clocks: $pin in $path has checks against [dict get $clocks $pin] and $related"
    }
    dict set clocks $pin $related
  }
  if { [dict size $clocks] == 0 } {
    error "view_check_clocks: no setup or hold value in $path"
  }
  return $clocks
}

# Slacks for the corrections, on the inputs that a written view gives checks.
# Leaves the design with no input transition and no derates, the state in
# which the model is then written.
proc view_check_slacks { transition clocks } {
  # The SDC's input delays count from a register's clock pin, whose arrival
  # the derates move too (12.9 ps on llr_ready at SS), so for the differences
  # each input is put at the edge of the clock that its checks refer to.
  set data {}
  dict for {pin port} $clocks {
    set clock ""
    foreach candidate [all_clocks] {
      if { [lsearch -exact [get_full_name [get_property $candidate sources]] $port] >= 0 } {
        set clock $candidate
      }
    }
    if { $clock eq "" } {
      error "view_check_slacks: no clock on $port, which $pin's checks refer to"
    }
    set_input_delay 0 -clock $clock [get_ports $pin]
    lappend data [get_ports $pin]
  }
  set_input_transition $transition $data
  set setup_derated [view_port_slacks max $data]
  set_input_transition 0 $data
  set hold_derated [view_port_slacks min $data]
  unset_timing_derate
  set setup_nominal [view_port_slacks max $data]
  set hold_nominal [view_port_slacks min $data]
  return [dict create setup_derated $setup_derated hold_derated $hold_derated \
            setup_nominal $setup_nominal hold_nominal $hold_nominal]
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

# Rewrite the scalar setup and hold values of a written view
proc view_check_write { path checks } {
  set file [open $path r]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "view_check_write: $path is not in ps"
  }
  set pattern {(pin\("([^"]+)"\)\s*\{)|(timing_type : (setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\);)}
  set out ""
  set position 0
  set pin ""
  set changed 0
  set largest 0.0
  set start 0
  while { [regexp -start $start -indices $pattern $text all pin_group pin_name before kind rise middle fall after] } {
    append out [string range $text $position [expr { [lindex $all 0] - 1 }]]
    if { [lindex $pin_group 0] >= 0 } {
      set pin [string range $text {*}$pin_name]
      append out [string range $text {*}$all]
    } else {
      set kind [string range $text {*}$kind]
      if { $pin eq "" || ![dict exists $checks ${kind}_nominal $pin] } {
        error "view_check_write: a $kind value in $path under pin '$pin', which is no timed input"
      }
      set values {}
      foreach edge {rise fall} index {0 1} range [list $rise $fall] {
        set nominal [lindex [dict get $checks ${kind}_nominal $pin] $index]
        set derated [lindex [dict get $checks ${kind}_derated $pin] $index]
        set shift [view_check_shift $nominal $derated $pin $edge $kind]
        if { $shift > $largest } {
          set largest $shift
        }
        lappend values [format %.5f [expr { [string range $text {*}$range] + $shift }]]
      }
      append out [string range $text {*}$before] [lindex $values 0] [string range $text {*}$middle] \
        [lindex $values 1] [string range $text {*}$after]
      incr changed
    }
    set position [expr { [lindex $all 1] + 1 }]
    set start $position
  }
  append out [string range $text $position end]
  set timed [regexp -all {timing_type : (setup|hold)_rising;} $text]
  if { $changed == 0 || $changed != $timed } {
    error "view_check_write: corrected $changed of $timed setup and hold values in $path"
  }
  set file [open $path w]
  puts -nonewline $file $out
  close $file
  puts [format "view_check_write: %d setup and hold values of %s corrected, by at most %.1f ps" \
          $changed $path $largest]
}
