# CORE CLOCK
# The board may run clk from 45% to 55% duty. The duty checks set CLK_DUTY to each end, and every
# other run times a 50% clock.
set clk_duty 50.0
if {[info exists ::env(CLK_DUTY)]} {
    set clk_duty $::env(CLK_DUTY)
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period * $clk_duty / 100.0}]] [get_ports clk]

# FORWARDED CLOCK
# out_clk leaves through an inverter and a delay chain, so its rising edge
# follows the falling edge of clk and falls near the middle of the data eye.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 -invert [get_ports out_clk]

# HIT AND T0 CLOCKS
# Each pulse input clocks its own capture banks. The 10 ns period is
# shorter than the 40 ns edge spacing that the pins allow.
for {set channel 0} {$channel < 16} {incr channel} {
    create_clock -name hit$channel -period 10.0 [get_ports "hit\[$channel\]"]
}
create_clock -name t0 -period 10.0 [get_ports t0]

# SPI CLOCK
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# CLOCK MUXES
# test_mode holds every clock mux on one input. The other input is cut as
# well, because check_setup ignores case analysis and would report the
# registers behind the mux as clocked twice.
set clock_muxes [get_cells -filter "ref_name == sg13g2_mux2_2" *.u_mux]
if {$test_clocking} {
    set_disable_timing -from A0 -to X $clock_muxes
} else {
    set_disable_timing -from A1 -to X $clock_muxes
}

# TAP CLOCKS
# time_base runs on tap 1 of the line. A clock created there times the
# count against the real tap delay, and not against the root of clk. The
# line is held low in the test modes, which leaves it no clock.
# Both are created only once the tree is built. Created earlier, tap_clock
# is balanced against clk by the tree builder with a chain of delay buffers
# inside the line.
set tap_clocks {}
if {!$test_clocking && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set tap_pin [get_pins {u_core.u_tap_line.tap_gen?1?.u_short.sd2_gen.u_delay/X}]
    create_generated_clock -name tap_clock -source [get_ports clk] -divide_by 1 $tap_pin
    # The half-period copy of the count is registered behind this inverter.
    create_generated_clock -name tap_clock_inverted -source $tap_pin -divide_by 1 -invert [get_pins {u_core.u_time_base.u_half_inverter.u_inverter/Y}]
    set tap_clocks {tap_clock tap_clock_inverted}
}

# VARIATION
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
