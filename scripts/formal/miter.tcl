# Sequential miter of the RTL and one mutant, written as RTLIL for SBY

set top        $::env(FORMAL_TOP)
set blackboxes $::env(FORMAL_BLACKBOXES)
set differ     $::env(FORMAL_DIFFER)
set reset_path $::env(FORMAL_RESET_PATH)
set model      $::env(FORMAL_MODEL)
set formal_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $formal_dir]]

proc names {args} {
  set text [yosys tee -q -s result.string select -list {*}$args]
  set result {}
  foreach line [split [string trim $text] "\n"] {
    if {$line ne ""} {
      lappend result [lindex [split $line /] end]
    }
  }
  return [lsort -unique $result]
}

proc without {list remove} {
  return [lmap item $list {expr {$item in $remove ? [continue] : $item}}]
}

proc patterns {kind list} {
  return [lmap item $list {string cat $kind: $item}]
}

proc read_side {name rtl_dir} {
  global top blackboxes formal_dir project_dir registers

  yosys design -reset
  yosys read_verilog -sv -lib $formal_dir/access.v
  set sources [list $rtl_dir/lane/teq_lane_pkg.sv]
  foreach file [lsort [glob $rtl_dir/common/*.sv $rtl_dir/lane/*.sv $rtl_dir/top/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
  set options {}
  foreach module $blackboxes {
    lappend options --blackboxed-module $module
  }
  yosys read_slang --top $top --single-unit --ignore-assertions {*}$options -I$rtl_dir/lane \
    {*}$sources $project_dir/tb/cells.sv $project_dir/tb/kit_cells.sv $formal_dir/macros.sv
  yosys hierarchy -top $top
  yosys proc
  yosys memory -nomap -nordff
  yosys memory_map
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean

  # Undefined values sit only in branches that cannot be taken (reset muxes,
  # reads past the last FIFO entry), and both copies get zero there.
  yosys techmap -map +/techmap.v t:\$shiftx
  yosys opt_clean
  yosys setundef -zero

  # One clock
  # Clock gates have become enables, so every register must now run on clk.
  yosys select -assert-none t:\$dlatch* t:\$adff* t:\$aldff* t:\$dffsr* t:\$ff
  set clocks [names t:\$*dff* %ci1:+\[CLK\] w:* %i]
  if {$clocks ne "clk"} {
    error "$name: registers on clocks other than clk: $clocks"
  }

  set registers($name) [names t:\$*dff* %co1:+\[Q\] w:* %i]
  yosys rename $top $name
  yosys design -stash $name
}

proc expose_side {name} {
  global blackboxes reset_path outputs ports cut_registers kept_registers clocks

  yosys design -load $name

  # Start in reset
  if {$reset_path ne ""} {
    yosys setattr -set init 1'b0 {*}[patterns w $reset_path]
  }
  yosys cd $name

  # One clock net for each register
  # A register and its twin in the other copy get the same net, so the merge
  # below can join them, while registers of one copy that take the same data
  # (the BIST slices, the lanes' collars) stay apart and keep their own start
  # values. The nets are tied to clk once the merge is done.
  foreach wire [dict keys $clocks] {
    set clock [dict get $clocks $wire]
    yosys add -input $clock 1
    foreach cell [names w:$wire %ci1:+\[Q\] t:\$*dff* %i] {
      yosys connect -port $cell CLK $clock
    }
  }
  yosys select -assert-none w:clk %co1:+\[CLK\] t:\$*dff* %i
  yosys cd ..

  if {$cut_registers ne ""} {
    yosys expose -dff -cut {*}[patterns w $cut_registers]
  }
  if {$kept_registers ne ""} {
    yosys expose -dff {*}[patterns w $kept_registers]
  }

  # Black boxes and SRAM accesses become ports
  set cells {}
  foreach module [concat $blackboxes formal_access_256x128 formal_access_64x256] {
    lappend cells t:$module
  }
  set before [names o:*]
  yosys expose -evert {*}$cells
  set ports [concat $outputs [without [names o:*] $before]]

  yosys design -stash $name
}

read_side gold $project_dir/rtl
read_side gate $::env(FORMAL_GATE_RTL)

# Registers of both copies
# A register found in one copy only (the mutant can remove one) belongs to
# that copy alone and gets a clock net of its own.
yosys design -load gold
set outputs [names o:*]
foreach pattern [concat $differ $reset_path] {
  set matched [names w:$pattern]
  if {$matched eq "" || [without $matched $registers(gold)] ne ""} {
    error "$pattern does not name registers only"
  }
}
set common [lmap wire $registers(gold) {expr {$wire in $registers(gate) ? $wire : [continue]}}]
set differ_registers {}
if {$differ ne ""} {
  set differ_registers [lmap wire [names {*}[patterns w $differ]] {expr {$wire in $common ? $wire : [continue]}}]
}
set cut_registers [without [without $common $outputs] $differ_registers]
set kept_registers [without $common $cut_registers]

set clocks [dict create]
foreach wire [lsort -unique [concat $registers(gold) $registers(gate)]] {
  dict set clocks $wire formal_clock_[dict size $clocks]
}

expose_side gold
expose_side gate
yosys log "miter: [llength $ports] ports, [llength $cut_registers] registers compared, [llength $kept_registers] kept apart"
yosys log "miter: kept apart: $kept_registers"
yosys log "miter: ports: $ports"

# Miter under the reset harness
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -make_outputs -make_outcmp -flatten gold gate miter
yosys read_verilog -sv -formal $formal_dir/harness.sv
yosys chparam -set RESET_CYCLES $::env(FORMAL_RESET_CYCLES) formal_harness
yosys hierarchy -top formal_harness
yosys proc
yosys flatten
yosys cd formal_harness

# Both copies read the original's compared registers
foreach wire $cut_registers {
  yosys connect -set u_miter.in_$wire.i u_miter.gold_$wire
}

# Merge the copies
# Logic that reads the same nets in both copies becomes one, and so does a
# register pair whose next values are one net. Whatever the mutant changes
# stays in two copies for the engine.
yosys opt_expr
yosys opt_merge
yosys opt_expr
yosys opt_merge
foreach clock [lsort -unique [dict values $clocks]] {
  yosys connect -set u_miter.in_$clock clk
}

# Obligations
# Every register pair starts equal, and a compared register is checked from
# the second cycle on.
proc check {wire args} {
  yosys add -assert u_miter.cmp_$wire {*}$args
  foreach cell [names w:u_miter.cmp_$wire %co1 t:\$assert %i] {
    yosys rename $cell equal:$wire
  }
}
foreach wire $ports {
  check $wire
}
foreach wire $cut_registers {
  check $wire -if later_cycle
}
foreach wire [concat $cut_registers $kept_registers] {
  yosys add -assume u_miter.cmp_$wire -if first_cycle
}
yosys cd ..

yosys opt_expr
yosys opt_clean
yosys setundef -undriven -expose
yosys opt_clean

# Start values
# Registers with no initial value get an arbitrary start value of their own
# here, because SBY would otherwise merge registers of one copy that take the
# same data and so start them equal.
yosys formalff -clk2ff -ff2anyinit
yosys tee -q -o $model.stat stat
yosys write_rtlil $model.il
