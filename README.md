# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Floorplan of run 020: pad ring, the eight SRAMs, the standard cells by unit and the TopMetal straps of the grid](runs/img/floorplan_020.png)

## Status

**Release 1.1 is commit 9d7e88d**, checked by run 022 (`runs/022_release.rst`): the metal-only ECO of the scan-enable tree on the spare cells, on the final database of release 1.0. `make signoff` ran in a clean clone of commit 0b5e6ac from an empty build folder (flow to GDS 1 h 50 min, ECO 15 min, sign-off 1 h 18 min); its sign-off and own checks passed, but the target failed at its last step, because the broken current-density input was made from the release 1.0 sign-off folder, which a release 1.1 run does not make. 9d7e88d gives the broken-input checks the checked release's database and sign-off folder, and `make signoff` ran again at 9d7e88d in the same folder and ended without a failure (22:56 to 00:31; the flow's and the ECO's stamps matched; sign-off, simulations, own checks and their broken inputs ran again in full). The read-back check of the Liberty models (commit 0c38653) was added after a first write of the fast model in run 022 had one table at 6.2e25 ns. Run 023 (`runs/023_release_check.rst`) ran `make signoff` once more in a clean clone of commit 614ae04 from an empty build folder and ended without a failure in one pass (00:59 to 05:20, 4 h 21 min on a slower machine): the same verdict, 28 record figures byte for byte those of run 022, and the same spare map, floorplan and ECO pictures; the lock check had no locked limits beside that clone to compare (not applicable there), and `signoff lock` passes in the project. The hand-off views of release 1.1 come from `make eco-views` at 614ae04 in run 023's folder; there the fast model failed the read-back check at its first write again (6 entries of `out_clk` not finite) and passed at the second. **Sign-off's verdict on the ECO configuration (`signoff/prinia_tdc_eco.toml`) is SIGNOFF OPEN, not SIGNOFF PASS**: 30 checks passed, among them frozen (8 of 8: no cell added, removed, resized or moved; 40 nets rerouted), electrical (37 of 37, with `scan_en` free in capture), slack (84 of 84), DRC (0 violations), LVS (24 of 24) and faults (10 of 10), and only the routing check's `top_layer` item is open, the row that release 1.0 carried. That item counts the 55 signal ports, whose bond pads lie on TopMetal2 as a padded chip needs, as signal nets above Metal5; it is a fault of the check for a pad ring (a `tool:` row of `signoff/pending`, tried again in run 022), and the floorplan check's routing-layer item stands in for it and passed. `signoff run --release` allows no open item, so it was not run. Every own check of `make signoff` passed on the ECO's database and netlist, and each failed its broken input. Our own spare-distance figure over the whole core, inside and between the SRAMs, stays over its limit (a row of its own).

Every mode file of release 1.0 holds `scan_en` constant, so sign-off never judged its tree. The ECO's capture mode leaves it free, timed from its pin at the 40 ns scan clock with the tester's window of 0 to 10 ns (`eco/capture_scan_enable.sdc`). On the release 1.0 database the tree had no slew, capacitance or fanout miss, but hold from `scan_en` into the scan-enable pins failed by 1.630, 1.073 and 0.758 ns at the slow, typical and fast corners (run 021), since the tree reaches the nearest flops in under 1 ns and the clock tree takes up to 2.9 ns. The ECO (`eco/scan_enable.tcl`) put a delay of four whole spare groups beside the `scan_en` pad between the pad and the tree (24 spare gates: mux, inverter, NAND, NOR, AOI and buffer of each group, `spare_r00_c01`, `r00_c02`, `r01_c01` and `r01_c02`), and routed 37 nets on Metal1 to Metal5 with 0 route and 0 antenna violations. Hold from `scan_en` is then +0.770, +0.397 and +0.181 ns, and the tree's worst slew and capacitance are 70.8% and 88.1% of their limits at the slow corner (`make eco-margins`, the same as before the ECO).

