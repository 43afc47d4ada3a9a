# CAPTURE WITH THE SCAN ENABLE FREE
# The capture mode of constraints/capture.sdc, with scan_en left free instead of held at 0. On the
# tester scan_en switches between every shift and every capture, across about 8,300 scan flops, so
# its tree has a real delay, slew and load that the other modes, which hold it constant, never
# judge. Here it is timed from its pad like the other tester inputs: driven a quarter of the
# 40 ns shift period after the clk edge at the pin, it must settle at every scan-enable pin before
# the next rising edge of clk, and its slew, capacitance and fanout are judged. Its earliest change
# is taken at the clk edge itself, as for scan_in, so hold asks that it reach no flop before that
# edge has clocked it.
set clk_period 40.0
set test_clocking 1
set here [file join [file dirname [info script]] .. constraints]
source [file join $here clocks.sdc]

# MODE
# test_mode holds the clock muxes on clk as in capture; scan_en is not held.
set_case_analysis 1 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here scan.sdc]

# SCAN ENABLE FROM THE PIN
# scan.sdc times scan_en from the mean register clock arrival, for the flow's repair. Here it counts
# from the clk pin, as scan_in does: the tester moves it a quarter period after the clk edge.
set_input_delay -clock clk -max $tester_delay [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
