# CLOCKS
[[timing.clock]]
name = ["hit*", "t0"]
period_ns = 10.0

# PORTS
# The memory test runs at speed, so the port budgets of functional use hold
# in bist too.
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["bist", "shift", "capture"]
output_ns = [-1.0, 4.0]
load_ff = 10000.0

[[timing.port]]
name = ["out_clk"]
modes = ["bist", "shift", "capture"]
load_ff = 10000.0

[[timing.port]]
name = ["out_ready"]
modes = ["bist", "shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["bist"]
output_ns = [0.0, 40.0]

# The tester drives and strobes the pins a quarter period from the clk edge.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n", "scan_in*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["spi_miso", "scan_out*"]
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["spi_miso", "scan_out*", "bist_done", "bist_fail"]
load_ff = 5000.0

# The board loads lie above the output pads' own capacitance limits, though
# inside their delay tables.
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out*/pad", "u_pad_bist_*/pad"]
reason = "board loads of 5 pF and 10 pF exceed the pads' Liberty max_capacitance"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.bank_toggle_q"]
reason = "each capture bank flips its toggle on its own edge, and sync_2ff takes it into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi*.write_toggle", "u_core.u_spi*.read_toggle"]
reason = "SPI write and read requests cross into clk as toggles"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_select_sync.stage1_q"]
reason = "tells the clk side whether a frame was open when reset ended"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["shift", "capture"]
reason = "the SPI shifter runs on clk in the test modes, and the tester moves spi_cs_n a quarter period after the clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "an outside pin whose rising edge starts the memory test"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.bank_taps_q", "u_core.*.bank_count_a_q", "u_core.*.bank_count_b_q"]
reason = "a bank is copied into clk once its toggle has crossed, and the hit input rules keep it still for 40 ns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi*.write_data", "u_core.u_spi*.frame_address"]
reason = "address and data are held in the SPI domain until the clk side has seen the request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi*.response"]
reason = "the response is written within 10 clk cycles of the 8th rising SPI edge and loaded at the 16th falling edge, at least 700 ns later"

[[crossing]]
scheme = "other"
from = ["clk", "u_core.u_tap_line.root_gen[*].u_repeater.a"]
reason = "the hit and t0 banks sample the tap line and both Gray count copies at any phase by design; the encoder and the count-copy rule take a bit caught in transition either way"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes every reset comes straight from rst_n through the bypass in reset_ctrl, and the tester holds it steady while it pulses clk"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.rst_sync_n"]
reason = "the core reset also clears the SPI shifter and the bank toggles; a hit edge at the release either sets its toggle with its bank or leaves both unseen, and a frame whose spi_cs_n fell before the release is blocked until spi_cs_n has been high"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches four chains after synthesis"

# SIMULATION
[sim]
models = ["sim/*.v"]

[[mutants.keep]]
module = "tap_line"
reason = "its delays are its function"

[[mutants.keep]]
module = "delay_cell"
reason = "its delays are its function"

[[extra_bench]]
top = "tap_encoder_tb"
files = ["rtl/prinia_pkg.sv", "rtl/tap_encoder.sv", "tb/tap_encoder_tb.sv"]
plusargs = ["+test=all_words"]

# Dead-time drops beyond 4,095 on every channel (the locked bench makes at most a few per channel),
# read back over SPI, with the words of the accepted pulses.
[[extra_bench]]
top = "dead_drops_tb"
files = ["tests/dead_drops_tb.sv"]
plusargs = ["+groups=67"]

# Pulses whose two edges reach a channel in one cycle while an earlier pulse that broke the input
# rules is still open or saturated, on every channel.
[[extra_bench]]
top = "edge_order_tb"
files = ["tests/edge_order_tb.sv"]

# A legal pulse in the cycle after a close at the width limit, on every pair and with either channel first.
[[extra_bench]]
top = "limit_close_tb"
files = ["tests/limit_close_tb.sv"]

# FAULTS
# The netlist and layout faults read the stages in $flow. Their builds overwrite the copy's netlist or
# database with the broken one, because the command must stay the same as in the clean copy.

# bist_done without its reset
[[fault]]
patch = "tests/cases/mbist_done_no_reset.patch"
command = "make -f tests/tests.mk reset-x-sim"
says = "unknown at rising clk: bist_done"

