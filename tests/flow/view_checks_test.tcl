# Tests of the corrections of a timing view's setup and hold values
# (flow/view_checks.tcl) on a made case, tests/flow/view_checks_case.v, at
# the slow corner without wires: an input with checks against two clocks, or
# against both edges of one, gets each clock edge's own correction. Run by
# make flow-view-checks-test; exits 1 if any check failed.

set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $here/../../flow/view_checks.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [list INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $here/view_checks_case.v
link_design view_case

source $here/checks.tcl

# Expects an error whose message holds a given text
proc check_error { script text message } {
  if { [catch { uplevel 1 $script } result] && [string match "*$text*" $result] } {
    check 1 $message
  } else {
    puts "  got: $result"
    check 0 $message
  }
}

proc read_text { path } {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text { path text } {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The rise and fall values of one pin's check against one clock edge, as a list
proc lib_values { path pin related kind clock_edge } {
  set text [read_text $path]
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr { $start + 1 }]]
  if { $end < 0 } {
    set end [string length $text]
  }
  set group [string range $text $start $end]
  set pattern [format {related_pin : "%s";\s*timing_type : %s_%s;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
                 $related $kind $clock_edge]
  if { ![regexp $pattern $group match rise fall] } {
    error "lib_values: no $kind value of $pin against $related's $clock_edge edge in $path"
  }
  return [list $rise $fall]
}

create_clock -name ck_a -period 1000 [get_ports ck_a]
create_clock -name ck_b -period 5000 [get_ports ck_b]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 100 -clock ck_a [get_ports {se d}]
set_load 10 [all_outputs]

set dir [file join [pwd] build/tests/view_checks]
file mkdir $dir
set lib $dir/view_case.lib
set limit 100

write_timing_model -library_name view_case $lib
file copy -force $lib $dir/raw.lib
set clocks [view_check_clocks $lib]
check { [lsort [dict get $clocks se]] eq {ck_a,rise ck_b,rise} } "se has checks against ck_a and ck_b"
check { [lsort [dict get $clocks d]] eq {ck_a,fall ck_a,rise} } "d has checks against both edges of ck_a"

set checks [view_check_slacks $limit $clocks]
write_timing_model -library_name view_case $lib.nominal
view_check_same $lib $lib.nominal
view_check_write $lib $checks

# Each correction from the case's own timing, taken on the one register that
# the pin reaches on that clock: setup as nominal slack at no transition less
# derated slack at the limit, hold as nominal less derated, both at no
# transition
proc expected { pin register kind } {
  global limit
  set side [expr { $kind eq "setup" ? "max" : "min" }]
  set values {}
  foreach edge {rise fall} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_input_transition [expr { $kind eq "setup" ? $limit : 0 }] [get_ports $pin]
    set derated [[lindex [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_pins $register/D]] 0] slack]
    unset_timing_derate
    set_input_transition 0 [get_ports $pin]
    set nominal [[lindex [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_pins $register/D]] 0] slack]
    lappend values [sta::time_sta_ui [expr { $nominal - $derated }]]
  }
  return $values
}

proc shifts { pin related kind {clock_edge rising} } {
  global dir lib
  set shifts {}
  foreach raw [lib_values $dir/raw.lib $pin $related $kind $clock_edge] \
    new [lib_values $lib $pin $related $kind $clock_edge] {
    lappend shifts [expr { $new - $raw }]
  }
  return $shifts
}

proc near { got want } {
  foreach a $got b $want {
    if { abs($a - $b) > 0.01 } {
      return 0
    }
  }
  return 1
}

foreach {pin related clock_edge register} {se ck_a rising fast_ff se ck_b rising slow_ff
                                            d ck_a rising d_ff d ck_a falling neg_ff} {
  foreach kind {setup hold} {
    set got [shifts $pin $related $kind $clock_edge]
    set want [expected $pin $register $kind]
    puts [format "%s %s against %s %s: shifted %.2f %.2f ps, the case's timing gives %.2f %.2f ps" \
            $pin $kind $related $clock_edge {*}$got {*}$want]
    check { [near $got $want] } "$pin's $kind value against $related $clock_edge takes $register's correction"
  }
}
set setup_a [lindex [shifts se ck_a setup] 0]
set setup_b [lindex [shifts se ck_b setup] 0]
check { $setup_b > $setup_a + 2 } "se's two setup corrections differ, the longer path's by more"
set setup_rise [lindex [shifts d ck_a setup rising] 0]
set setup_fall [lindex [shifts d ck_a setup falling] 0]
check { $setup_fall > $setup_rise + 2 } "d's corrections on the two edges of ck_a differ, the longer path's by more"

# The same test on a bad input: slacks keyed by pin alone, each pin's first
# clock edge serving all its checks, give se's ck_b values and d's falling
# values the rising ck_a correction, which the tests above must catch
set bad [dict create]
dict for {kind by_key} $checks {
  foreach key [dict keys $by_key] {
    dict set bad $kind $key [dict get $by_key ck_a,rise]
  }
}
file copy -force $dir/raw.lib $lib
view_check_write $lib $bad
check { ![near [shifts se ck_b setup] [expected se slow_ff setup]] } \
  "a view that gives ck_b's value ck_a's correction is told apart"
check { ![near [shifts d ck_a setup falling] [expected d neg_ff setup]] } \
  "a view that gives a falling-edge value the rising edge's correction is told apart"

# A group with one constraint, as write_timing_model gives a reset that is
# timed on its release only, is corrected on that edge
set text [read_text $dir/raw.lib]
set one [regsub {(related_pin : "ck_b";\s*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\})\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}} \
           $text {\1} single]
check { $one == 1 } "the case's view has se's setup group against ck_b"
write_text $dir/single.lib $single
view_check_write $dir/single.lib $checks
set single_text [read_text $dir/single.lib]
set raw_rise [lindex [lib_values $dir/raw.lib se ck_b setup rising] 0]
set pattern {related_pin : "ck_b";\s*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*\}}
check { [regexp $pattern $single_text match new_rise] && \
          [near [expr { $new_rise - $raw_rise }] [lindex [expected se slow_ff setup] 0]] } \
  "a group with a rise constraint alone takes the rise correction"

# Malformed inputs are refused
regsub -all {related_pin : "ck_b";} $text {related_pin : "ck_c";} wrong
write_text $dir/wrong_clock.lib $wrong
check_error { view_check_write $dir/wrong_clock.lib $checks } "which is no input timed into ck_c" \
  "a check against a clock with no timed path is refused"
regsub {related_pin : "ck_a";\s*timing_type : setup_rising;} $text {timing_type : setup_rising;} loose
write_text $dir/loose.lib $loose
check_error { view_check_clocks $dir/loose.lib } "follow their related_pin" \
  "a check without its related_pin is refused"
regsub -all {timing_type : (setup|hold)_(rising|falling);} $text {timing_type : combinational;} none
write_text $dir/none.lib $none
check_error { view_check_clocks $dir/none.lib } "no setup or hold value" "a view with no check is refused"

checks_done view_checks_test
