# SCAN PORTS
# The tester drives and strobes the pins a quarter period from the clk edge.
set tester_delay [expr {0.25 * $clk_period}]
# scan_in and scan_out count from the clock pin. test_mode is held constant in every sign-off
# mode, and scan_en in every one but capture, which times it from the pin. The flow leaves scan_en
# free for hold repair of the shift paths, and times both from the mean register clock arrival, so
# that repair does not pad the enable tree (delay cells behind the scan_en pad hold off its hold).
set tester_outside [list -clock clk]
set_input_delay {*}$tester_outside -max $tester_delay [get_ports scan_in*]
set_input_delay {*}$tester_outside -min 0.0 [get_ports scan_in*]
set static_outside [at_mean_arrival clk]
set_input_delay {*}$static_outside -max $tester_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$static_outside -min 0.0 [get_ports {scan_en test_mode}]

# Outside the test modes scan_out is held at 0 by an AND with test_mode at
# each pad, so only the test modes time the chains.
set_output_delay {*}$tester_outside -max $tester_delay [get_ports scan_out*]
set_output_delay {*}$tester_outside -min 0.0 [get_ports scan_out*]
