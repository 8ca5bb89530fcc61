# Power of one level at TT, on the activity of sign-off's power workload
set level $::env(POWER_LEVEL)
set dir [file normalize $::env(POWER_DIR)]
set output $::env(POWER_REPORT)
set config $::env(POWER_CONFIG)

proc fail { message } {
  puts stderr "power breakdown of $::level: $message"
  exit 1
}

proc mw { watts } {
  return [format %.3f [expr { $watts * 1e3 }]]
}

# Inputs
set odb $dir/layout/final.odb
set spef $dir/parasitics/TT.spef
set activity $dir/activity/activity.tcl
set power_script $dir/power/power.tcl
set ports_sdc $dir/power/ports.sdc
set mode_sdc $dir/power/mode.sdc
set signoff_report $dir/report.json
foreach file [list $odb $spef $activity $power_script $ports_sdc $mode_sdc $signoff_report $config] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}

# Sign-off's figures
proc figures { report } {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if { ![regexp {"figures": \{([^\}]*)\}} $text -> block] } {
    fail "$report holds no figures"
  }
  set values [dict create]
  foreach { - key value } [regexp -all -inline {"(\w+)": ([-+0-9.eE]+)} $block] {
    dict set values $key $value
  }
  return $values
}
set signoff [figures $signoff_report]
foreach key { power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
              sequential_power_mw combinational_power_mw macro_power_mw } {
  if { ![dict exists $signoff $key] } {
    fail "$signoff_report has no figure $key; sign-off's power check did not run"
  }
}

