set clk_period 40.0
set test_clocking 1
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# MODE
# Stuck-at capture at the shift clock, which also keeps the tap line out of a 10 ns check.
# test_mode holds the clock muxes on clk. scan_en is left free, so that its tree into every
# scan-enable pin and every clock gate's test enable is timed, and its slew, capacitance and
# fanout are judged.
set_case_analysis 1 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here scan.sdc]

# SCAN ENABLE FROM THE PIN
# scan.sdc times scan_en from the mean register clock arrival, for the flow's repair. Here it counts
# from the clk pin, as scan_in does: the tester moves it a quarter period after the clk edge, and its
# earliest change is taken at the edge itself, so hold asks that it reach no flop or gate before
# that edge has clocked it.
set_input_delay -clock clk -max $tester_delay [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
