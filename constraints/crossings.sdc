# CORE CLOCKS
# clk and the tap clocks derived from it form one family. Scan links join
# it to the other domains in places that have no function outside the shift
# mode, so each bound below covers the whole family.
set core_clocks [get_clocks [concat clk $tap_clocks]]

# HIT AND T0 BANKS INTO CLK
# Each bank flips its own toggle, which reaches clk through sync_2ff, and
# the bank is copied into clk registers once the toggle has crossed. The
# hit input rules keep a bank still for 40 ns after its edge, so one clk
# period bounds the toggle and the bank data alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {hit* t0}] -to $core_clocks
set_false_path -hold -from [get_clocks {hit* t0}] -to $core_clocks

# TAPS AND COUNT INTO THE BANKS
# The root of the line is a point of the clk tree, within the 3.5 ns
# insertion budget. At the slow corner the duty correction takes up to
# 1.4 ns (the timer runs the falling edge through its delayed input too),
# the seven stages 9.4 ns, and the two bundle repeaters with their
# north-band wires about 1.6 ns, 15.9 ns in all, which leaves 2.1 ns.
set tap_span 18.0
# A hit samples the tap line and both count copies at any phase, which is
# how the fine time is measured. The encoder and the count-copy rule take
# care of a bit caught in transition. The span of the line bounds these
# paths, and the core reset of the toggles with them.
set_max_delay $tap_span -ignore_clock_latency -from $core_clocks -to [get_clocks {hit* t0}]
set_false_path -hold -from $core_clocks -to [get_clocks {hit* t0}]

# SPI HANDSHAKES
# Write and read requests cross into clk as toggles through sync_2ff, and
# the address and data that they qualify are held until the toggle is seen.
# The response register and the core reset go the other way, long before the
# shifter uses them. One clk period bounds every path in both directions.
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock spi_sck] -to $core_clocks
set_false_path -hold -from [get_clocks spi_sck] -to $core_clocks
set_max_delay $clk_period -ignore_clock_latency -from $core_clocks -to [get_clocks spi_sck]
set_false_path -hold -from $core_clocks -to [get_clocks spi_sck]

# spi_cs_n also reaches clk, through u_select_sync. Its budget lets it come
# 40 ns after the spi_sck edge, and one clk period more bounds the wire.
set_max_delay [expr {40.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