# Macro power added by the sign-off configuration
# Sign-off adds power.macro_mw to every instance of the macro on top of its
# Liberty's power, and so does this breakdown. The table may sit in an
# included file.
proc macro_adders { config } {
  set adders [dict create]
  set handle [open $config]
  set text [read $handle]
  close $handle
  if { [regexp -line {^include\s*=\s*(.*)$} $text -> included] } {
    foreach file [regexp -all -inline {"[^"]+"} $included] {
      set adders [dict merge $adders [macro_adders [string trim $file \"]]]
    }
  }
  set table ""
  foreach line [split $text \n] {
    if { [regexp {^\s*\[} $line] } {
      set table [string trim $line]
      continue
    }
    if { $table eq {[power.macro_mw]} && [regexp {^\s*"?(\w+)"?\s*=\s*([0-9.eE+-]+)} $line -> master value] } {
      dict set adders $master $value
    }
  }
  return $adders
}
set adders [macro_adders $config]

# Liberty of sign-off's power run
# power.tcl names its own folder by the path it was written in, so its macro
# copies are read from this folder in case the build was moved.
set handle [open $power_script]
set text [read $handle]
close $handle
if { ![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs] } {
  fail "$power_script has no Liberty list"
}
regexp -line {^set ::so::here "([^"]*)"} $text -> power_folder
suppress_message STA 1212
foreach lib $libs {
  if { [info exists power_folder] } {
    set lib [string map [list $power_folder/ $dir/power/] $lib]
  }
  if { ![file isfile $lib] } {
    fail "Liberty $lib of sign-off's power run is missing"
  }
  read_liberty $lib
}

# Layout and parasitics
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Ports and activity, as sign-off's power run reads them
# Only the ports' loads and drivers come from the SDC here. With the clocks
# defined, OpenSTA would run them at the SDC's rate over the workload's own
# activity, so the clocks are read only at the end, to sort the clock network.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
if { [catch { source $activity } message] } {
  fail "$activity does not read: $message"
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
    continue
  }
  incr pins
  if { [lindex [get_property $pin activity] 2] eq "user" } {
    incr annotated
  }
}
if { $annotated == 0 } {
  fail "$activity sets the activity of no pin"
}

# Instance power
set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set names {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  lappend names $name
  set handle_of($name) $inst
  set cell_of($name) [get_property $inst ref_name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set macro_of($name) [$master isBlock]
  set physical_of($name) [regexp {^(TAPCELL|FILLER|DECAP)} $cell_of($name)]
  if { [$inst liberty_cell] eq "NULL" } {
    set power_of($name) {0 0 0 0}
  } else {
    set power_of($name) [sta::instance_power $inst $scene]
  }
}

# Hardened blocks count with their own run's power, unless power.macro_mw names them.
set block_power [dict create]
foreach name $names {
  set master $cell_of($name)
  if { !$macro_of($name) || [dict exists $adders $master] || [dict exists $block_power $master] } {
    continue
  }
  set own $dir/../$master/report.json
  if { [file isfile $own] } {
    dict set block_power $master [expr { [dict get [figures $own] power_mw] / 1e3 }]
  }
}

# Register clock pins
# Every register pin but its clock is set to stand still, and what the
# register still draws is the cost of its clock toggling. Reading a pin's
# activity after any change propagates activity over the whole design again,
# so all pins are read first, then all are set, then the registers are read.
set held {}
set still {}
foreach name [dict keys $registers] {
  set moving 0
  foreach pin [get_pins -of_objects $handle_of($name)] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    set port [$pin liberty_port]
    if { $port ne "NULL" && [get_property $port is_clock] } {
      continue
    }
    lassign [get_property $pin activity] density duty
    if { [get_property $pin direction] eq "output" && $density > 0 } {
      set moving 1
    }
    lappend still $pin $duty
  }
  if { !$moving } {
    lappend held $name
  }
}
foreach { pin duty } $still {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach name [dict keys $registers] {
  set clock_part($name) [sta::instance_power $handle_of($name) $scene]
}

# Clock network from the mode's constraints
# Sign-off's macro Liberty for power makes the macros' clocked arcs
# combinational, so a clock would run on through them into the read data.
# Their arcs are disabled to keep the clock network that timing sees.
foreach name $names {
  if { $macro_of($name) } {
    set_disable_timing $handle_of($name)
  }
}
if { [catch { source $mode_sdc } message] } {
  fail "$mode_sdc does not read: $message"
}
set clock_network [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if { [llength [get_property $pin clocks]] } {
    dict set clock_network [get_full_name [$pin instance]] 1
  }
}
if { [dict size $clock_network] == 0 } {
  fail "$mode_sdc defines no clock that reaches a cell"
}

# Groups and units
proc is_clock_gate { name } {
  foreach pin [get_pins -of_objects $::handle_of($name)] {
    set port [$pin liberty_port]
    if { $port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock] } {
      return 1
    }
  }
  return 0
}

# Sign-off's own order: a macro is a macro, and any other cell that drives a
# clock is clock network, registers included.
proc kind_of { name } {
  set cell [$::handle_of($name) liberty_cell]
  if { $::macro_of($name) } {
    return macro
  }
  if { [dict exists $::clock_network $name] } {
    if { [string match clkload* $name] } {
      return dummy
    }
    if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
      return tree
    }
    if { ![dict exists $::registers $name] && [is_clock_gate $name] } {
      return gate
    }
    return clock_logic
  }
  if { [dict exists $::registers $name] } {
    return register
  }
  if { $::physical_of($name) } {
    return physical
  }
  return logic
}

proc unit_of { name kind } {
  set plain [string map {\\ {}} $name]
  switch $kind {
    dummy { return "CTS dummy loads" }
    tree { return "clock tree" }
  }
  if { [string first / $plain] > 0 } {
    return [lindex [split [lindex [split $plain /] 0] {[.}] 0]
  }
  if { $kind eq "macro" } {
    return $plain
  }
  if { $kind eq "register" } {
    return "top-level registers"
  }
  if { [regexp {^hold\d+$} $plain] } {
    return "hold buffers"
  }
  if { [regexp {^(place|wire|rebuffer|clone|split|max_length|max_cap|load_slew)\d+$} $plain] } {
    return "repair buffers"
  }
  if { [regexp {^(input|output)\d+$} $plain] } {
    return "port buffers"
  }
  if { $kind eq "physical" } {
    return "taps, fillers and decaps"
  }
  return "top-level logic"
}

proc add { table key values { count 1 } } {
  upvar $table sums
  if { ![info exists sums($key)] } {
    set sums($key) {0 0 0 0 0}
  }
  lassign $sums($key) cells internal switching leakage total
  lassign $values i s l t
  set sums($key) [list [expr { $cells + $count }] [expr { $internal + $i }] [expr { $switching + $s }] \
                    [expr { $leakage + $l }] [expr { $total + $t }]]
}

set group_names {
  tree "clock tree buffers and inverters"
  gate "clock gates"
  clock_logic "other cells on the clock"
  dummy "CTS dummy loads"
  register_clock "register clock pins"
  register_data "register data"
  logic "combinational"
  physical "taps, fillers and decaps"
  sram "SRAM macros"
  adder "SRAM power.macro_mw"
  hardened "hardened blocks, own runs"
}
set signoff_group {
  tree clock gate clock clock_logic clock dummy clock
  register_clock sequential register_data sequential logic combinational physical combinational
  sram macro adder macro hardened macro
}
foreach name $names {
  set kind [kind_of $name]
  set kind_of($name) $kind
  set unit [unit_of $name $kind]
  set unit_of($name) $unit
  set power $power_of($name)
  switch $kind {
    register {
      set clock [lreplace $clock_part($name) 2 2 0]
      set clock [lreplace $clock 3 3 [expr { [lindex $clock 0] + [lindex $clock 1] }]]
      set data {}
      foreach full $power part $clock {
        lappend data [expr { $full - $part }]
      }
      add groups register_clock $clock
      add groups register_data $data 0
    }
    macro {
      set master $cell_of($name)
      if { [dict exists $block_power $master] } {
        set own [dict get $block_power $master]
        set power [lreplace $power 3 3 [expr { [lindex $power 3] + $own }]]
        add groups hardened $power
      } else {
        add groups sram $power
        if { [dict exists $adders $master] } {
          set extra [expr { [dict get $adders $master] / 1e3 }]
          add groups adder [list 0 0 0 $extra] 0
          set power [lreplace $power 3 3 [expr { [lindex $power 3] + $extra }]]
        }
      }
    }
    default {
      add groups $kind $power
    }
  }
  set power_of($name) $power
  add units $unit $power
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $cell_of($name) -> flavour] && $kind ne "physical" } {
    add flavours $flavour $power
  } elseif { $macro_of($name) } {
    add flavours macro $power
  }
}