**Release 1.0 is commit 2cc1aa4**, checked by run 020 (`runs/020_release.rst`), with the same verdict (29 checks passed, only the routing `top_layer` item open). Its database is the start of the ECO, and `make signoff-1.0` keeps its own target. Since 2cc1aa4 only `eco/`, the top-level `Makefile` (the broken-input checks' arguments), the views' model check (`flow/check_lib.py` and the `lib` recipe of `flow/flow.mk`), a CI step and its broken input, records, documents and the text of the pending rows have changed: the RTL, constraints, flow stages and the 1.0 sign-off configuration are those of release 1.0. `runs/signoff.csv` now holds run 022's figures; the 1.0 configuration times 8,332 fewer endpoints (`scan_en` held) and one more exception, so `make signoff-1.0` needs `SIGNOFF_ARGS=--record` (which rewrites the file) or a checkout of 2cc1aa4 for its record check to compare its own figures.

The figures below come from run 022 on the ECO's database (flow and ECO built at commit 0b5e6ac, sign-off and own checks at 9d7e88d) unless another run is named; run 023 (commit 614ae04, one pass from an empty build folder) read the same figures, DRC in 4,696 s.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, run 022 sign-off | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass | run 022 sign-off | met |
| Coverage 90% of lines and branches | 100% of lines (574 of 574), 98.1% of branches (303 of 309) | run 022 sign-off | met |
| Mutants (85% of 30, 70% of 20 in control) | 26 of 30 caught (86.7%), 19 of 20 in control (95%); the survivors are argued equivalent in the specification | run 022 sign-off | met |
| Bench on the synthesized and final netlists | 24 of 24 items | `gatesim`, run 022 | met |
| Cell count (the requirements estimate about 31,000; ceiling 62,000) | 56,601 synthesized with synthesis buffers, 43,079 without buffers and ties, 65,244 placed with ties, scan, spares and repair | run 022 sign-off | the design's measured size |
| Core utilization 52% on the frozen core | 52.11% at floorplan, 59.65% final | own `utilization`, run 022 | met |
| Die area at most 9,365,000 um2 | 3058.56 x 3061.80 um (9,364,699 um2) | `goals`, run 022 | met |
| Metal-only ECO (release 1.1) | no cell added, removed, resized or moved against the release 1.0 final database; logic, base layers, pins, outline and the TopMetal layers unchanged; 40 nets rerouted; 24 spare gates taken | `frozen` and `goals`, run 022 | met |
| 100 MHz, setup at every corner and mode | worst per mode in sign-off's slack items, port paths included, slow / typical / fast: func and bist +0.046 / +1.485 / +1.394 ns; shift and capture +16.537 / +16.485 / +16.394 ns (the same as release 1.0) | run 022 sign-off | met |
| Hold at every corner and mode | +0.032 / +0.022 / +0.028 ns in every mode; recovery and removal met | run 022 sign-off | met |
| Scan-enable tree: no slew, capacitance or fanout miss; settled at every scan-enable pin; hold from the pin | no miss at any corner (electrical 37 of 37 with `scan_en` free); setup from `scan_en` +21.850 / +24.509 / +25.988 ns; hold from `scan_en` +0.770 / +0.397 / +0.181 ns (release 1.0: -1.630 / -1.073 / -0.758 ns); worst slew 70.8%, capacitance 88.1% of the limit at slow | run 022 sign-off; ECO miss list and `make eco-margins` on the flow's extraction | met |
| Slew, capacitance and fanout | no miss at any corner in any mode (37 of 37 items) | run 022 sign-off | met |
| Clock-pin slew at typical, 150 ps | 67.3 ps at most, 0 of 8,484 pins over | run 022 sign-off | met |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 2.874 / 0.656 ns, typical 1.943 / 0.477 ns, fast 1.406 / 0.376 ns (run 016: slow 3.177 / 0.953 ns) | own `clock-tree` on sign-off's parasitics, run 022 | met |
| Count-copy windows at every capture bank and corner | smallest margins 0.325 ns (count_gray after its half starts, fast) and 0.575 ns (count_gray_half before the end of the 3.86 ns half, slow); the windows hold for a duty cycle at the `clk` pin from 20.9% to 55.7% | own `count-windows`, run 022 | met |
| Parasitics on every loaded net; no open or short | every one of 63,042 loaded nets extracted whole; 0 of 63,353 signal nets open, no short or rule miss | run 022 sign-off | met |
| LVS | 24 of 24 items | run 022 | met |
| Equivalence, structure, crossings, placement, antennas, grid, macros, power, sdc, constraints, exceptions, corners, rtl, faults | all pass (faults 10 of 10) | run 022 | met |
| Power at 100 MHz on the workload | 115.4 mW (of it clock network 39.5 mW, pad cells 43.8 mW, leakage 0.15 mW) | run 022 | figure |
| Static IR drop, at most 1.6% | 0.79% on VDD (9.47 mV), 0.58% on VSS (6.98 mV) | run 022 sign-off | met |
| Current density under 70% of the DC limit | 48.7% on a 0.44 um Metal1 rail of VDD | own `current-density`, run 022 | met, with the 105 C limits |
| DRC (the kit's deck, no waiver) | 0 violations of 863 rules and density; the kit's cells are black boxes | run 022 (3,872 s) | met |
| Scan shift, four-state reset, BIST on the final netlist | pass on the ECO's netlist, and each fails on its broken input (zero delay with a delay on each flop output; see Open items) | own simulations, run 022 | met |
| TM2.bR, decap in every row gap, spare distance over the cells | pass; 132.3 um over the cells without the 24 taken spare gates | own checks, run 022 | met |
| Routing top_layer | the 55 ports are bond pads on TopMetal2 | run 022 | `tool:` row; the floorplan check's routing item stands in |

The cell count is the design's measured size. The requirements' figure of about 31,000 was an estimate made before the units were written (the specification, section Size, gives where the design exceeds it), and `TAPS` moves the count by about 1%.

## RTL freeze

The RTL was frozen at commit 601bf4a and changed twice since. At commit 6ae9587 `TIME_BASE_TAP` went from 2 to 1 (design review DR-21, see Status). At commit eb04e5f it changed for three departures from the Prinia-TDC interface that the specification listed as open points (design review DR-18 to DR-20):

- a pulse closed at the 264-cycle limit now ends at its rising edge plus 4224 bins for the dead time, and the close without a falling edge waits 8 cycles so that an earlier falling edge is processed first (bench test `saturation`, which fails on the old RTL);
- both edges of a short pulse that reach an idle channel in one cycle are taken together, so no falling edge waits (bench test `short_pulses`, `make fifo-latency-sim`: 69.9 ns worst from a falling edge to its SRAM write, 75.7 ns on the old RTL);
- the pair hold stays, with the odd channel's drop rate stated in the interface note, an age bound of 31,031 cycles in the specification and a merger assertion on the half wrap, which `make half-wrap-sim-fails` trips on a broken copy.

The floorplan keeps the outline of the freeze as fixed figures (core 2348.16 x 2351.16 um, die 3058.56 x 3061.80 um, 9.365 mm2); the new netlist fills it to 52.11%. The locked limits hold the die area as a goal.

## Open items

- **Clock-tree skew** (own check), repaired in run 019 and the same in runs 020 and 022: 0.656 ns at the slow corner against 0.8 ns (run 016: 0.953 ns). The latest sinks are now FIFO 1's read pointer (2.872 ns) and the earliest the SRAM clock pins of FIFO 6 (2.216 ns), which the tree puts one buffer ahead of the registers on purpose. Five leaf buffers of the south band still hang about 1 mm from their driver (leaves 33 to 37), since no nearer net of their level exists; wider wires on such nets left them in pieces after the ECO route (run 017).
- **Routing layer of the ports** (the one item open at sign-off). The routing check counts the 55 signal ports, which are the bond pads on TopMetal2, as nets above Metal5 (runs 008 to 023; signoff 1.6d since run 011); this is a `tool:` row of `signoff/pending`. The floorplan check's routing-layer item stands in for it, run by `make signoff` on the final database: it reads every signal wire and fails when one lies on TopMetal1 or TopMetal2, or when a routed database has no signal wire (a broken copy with one signal wire on TopMetal1 fails, also as a fault entry).
- **Spare distance over the whole core** (own check, runs 008 to 022): 467.5 um at (520, 1390) um, in the 3.78 um gap between the SRAMs of FIFO 1 and FIFO 2, where there are no rows, and up to that inside the SRAMs, against 150 um; over the standard-cell area it is 132.3 um.
- **Setup and hold margins.** Setup +0.046 ns at the slow corner in runs 020 and 022 (run 019: +0.105 ns; run 016: +0.184 ns), from `bist_hold` of the memory test into FIFO 5's write pointer: the ECO's route leaves -0.371 ns there, through two `sg13g2_buf_2` of the ECO's own repair, and the setup ECO stage's sizing and electrical pass end at +0.046 ns. Hold is +0.022 ns at the typical corner (run 016: +0.098 ns at fast), against the ECO's hold margin of 0.1 ns on the flow's own extraction. The merger's cells still lie spread over both logic channels and the east region.
- **Scan-enable tree in release 1.0.** Every mode file of 1.0 holds `scan_en` constant, so release 1.0's sign-off does not judge its tree, and on the release 1.0 database hold from the pin fails by up to 1.630 ns at the slow corner: a tester of release 1.0 must move `scan_en` 2 ns or more after the `clk` edge (integration notes). Release 1.1 removes that condition. Its delay takes the six gates of each of the four spare groups nearest the `scan_en` pad (rows 0 and 1, columns 1 and 2), which keep only their spare flop, so the nearest free spare cell of each taken kind lies up to 263.2 um from a standard-cell point near (700, 410) um (run 022); our spare-distance check measures groups with any free cell (132.3 um) and prints these per-kind distances without judging them. The slew and capacitance margins of the tree (`make eco-margins`) are measured on the flow's extraction, not sign-off's.
- **The 1.0 and 1.1 configurations share one record.** Both are the level `prinia_tdc`, so `runs/signoff.csv` holds the figures of one of them (run 022's now); see Status.
- **ECO route.** The detailed router's ECO route splits the first nets of the clock trunk and of the tap-line branch at their drivers, with no violation reported (runs 010 to 022; runs 019, 020 and 022: `clock_trunk_0_clock`). The open-net check on the extracted route finds them, and they are routed again before a second check that stops the flow (10 min in run 019); the cause is not known. Nets with twice the default width and spacing are the ones split: with the rule on 61 more clock nets (run 017), 28 nets were in pieces after the ECO route and 14 others after the reroute.
- **Current density.** 48.7% of the DC limit on a 0.44 um Metal1 rail of VDD (runs 020 and 022; run 016: 48.9%). The kit states its DC limits for 105 C and none at 125 C; the check applies them as they stand, which is an open point of the specification.
- **Clock duty cycle at the board.** The windows of the count copies hold for a duty cycle at the `clk` pin from 20.9% to 55.7% (runs 020 and 022), with the 1 ns input edges that the constraints assume; the integration notes ask the board for 50% +/- 5%, which leaves 0.7 points at the upper end.
- **Netlist simulations** run at zero delay, with 0.1 ns on every flop and latch output, and not with an SDF: the kit's cell models use edge paths with `ifnone` in their specify blocks, which Icarus does not support.
- **Mutants.** The survivors are each argued equivalent in the specification (section Surviving mutants) and run beside the unmutated RTL without a difference at the pins.
- **Run folders.** Flow files changed after a run's start rewrite its stamps at the next `make` in that folder (every make reads `flow/flow.mk`), which then rebuilds the stages after them; a finished run folder is to be read by scripts or by make with its targets' timestamps renewed. A new clone is newer than the GDS of a finished folder (`flow/density_fill.py` is a direct input of the GDS), so `make` in it writes the GDS again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prinia_pkg.sv` holds `TAPS` and the other sizes |
| `tb/` | Top-level testbench (twelve runs, some of several tests) and the encoder bench |
| `sim/` | Simulation models of the kit delay cells |
| `model/` | Python reference model and the Murphi models of the merger |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configurations of release 1.0 (`prinia_tdc.toml`) and of the ECO of release 1.1 (`prinia_tdc_eco.toml`), their common part, and `prinia_tdc.limits.toml`, the locked part |
| `eco/` | The metal-only ECO of release 1.1 on the scan-enable tree: its mode file, miss list, ECO script, margin report and make rules |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own test benches and the broken inputs that the checks must reject |

## Tools

The project needs the installed `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen (both called by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`, `jq`, and `rumur` for `make model`. No check of `signoff` is wrapped or replaced here; our own scripts check what it does not (clock insertion and skew, the count-copy windows, current density, TM2.bR, spare distance without taken spares, decap, scan shift, four-state reset and BIST on the netlist, and the scan-enable tree's miss list of the ECO, with hold from its pin), and the floorplan check stands in for the routing check's top_layer item, which counts the bond pads of the ports (a `tool:` row of `signoff/pending`). Eight broken inputs of these checks are `[[fault]]` entries that sign-off's faults check plants.

## Commands

The test command is `make ci`. It reads both sign-off configurations (`signoff validate`), and runs the reference model's self-test, `signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`, the falling-edge-to-SRAM latency simulation and the half-wrap assertion on its broken copy, the timing-model check on its broken model (`make check-lib-fails`), the flow through global placement and scan stitching with its checks, `signoff run --early` on that database, and the floorplan check on four broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (outside CI; about five minutes) |
| `make -f flow/flow.mk place-timing` | the flow through placed timing; stages rerun when their inputs change |
| `make final` | the flow through detailed routing, the ECO stage on extracted wires (`flow/extract.tcl`, `flow/eco.tcl`), the open-net check on the extracted ECO route with a new route of any open net and a second check that stops the flow (`flow/opens.tcl`, `flow/open_check.tcl`, `flow/reroute.tcl`), the ECO timing report (`flow/eco_report.tcl`), the setup ECO on the extracted route (resizing and pin swaps only, `flow/setup_eco.tcl`) with a last fatal open check and its timing report, fill, seal ring and GDS |
| `make signoff` | release 1.1: the flow to GDS, the scan-enable ECO on its final database (`make eco-final`: extraction, miss list at every corner with hold from `scan_en`, splits on spare buffers and a delay of whole spare groups at the pad for hold, route of the changed nets, extraction and open check, miss list again, which must be empty, and GDS, in `build/eco/`), the sign-off command on `signoff/prinia_tdc_eco.toml`, and our own simulations and layout checks on the ECO's netlist and database (the simulations, the floorplan check and the pictures run beside the sign-off command, which they do not read); each part runs even when an earlier one fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run after a change that moves its figures (the record check then compares the run with itself) |
| `make signoff-1.0` | the same for release 1.0: the flow to GDS, the sign-off command on `signoff/prinia_tdc.toml`, and our own checks on the flow's final database |
| `make eco-views` | the hand-off views of release 1.1 from the ECO's database into `build/eco/views/`, with the ECO's capture mode |
| `make eco-image` | the picture of the ECO: wires added and removed against the release 1.0 database over the cell outlines, with the taken spare cells, in the window of the four groups at the `scan_en` pad (`eco/eco_image.py`; fails when the layouts do not differ) |
| `make eco-margins` | the scan-enable tree's worst slew and capacitance against their limits at every corner, before and after the ECO (`eco/tree_margins.tcl`; a report for the run record that judges nothing and fails when it cannot read the tree) |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset and BIST on the netlist, the falling-edge latency and half-wrap simulations; clock tree, count-copy windows, utilization, current density, TM2.bR, spare distance and decap on the layout, each on sign-off's parasitics and grid currents, which must be newer than the database; each check on its broken input, and the clock-pin slew check, which judges only an SDC clock-path limit and fails without one, on its own |
| `make spare-map`, `make unit-image`, `make floorplan-image` | the spare-cell table and picture, the picture of the cells by unit (with `PATH_REPORT` a timing report whose worst path is drawn), and the same at 800 pixels with the TopMetal straps (the picture above) |
| `make count-windows` | half periods, count-copy windows and fine bins at every capture bank and corner, and the duty-cycle range at the `clk` pin |
| `make fifo-latency-sim`, `make half-wrap-sim-fails`, `make bench-run` | the bench with an SRAM write probe, on a broken copy, or on any copy of `rtl/` |
| `make gds lef lib netlist spef sdc lvs-netlist` (`make views`) | hand-off views from `6_final.odb` into `build/flow/views/`: GDS, abstract LEF, Liberty timing models (slow, typical and fast, each in a session of its own), each read back by `flow/check_lib.py` and written once more if a table entry is not finite or over 1000, netlist, SPEF, the SDC of each mode and the LVS netlist with CDL |
| `make check-floorplan` | floorplan, pad, macro, scan and layer targets on a database |
| `make image`, `make final-image` | the layout picture of the placed and of the routed database |

`build/` holds every output and is not committed.
