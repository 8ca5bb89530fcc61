# Pass and fail reporting shared by the flow's Tcl tests: each check prints
# its outcome, and checks_done exits 1 if any failed.

set failures 0

proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc checks_done { name } {
  global failures
  if { $failures > 0 } {
    puts "$name: $failures checks failed"
    exit 1
  }
  puts "$name: all checks passed"
}
