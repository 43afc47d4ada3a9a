kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["out_clk"]
modes = ["func"]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

[[goal]]
figure = "bench_cycles_per_packet"
max = 3.0

[[goal]]
figure = "die_area_um2"
max = 9365000.0