# odd heads never age out
[[fault]]
patch = "tests/cases/merger_odd_never_drops.patch"
fails = "bench:run/test=stall400"

# stuck cell in SRAM 5
[[fault]]
patch = "tests/cases/stuck_sram_cell.patch"
needs = ["$flow/3_place.odb"]
command = "make -f tests/tests.mk bist-sim FLOW_DIR=$flow"
says = "SRAM flags 00100000"

# scan_in2 tied low
[[fault]]
name = "stuck_scan_input"
needs = ["$flow/3_place.odb"]
build = "make -f tests/tests.mk build/ownsim/placed.v FLOW_DIR=$flow && python3 tests/cases/stuck_scan_input.py build/ownsim/placed.v build/ownsim/placed.v --chain 2"
command = "make -f tests/tests.mk scan-sim FLOW_DIR=$flow"
says = "chain 2: pattern never arrived"

# chain 1 scan inputs swapped
[[fault]]
name = "swapped_scan_inputs"
needs = ["$flow/3_place.odb"]
build = "make -f tests/tests.mk build/ownsim/placed.v FLOW_DIR=$flow && python3 tests/cases/swap_scan_inputs.py build/ownsim/placed.v build/ownsim/placed.v --chain 1"
command = "make -f tests/tests.mk scan-sim FLOW_DIR=$flow"
says = "shifts, stitched length"

# VSS ring line near VDD
[[fault]]
name = "narrow_tm2"
needs = ["$flow/5_1_grt.odb"]
build = "CHECK_DB=$flow/5_1_grt.odb BROKEN_DB=$flow/5_1_grt.odb openroad -no_init -exit -threads 1 tests/cases/narrow_tm2.tcl"
command = "make -f flow/checks.mk tm2-spacing LAYOUT_DB=$flow/5_1_grt.odb"
says = "FAIL: TM2.bR"

# central spare groups removed
[[fault]]
name = "missing_spares"
needs = ["$flow/5_1_grt.odb"]
build = "CHECK_DB=$flow/5_1_grt.odb BROKEN_DB=$flow/5_1_grt.odb openroad -no_init -exit -threads 1 tests/cases/missing_spares.tcl"
command = "make -f flow/checks.mk spare-distance LAYOUT_DB=$flow/5_1_grt.odb"
says = "FAIL: spare distance over the standard-cell area"

# row gap without decap
[[fault]]
name = "missing_decap"
needs = ["$flow/5_1_grt.odb"]
build = "CHECK_DB=$flow/5_1_grt.odb BROKEN_DB=$flow/5_1_grt.odb openroad -no_init -exit -threads 1 tests/cases/missing_decap.tcl"
command = "make -f flow/checks.mk decap-gaps LAYOUT_DB=$flow/5_1_grt.odb"
says = "row gaps outside the spare groups hold no decap"

# clock trunk net without its wire after the ECO route
[[fault]]
name = "open_net"
needs = ["$flow/5_4_reroute.odb"]
build = "CHECK_DB=$flow/5_4_reroute.odb BROKEN_DB=$flow/5_4_reroute.odb openroad -no_init -exit -threads 1 tests/cases/open_net.tcl"
command = "FLOW_DIR=$flow FLOW_SETTINGS=flow/settings.tcl EXTRACT_STAGE=5_4_reroute OPENS_FATAL=1 openroad -no_init -exit -threads 4 flow/open_check.tcl"
says = "open nets after the reroute: clock_trunk_0_clock"


# signal wire on TopMetal1, for the floorplan check's routing-layer item that stands in for the
# routing check's top_layer item
[[fault]]
name = "signal_on_topmetal"
needs = ["$flow/6_final.odb", "$flow/2_1_floorplan.odb"]
build = "CHECK_DB=$flow/6_final.odb BROKEN_DB=$flow/6_final.odb openroad -no_init -exit -threads 1 tests/cases/signal_on_topmetal.tcl"
command = "CHECK_DB=$flow/6_final.odb FLOORPLAN_DB=$flow/2_1_floorplan.odb FLOW_SETTINGS=flow/settings.tcl PAD_TABLE=flow/pads.tcl openroad -no_init -exit -threads 4 flow/check_floorplan.tcl"
says = "is routed on TopMetal1"
