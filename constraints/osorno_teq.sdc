# Osorno-TEQ top level, times in ps and loads in fF

# Mode
# Sign-off names its mode in TEQ_MODE. The flow leaves it unset and gets func clocks with
# scan_en and test_mode free, so that shift paths get hold repair too.
if {[info exists ::env(TEQ_MODE)]} {
    set mode $::env(TEQ_MODE)
    set test_pins held
} else {
    set mode func
    set test_pins free
}
if {$mode ni {func shift capture bist}} {
    error "TEQ_MODE is $mode, not one of func, shift, capture or bist"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 889
    set ring_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Test pins
if {$test_pins eq "held"} {
    # Each mode fixes test_mode, and scan_en is low everywhere except shift, where it is timed as data.
    set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [get_ports test_mode]
    if {$mode ne "shift"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# BIST muxes
if {$mode eq "bist"} {
    set bist_enable {}
    foreach register [all_registers -cells] {
        if {[string match *top_bist_en* [get_full_name $register]]} {
            lappend bist_enable $register
        }
    }
    if {[llength $bist_enable] != 1} {
        error "bist mode needs exactly one register named like top_bist_en, found [llength $bist_enable]"
    }
    set enable_pin [get_pins -of_objects $bist_enable -filter "direction == output"]
    # The controller's enable register selects the BIST side of every SRAM mux for the whole run,
    # so holding it at 1 (0 on a QN pin) times the BIST paths into the fakeram7_64x256 and drops the functional ones.
    set_case_analysis [expr {[get_property $enable_pin lib_pin_name] eq "QN" ? 0 : 1}] $enable_pin
}

# Drivers and loads
# The top's timing views are written with TEQ_VIEWS set, because write_timing_model would
# count a driver on each clock port into every arc.
if {![info exists ::env(TEQ_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

proc input_budget {reference delay ports} {
    set_input_delay {*}$reference -max $delay [get_ports $ports]
    set_input_delay {*}$reference -min 0 [get_ports $ports]
}

proc output_budget {reference delay ports} {
    set_output_delay {*}$reference -max $delay [get_ports $ports]
    set_output_delay {*}$reference -min 0 [get_ports $ports]
}

# Core interfaces
set core [at_mean_arrival clk]
input_budget $core 445 {smp_tdata[*] smp_tvalid smp_tlast smp_tuser[*]}
output_budget $core 445 {smp_tready}
input_budget $core 355 {llr_ready apr_data[*] apr_valid apr_last apr_restart}
output_budget $core 355 {llr_data[*] llr_valid llr_lane_valid[*] llr_pass[*] llr_last[*] llr_restart apr_ready}
input_budget $core 400 {coef_valid coef_addr[*] coef_data[*]}
output_budget $core 400 {coef_ready}

# Register ring
set ring [at_mean_arrival ring_clk]
input_budget $ring 2500 {ring_in_data[*] ring_in_valid}
output_budget $ring 2500 {ring_out_data[*] ring_out_valid}

# TAP
set tap [at_mean_arrival tck]
input_budget $tap 8000 {tms tdi}
output_budget $tap 8000 {tdo tdo_en}

# Scan
input_budget $core 4000 {scan_en test_mode scan_in[*]}
output_budget $core 4000 {scan_out[*]}
if {$test_pins eq "free"} {
    # The flow times scan pins at the core period, but they only move in shift at 10 ns,
    # so their setup gets 11 capture cycles. Hold is moved back by 10 capture cycles (-end),
    # which keeps it at the launch edge in the ring_clk domain too. Counted in launch cycles,
    # test_mode into ring_clk registers got a hold edge 41 ns late.
    set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode scan_in[*]}]
    set_multicycle_path -hold -end 10 -from [get_ports {scan_en test_mode scan_in[*]}]
    # The lanes launch scan_out on the falling edge of their last lockup latch, which leaves
    # half a shift period before the output budget: 5000 - 4000 = 1000 ps in shift mode.
    # Six core periods less half of one give 889.5 ps after the same budget, where eleven
    # gave the flow 5.3 ns and it left the feedthroughs slow. The output delay here is
    # therefore 110.5 ps less than the budget, so that the flow times these outputs in
    # shift mode's 1000 ps window: with 889.5 ps the post-route setup repair stalled on
    # scan_out[59] at -92.6 ps, which shift mode passes, and never reached the port
    # paths behind it.
    set_multicycle_path -setup 6 -to [get_ports scan_out[*]]
    set_multicycle_path -hold -end 5 -to [get_ports scan_out[*]]
    set scan_out_window [expr { 10000 / 2 - 4000 }]
    set scan_out_delay [expr { 6 * $core_period - $core_period / 2.0 - $scan_out_window }]
    set_output_delay {*}$core -max $scan_out_delay [get_ports scan_out[*]]
    # scan_en also reaches scan_out through each lane's AND gate, a path that shift mode
    # times in 10000 - 4000 - 4000 = 2000 ps. Eleven core periods less the budget and the
    # output delay above leave it 1889.5 ps, and the post-route setup repair stalled there
    # on scan_out[59] at -36.7 ps, leaving the lockup latches' paths to these outputs
    # short. The input delay of the scan pins here is therefore 3889.5 ps, which gives that
    # path shift mode's 2000 ps and the paths into flops 5889.5 ps, still 110.5 ps less
    # than shift mode's 6000.
    set scan_feedthrough_window [expr { 10000 - 4000 - 4000 }]
    set_input_delay {*}$core -max [expr { 11 * $core_period - $scan_out_delay - $scan_feedthrough_window }] \
        [get_ports {scan_en test_mode scan_in[*]}]
} elseif {$mode ne "shift"} {
    # With scan_en held low every flop takes D, so nothing travels from scan_in through SI.
    # Shift mode times these paths.
    set_false_path -from [get_ports scan_in[*]]
    # Each lane ANDs its scan_out with scan_en, which its timing view cannot show, so these
    # outputs are constant here although the view still has arcs to them.
    set_false_path -to [get_ports scan_out[*]]
}

# Resets
# rst_n and ring_rst_n enter through teq_reset_sync, which test_mode bypasses, and trst_n clears
# the TAP flops directly and is released with TMS high. None of them has a clock, so each gets a
# one-period bound and no hold check. The zero input delays only let the timer count the
# synchronizer inputs as constrained, and the bound replaces their clock relation.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set resets [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock crossings
# clk, ring_clk and tck registers meet only at teq_sync first stages and at words that stay
# still while a synchronized flag moves, so one core period bounds them and hold is not checked.
# In shift a top chain crosses between clk and ring_clk through a lockup latch, which holds
# its data for half a shift cycle.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set tap_registers [all_registers -clock tck]
set_max_delay 889 -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay 889 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 889 -ignore_clock_latency -from $core_registers -to $tap_registers
set_max_delay 889 -ignore_clock_latency -from $tap_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $tap_registers
set_false_path -hold -from $tap_registers -to $core_registers
