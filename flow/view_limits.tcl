# Transition limit on a view's input pins
#
# write_timing_model gives the input pins of a level's Liberty view no
# max_transition, so the top's repair_design never checked the transition at
# a lane's inputs, and sign-off had no limit there to check either: on the
# release 3.0 top, lane inputs read up to 249 ps at SS (lane 3's scan_in[1])
# and llr_ready 126 ps. The view's setup values are taken at this limit
# (view_checks.tcl), so the limit is what the top must repair to, and what
# sign-off checks at the top. 100 ps, about a ninth of the 889 ps clock
# period, keeps the lane's first stages near their delay at the lane's own
# driver, and a spine net to the farthest lane needs a repeater or two.
set view_input_max_transition 100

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
