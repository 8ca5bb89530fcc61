# Slew limit on a view's input pins
#
# write_timing_model gives the input pins of a level's Liberty view no
# max_transition, so the top's repair_design never checked the slew at a
# lane's inputs, and sign-off has no limit there to check either. On the
# third build, long spine nets into lane 3's scan_in and test_mode pins read
# 2.1 to 3.8 ns of slew at the pin, from placement estimates and the routed
# extraction alike. Each pin feeds a cell inside the lane (the input buffer
# that the flow puts on every port), so it gets the cell libraries' own limit,
# their default_max_transition of 320 ps.
set view_input_max_transition 320

proc view_limit_inputs { path limit } {
  set file [open $path r]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "view_limit_inputs: $path is not in ps"
  }
  set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
  if { $count == 0 } {
    error "view_limit_inputs: no input pin in $path"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "view_limit_inputs: max_transition $limit on $count input pins of $path"
}
