# Routed test case of the ECO scripts, with one spare group
#
# Spare group 0 is built as the top's groups are after scan insertion, so
# its flops are scan flops on the chain, and the first one's QN reaches the
# next SI through a buffer. u_inv_1 counts as taken by an earlier change:
# its input is off the tie and its output drives n_e. n_c[0] and the
# patch's eco_c[0] carry brackets, as the top's bus bits do, so that escaped
# names pass through every step. Writes 6_final.odb, 6_final.def and
# case.patch into RESULTS_DIR.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip eco_case]
$block setDefUnits [$tech getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 5400 2160]

# Rows and tracks
set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
for { set row 0 } { $row < 8 } { incr row } {
  odb::dbRow_create $block row_$row $site 0 [expr { $row * 270 }] [expr { $row % 2 ? "MX" : "R0" }] \
    HORIZONTAL 100 54
}
source $::env(MAKE_TRACKS)

# Cells: name, master, site and row, all on R0 rows
set cells {
  u_clk_buf           BUFx2     4 0
  u_se_buf            BUFx2    20 0
  u_in_buf            BUFx2    36 0
  u_inv               INVx1    52 0
  u_nand              NAND2xp5 64 0
  u_out_buf           BUFx2    78 0
  u_reg               SDFHx1   10 4
  u_scan_buf          BUFx2    50 4
  g_spare[0].u_group/u_tie     TIELOx1  70 4
  g_spare[0].u_group/u_flop_0  SDFHx1   10 6
  g_spare[0].u_group/u_flop_1  SDFHx1   42 6
  g_spare[0].u_group/u_nand2_0 NAND2xp5 70 6
  g_spare[0].u_group/u_inv_0   INVx1    80 6
  g_spare[0].u_group/u_inv_1   INVx1    88 6
}
foreach { name master column row } $cells {
  set cell [$db findMaster ${master}_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [expr { $column * 54 }] [expr { $row * 270 }]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# Nets, name then pins
set spare {g_spare\[0\].u_group}
set nets [list \
  clk     [list u_clk_buf/Y u_reg/CLK $spare/u_flop_0/CLK $spare/u_flop_1/CLK] \
  scan_en [list u_se_buf/Y u_reg/SE $spare/u_flop_0/SE $spare/u_flop_1/SE] \
  n_a     [list u_in_buf/Y u_inv/A] \
  n_b     [list u_inv/Y u_nand/A $spare/u_inv_1/A] \
  {n_c\[0\]} [list u_nand/Y u_out_buf/A] \
  n_d     [list u_out_buf/Y u_reg/D] \
  n_e     [list $spare/u_inv_1/Y u_nand/B] \
  n_q     [list u_reg/QN u_in_buf/A $spare/u_flop_0/SI] \
  scan_0  [list $spare/u_flop_0/QN u_scan_buf/A] \
  scan_1  [list u_scan_buf/Y $spare/u_flop_1/SI] \
  tie     [list $spare/u_tie/L $spare/u_flop_0/D $spare/u_flop_1/D $spare/u_nand2_0/A \
             $spare/u_nand2_0/B $spare/u_inv_0/A]]
foreach { name pins } $nets {
  set net [odb::dbNet_create $block $name]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    [$inst findITerm [string range $pin [expr { $slash + 1 }] end]] connect $net
  }
}

# Route
set_routing_layers -signal M2-M5
global_route
detailed_route -verbose 0

set dir $::env(RESULTS_DIR)
write_db $dir/6_final.odb
write_def $dir/6_final.def

# The patch: u_out_buf takes n_b AND n_c[0] from two spares, and the first
# spare flop samples it
set out [open $dir/case.patch w]
puts $out {take g_spare[0].u_group/u_nand2_0
take g_spare[0].u_group/u_inv_0
take g_spare[0].u_group/u_flop_0
join g_spare[0].u_group/u_nand2_0/A pin:u_inv/Y
join g_spare[0].u_group/u_nand2_0/B net:n_c[0]
join g_spare[0].u_group/u_nand2_0/Y new:eco_c_n
join g_spare[0].u_group/u_inv_0/A new:eco_c_n
join g_spare[0].u_group/u_inv_0/Y new:eco_c[0]
join u_out_buf/A new:eco_c[0]
join g_spare[0].u_group/u_flop_0/D new:eco_c[0]}
close $out
