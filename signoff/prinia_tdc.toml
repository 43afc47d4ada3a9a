include = ["signoff/prinia_tdc.limits.toml", "signoff/prinia_tdc.common.toml"]
design = "design.json"
patience = 4

# A partial run on an earlier stage sets these, e.g. -D flow=build/flow_int -D stage=3_place.
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth/prinia_tdc.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

# CORNERS
# The pads have their own Liberty at each corner. The SRAM views are found
# by role, and the fast one is characterised at -55 C because the kit has
# none at -40 C.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN ENABLE
# Capture leaves scan_en free, so that its tree into every scan-enable pin and every clock gate's
# test enable is timed. The tester moves it a quarter period after the clk edge, as the other test
# inputs.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [0.0, 25.0]

# TARGETS
# Clock gating takes a third of the core's power off release 1.1's 71.6 mW on the bench's
# workload, with the pad cells unchanged at 43.8 mW.
[[goal]]
figure = "power_mw"
max = 90.3
