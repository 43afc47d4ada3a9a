# PAD ENVIRONMENT
set_input_transition 1.0 [all_inputs]
set_load 10.0 [get_ports {out_data* out_valid out_clk}]
set_load 5.0 [get_ports {spi_miso scan_out* bist_done bist_fail}]

source /opt/signoff/sdc.tcl

# OUTPUT PORT
# The receiver captures on the rising edge of out_clk, half a period after
# the clk edge that launched the beat. No multicycle is needed.
set_output_delay -clock out_clk -max 4.0 [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_data* out_valid}]

# The timer sees no data path to out_clk itself, which carries the generated
# clock. A zero delay against clk only keeps check_setup from listing it.
set_output_delay -clock clk 0.0 [get_ports out_clk]

# Port budgets count from the edge at the clock pin, as the board sees it, and not from the
# mean clock arrival at the registers. The clock insertion then comes out of input hold and
# output setup, and the flow repairs the input hold with delay.
set core_outside [list -clock clk]
set_input_delay {*}$core_outside -max 5.0 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# SPI PORT
if {!$test_clocking} {
    set spi_outside [list -clock spi_sck]
    set_input_delay {*}$spi_outside -max 40.0 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay {*}$spi_outside -max 40.0 [get_ports spi_miso]
    set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]
} else {
    # The shifter runs on clk here. The tester drives and strobes the pins a
    # quarter period from the clk edge.
    set tester_delay [expr {0.25 * $clk_period}]
    set_input_delay {*}$core_outside -max $tester_delay [get_ports {spi_mosi spi_cs_n}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay {*}$core_outside -max $tester_delay [get_ports spi_miso]
    set_output_delay {*}$core_outside -min 0.0 [get_ports spi_miso]
}

# RESET AND MEMORY TEST START
# Both pins are asynchronous. The delay of 0 only gives the timer a start
# for the bounds below.
set_input_delay -clock clk 0.0 [get_ports {rst_n bist_en}]
# rst_n is released through reset_sync, or in the test modes reaches every
# reset pin through the bypass in reset_ctrl. bist_en crosses through the
# two-flop synchronizer in mbist. One clk period bounds the wire from the
# pad, and hold is left to the synchronizers and the tester.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n bist_en}]
set_false_path -hold -from [get_ports {rst_n bist_en}]

# STATUS OUTPUTS
set_output_delay -clock clk 0.0 [get_ports {bist_done bist_fail}]
# bist_done and bist_fail are levels that the tester reads long after they
# settle. One clk period from the register bounds them.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
