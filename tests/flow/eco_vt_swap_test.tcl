# Tests of the top ECO's threshold swaps (flow/osorno_teq/eco_vt_swap.tcl) on
# a made case, tests/flow/eco_vt_swap_case.v, at the slow corner without
# wires. Run by make flow-vt-swap-test; exits 1 if any check failed.

set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $here/../../flow/osorno_teq/eco_vt_swap.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach lib [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_verilog $here/eco_vt_swap_case.v
link_design vt_case
set_dont_touch [get_cells keep_buf]
set block [ord::get_db_block]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUFx4_ASAP7_75t_SL}

source $here/checks.tcl

proc master { name } {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc far_slack { } {
  return [get_property [vt_worst_path far/D] slack]
}

# The netlist's own masters, to start each case again from them
set original {}
foreach inst [$block getInsts] {
  lappend original [$inst getName] [[$inst getMaster] getName]
}
proc restore { } {
  global original
  foreach {name master} $original {
    if { [master $name] ne $master } {
      replace_cell [get_cells $name] $master
    }
  }
}

create_clock -name clk -period 200 [get_ports clk]
set start [far_slack]
set hold [sta::worst_slack -min]
puts [format "far path %.1f ps, worst hold %.1f ps" $start $hold]
check { $start < 0 } "the far path misses setup at the case's period"

# Faster flavours
check { [vt_faster_master INVx1_ASAP7_75t_R $dont_use] eq "INVx1_ASAP7_75t_L" } "R goes to L"
check { [vt_faster_master INVx1_ASAP7_75t_L $dont_use] eq "INVx1_ASAP7_75t_SL" } "L goes to SL"
check { [vt_faster_master INVx1_ASAP7_75t_SL $dont_use] eq "" } "SL has no faster flavour"
check { [vt_faster_master BUFx4_ASAP7_75t_L $dont_use] eq "" } "a barred flavour is not offered"
check { [vt_faster_master HB1xp67_ASAP7_75t_R $dont_use] eq "" } "a barred cell is not offered"
check { [vt_swap_target $block launch $dont_use] eq "" } "a flip-flop is left alone"
check { [vt_swap_target $block keep_buf $dont_use] eq "" } "a dont_touch cell is left alone"

# Nothing short of the margin: nothing swapped
set swaps [vt_swap_repair $block [expr { $start - 10 }] 1000 20 $dont_use]
check { [llength $swaps] == 0 } "no swap where every endpoint meets the margin"

# A margin that a few swaps reach: the far path reaches it, and the swaps
# stop before every cell is at SL
set margin [expr { $start + 8 }]
set swaps [vt_swap_repair $block $margin 1000 20 $dont_use]
set slvt 0
foreach inst [$block getInsts] {
  incr slvt [string match *_SL [[$inst getMaster] getName]]
}
puts "reachable margin: [llength $swaps] swaps, far path [format %.1f [far_slack]] ps"
check { [far_slack] >= $margin } "the far path reaches a reachable margin"
check { [llength $swaps] > 0 && $slvt < 6 } "the swaps stop once the margin is met"

# An unreachable margin: every cell that may be swapped ends at SL, the
# shared buffer's swap is undone since it takes the near flop's hold below
# where it was, and the dont_touch and barred cells stay
restore
set swaps [vt_swap_repair $block 1000 1000 20 $dont_use]
foreach name {c1 c2 c3 c4 c5 c6} {
  check { [master $name] eq "INVx1_ASAP7_75t_SL" } "$name ends at SL"
}
check { [master shared_buf] eq "BUFx2_ASAP7_75t_R" } "the swap that costs hold is undone"
check { [sta::worst_slack -min] >= $hold - 1e-3 } "worst hold stays where it was"
check { [master keep_buf] eq "BUFx3_ASAP7_75t_R" } "the dont_touch buffer stays"
check { [master barred_buf] eq "BUFx4_ASAP7_75t_L" } "the buffer with a barred faster flavour stays"
check { [master launch] eq "DFFHQNx1_ASAP7_75t_R" && [master far] eq "DFFHQNx1_ASAP7_75t_R" } "flip-flops stay"
set steps 1
foreach swap $swaps {
  lassign $swap name from to
  if { !([regsub {_R$} $from _L] eq $to || [regsub {_L$} $from _SL] eq $to) } {
    set steps 0
  }
}
check { $steps && [llength $swaps] == 12 } "each swap is one flavour step, twelve in all"
check { [far_slack] > $start } "the far path is faster than before"

checks_done eco_vt_swap_test