# Held registers
# A register is behind a clock gate when its clock net, followed back through
# buffers and inverters, starts at a gate. Its share of the leaf buffer that
# drives it is that buffer's power split evenly over the buffer's sinks.
proc root_kind { net } {
  set key [get_full_name $net]
  if { [info exists ::root_of($key)] } {
    return $::root_of($key)
  }
  set kind port
  foreach pin [get_pins -quiet -of_objects $net -filter {direction == output}] {
    set driver [get_full_name [$pin instance]]
    if { $::kind_of($driver) eq "tree" } {
      set input [lindex [get_pins -of_objects [$pin instance] -filter {direction == input}] 0]
      set kind [root_kind [$input net]]
    } else {
      set kind $::kind_of($driver)
    }
  }
  set ::root_of($key) $kind
  return $kind
}

proc leaf_share { net } {
  set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
  set sinks [llength [get_pins -quiet -of_objects $net -filter {direction == input}]]
  if { [llength $drivers] != 1 || $sinks == 0 } {
    return 0
  }
  return [expr { [lindex $::power_of([get_full_name [[lindex $drivers 0] instance]]) 3] / $sinks }]
}

foreach name $names {
  if { $kind_of($name) eq "register" } {
    incr registers_in($unit_of($name))
  }
}
set gated_held 0
foreach name $held {
  if { $kind_of($name) ne "register" } {
    continue
  }
  set net NULL
  foreach pin [get_pins -of_objects $handle_of($name)] {
    set port [$pin liberty_port]
    if { $port ne "NULL" && [get_property $port is_clock] } {
      set net [$pin net]
    }
  }
  if { $net eq "NULL" } {
    continue
  }
  if { [root_kind $net] eq "gate" } {
    incr gated_held
    continue
  }
  set unit $unit_of($name)
  if { ![info exists held_in($unit)] } {
    set held_in($unit) 0
    set held_clock($unit) 0
    set held_leaf($unit) 0
  }
  incr held_in($unit)
  set held_clock($unit) [expr { $held_clock($unit) + [lindex $clock_part($name) 3] }]
  set held_leaf($unit) [expr { $held_leaf($unit) + [leaf_share $net] }]
}

# Report
proc table { handle header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr { max([lindex $widths $column], [string length $cell]) }]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [list $header $rule {*}$rows] {
    set line {}
    set column 0
    foreach cell $row width $widths {
      lappend line [format [expr { $column == 0 ? "%-*s" : "%*s" }] $width $cell]
      incr column
    }
    puts $handle [string trimright [join $line "  "]]
  }
}

proc power_row { label sums } {
  lassign $sums cells internal switching leakage total
  set cells [expr { $cells > 0 ? $cells : "" }]
  return [list $label $cells [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}

foreach key [array names groups] {
  add all total [lrange $groups($key) 1 end] [lindex $groups($key) 0]
}
set total $all(total)
set total_mw [expr { [lindex $total 4] * 1e3 }]

set handle [open $output w]
puts $handle "Power of $level at TT, sign-off's power workload"
puts $handle "Database $odb"
puts $handle "Activity $activity: $annotated of $pins pins set"
puts $handle ""

puts $handle "By group (mW)"
set rows {}
foreach { key label } $group_names {
  if { [info exists groups($key)] } {
    lappend rows [power_row $label $groups($key)]
  }
}
lappend rows [power_row total $total]
table $handle {group cells internal switching leakage total} $rows
puts $handle ""

puts $handle "Against sign-off's figures (mW)"
foreach { key part } $signoff_group {
  if { [info exists groups($key)] } {
    add signoff_parts $part [lrange $groups($key) 1 end] 0
  }
}
set rows {}
foreach { figure part column } {
  clock_power_mw clock 4 sequential_power_mw sequential 4 combinational_power_mw combinational 4
  macro_power_mw macro 4 internal_power_mw {} 1 switching_power_mw {} 2 leakage_power_mw {} 3 power_mw {} 4
} {
  set ours [expr { $part eq "" ? [lindex $total $column] : [lindex $signoff_parts($part) $column] }]
  set theirs [dict get $signoff $figure]
  lappend rows [list $figure [format %.3f $theirs] [mw $ours] [format %+.3f [expr { $ours * 1e3 - $theirs }]]]
}
table $handle {figure sign-off breakdown difference} $rows
puts $handle "Sign-off's internal, switching and leakage figures leave out what power.macro_mw and the hardened blocks add."
puts $handle ""

puts $handle "By unit (mW)"
set rows {}
set order {}
foreach unit [array names units] {
  lappend order [list [lindex $units($unit) 4] $unit]
}
foreach pair [lsort -real -decreasing -index 0 $order] {
  set unit [lindex $pair 1]
  set row [power_row $unit $units($unit)]
  lappend row [format %.1f%% [expr { 100.0 * [lindex $units($unit) 4] / [lindex $total 4] }]]
  lappend rows $row
}
table $handle {unit cells internal switching leakage total share} $rows
puts $handle ""

puts $handle "By threshold voltage (mW)"
set rows {}
foreach { flavour label } { SL SLVT L LVT R RVT macro macros } {
  if { [info exists flavours($flavour)] } {
    lappend rows [power_row $label $flavours($flavour)]
  }
}
table $handle {class cells internal switching leakage total} $rows
puts $handle "Taps, fillers and decaps are left out."
puts $handle ""

puts $handle "Registers held through the window, not behind a clock gate (mW)"
set rows {}
set sums {0 0 0 0}
foreach unit [lsort [array names held_in]] {
  set recoverable [expr { $held_clock($unit) + $held_leaf($unit) }]
  lappend rows [list $unit $registers_in($unit) $held_in($unit) [mw $held_clock($unit)] [mw $held_leaf($unit)] [mw $recoverable]]
  set sums [lmap sum $sums value [list $registers_in($unit) $held_in($unit) $held_clock($unit) $held_leaf($unit)] { expr { $sum + $value } }]
}
lassign $sums registers count clock leaf
lappend rows [list total $registers $count [mw $clock] [mw $leaf] [mw [expr { $clock + $leaf }]]]
table $handle {unit registers held "clock pins" "leaf share" sum} $rows
puts $handle "Clock pins: what the held registers draw with only their clock moving."
puts $handle "Leaf share: the power of each one's leaf clock buffer, split evenly over that buffer's sinks."
puts $handle "Held registers already behind a clock gate: $gated_held"
close $handle

# Reconciliation
set signoff_mw [dict get $signoff power_mw]
set error_pct [expr { 100.0 * abs($total_mw - $signoff_mw) / $signoff_mw }]
puts [format "power breakdown of %s: %.3f mW against sign-off's %.3f mW (%.2f%%), written to %s" \
  $level $total_mw $signoff_mw $error_pct $output]
if { $error_pct > 1.0 } {
  fail [format "the groups add up to %.3f mW, %.2f%% from sign-off's %.3f mW" $total_mw $error_pct $signoff_mw]
}
