# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout, run 015: pad ring, SRAM field and the routed core](runs/img/final_015.png)

## Status

The design is not signed off: sign-off's verdict is SIGNOFF OPEN, with one item open, a `tool:` row. Run 015 is one whole `make signoff` from a clean checkout (`runs/015_closure.rst`): the RTL of commit eb04e5f through the whole flow of commit afe6620 in an empty folder, to a GDS, then, at commit 741c518 on the same folder (whose flow inputs had the same content, so that only the GDS was written again), the sign-off command with every check in one run (`--record`) and our own simulations and layout checks. Sign-off: 29 checks pass, DRC, LVS, slack, clocks and electrical among them; setup and hold are met at every corner in every mode, with no slew, capacitance, fanout or clock-pin slew miss. The one open item is the routing check's top_layer item, which counts the 55 ports on their bond pads on TopMetal2 as signal nets above Metal5; the floorplan check stands in for it (Open items). Besides it, our own spare-distance figure over the whole core, inside and between the SRAMs, stays over its limit. Release 1.0 is not made, since the release run allows no open item. The rows of `signoff/pending` give each open item in one line, with its figure.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, run 015 sign-off | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass; the runs take about 62 s against the 40 s that the bench is held to | run 015 sign-off | runs pass, time over |
| Coverage 90% of lines and branches | 100% of lines (574 of 574), 98.1% of branches (303 of 309) | run 015 sign-off | met |
| Mutants (85% of 30, 70% of 20 in control) | 26 of 30 caught (86.7%), 19 of 20 in control (95%); the five survivors are argued equivalent in the specification | run 015 sign-off | met |
| Bench on the synthesized and final netlists | 24 of 24 items | `gatesim`, run 015 | met |
| About 31,000 cells (estimate; ceiling 62,000) | 56,601 synthesized with synthesis buffers (43,079 without buffers and ties); 65,213 placed with ties, scan, spares and repair | run 015 | over the estimate |
| Core utilization 52% on the frozen core | 52.11% at floorplan, 59.62% final (sign-off's figure) | run 015 | met |
| Die area at most 9,365,000 um2 | 3058.56 x 3061.80 um (9,364,700 um2) | `goals`, run 015 | met |
| 100 MHz, setup at every corner and mode | func and bist: +0.041 ns slow, +1.775 ns typical, +2.554 ns fast; shift and capture +24.607 ns or more; TNS 0 | run 015 | met |
| Hold and removal at every corner and mode | +0.360 / +0.214 / +0.072 ns slow / typical / fast in every mode; removal +0.374 ns or more, recovery met | run 015 | met |
| Slew, capacitance and fanout | 0 slew, 0 capacitance and 0 fanout misses at every corner in every mode | run 015 | met |
| Clock-pin slew at typical, 150 ps | 81.2 ps at most, 0 of 8,484 pins over | run 015 | met |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 2.963 / 0.736 ns, typical 1.994 / 0.532 ns, fast 1.431 / 0.416 ns | own `clock-tree`, run 015 | met |
| Parasitics on every loaded net; no open or short | every net extracted whole; 0 of 63,272 signal nets open, no short or rule miss | run 015 | met |
| LVS | 24 of 24 items | run 015 | met |
| Equivalence, structure, crossings, placement, antennas, grid, macros, power, sdc, constraints, exceptions, corners, rtl, faults | all pass (faults 10 of 10) | run 015 | met |
| Power at 100 MHz on the workload | 115.20 mW | run 015 | figure |
| Static IR drop, at most 1.6% | 0.738% on VDD (8.85 mV), 0.588% on VSS (7.06 mV) | run 015 | met |
| Current density under 70% of the DC limit | 52.2% on a 0.44 um Metal1 rail of VSS, 0 of 2,711,857 segments unmatched | own `current-density`, run 015 | met, with the 105 C limits |
| DRC (the kit's deck, no waiver) | 0 violations of 863 rules and density; the kit's cells are black boxes | run 015 (runs 012 and 014: 0 too) | met |
| Scan shift, four-state reset, BIST on the final netlist | pass, and each fails on its broken input (zero delay with a delay on each flop output; see Open items) | own simulations, run 015 | met |
| TM2.bR, decap in every row gap, spare distance over the cells | pass; 132.3 um | own checks, run 015 | met |
| Routing top_layer | the 55 ports are bond pads on TopMetal2 | run 015 | `tool:` row; the floorplan check's routing item stands in |

## RTL freeze

The RTL was frozen at commit 601bf4a and changed once since, at commit eb04e5f, for three departures from the Prinia-TDC interface that the specification listed as open points (design review DR-18 to DR-20):

- a pulse closed at the 264-cycle limit now ends at its rising edge plus 4224 bins for the dead time, and the close without a falling edge waits 8 cycles so that an earlier falling edge is processed first (bench test `saturation`, which fails on the old RTL);
- both edges of a short pulse that reach an idle channel in one cycle are taken together, so no falling edge waits (bench test `short_pulses`, `make fifo-latency-sim`: 69.9 ns worst from a falling edge to its SRAM write, 75.7 ns on the old RTL);
- the pair hold stays, with the odd channel's drop rate stated in the interface note, an age bound of 31,031 cycles in the specification and a merger assertion on the half wrap, which `make half-wrap-sim-fails` trips on a broken copy.

The floorplan keeps the outline of the freeze as fixed figures (core 2348.16 x 2351.16 um, die 3058.56 x 3061.80 um, 9.365 mm2); the new netlist fills it to 52.11%. The locked limits hold the die area as a goal.

## Open items

- **Routing layer of the ports** (the one item open at sign-off). The routing check counts the 55 signal ports, which are the bond pads on TopMetal2, as nets above Metal5 (runs 008 to 015; signoff 1.6d in runs 011 to 015); this is a `tool:` row of `signoff/pending`. The floorplan check's routing-layer item stands in for it, run by `make signoff` on the final database: it reads every signal wire and fails when one lies on TopMetal1 or TopMetal2 (a broken copy with one signal wire on TopMetal1 fails, also as a fault entry).
- **Release 1.0** is not made: the release run allows no open item, and the `tool:` row above stays open.
- **Setup margin.** +0.041 ns at the slow corner in run 015, on a merger path (a head word of group 0 into `group_time` of group 1). The merger's cells still lie spread over both logic channels and the east region, so its paths have the least slack.
- **Scan-enable tree with `scan_en` free.** The ECO's own report after its route (run 015) shows one capacitance miss that sign-off does not judge: `fanout29003`, an `sg13g2_buf_2` that the ECO's design repair put into the scan-enable tree, drives eight loads over 1.2 by 1.1 mm (0.675 pF against 0.6 pF at the slow corner). Sign-off holds `scan_en` in each mode, so the net is a constant there. The ECO could not see it, since the nets that it makes itself have no parasitics in its view (EST-0027).
- **ECO route.** The detailed router's ECO route splits the first nets of the clock trunk and of the tap-line branch at their drivers, with no violation reported (runs 010 to 015). The open-net check on the extracted route finds them, and they are routed again before a second check that stops the flow (run 015: 2 nets, 20 min); the incremental global route also left one new net without guides (run 011), which now gets them.
- **Current density.** 52.2% of the DC limit on a 0.44 um Metal1 rail of VSS (run 015; run 014: 46.9% on VDD). The kit states its DC limits for 105 C and none at 125 C; the check applies them as they stand, which is an open point of the specification.
- **Clock pad duty cycle.** The `clk` input pad delays the falling edge about 1 ns more than the rising one at the slow corner (run 008's timing), against the 5.0 +/- 0.4 ns half periods that the tap-line bins and count-copy windows of the specification assume. Not examined further; sign-off's timing of the tap clocks passes.
- **Netlist simulations** run at zero delay, with 0.1 ns on every flop and latch output, and not with an SDF: the kit's cell models use edge paths with `ifnone` in their specify blocks, which Icarus does not support.
- **Bench time.** The twelve runs take about 62 s (run 015) against the 40 s that the bench is held to; the bench check passes and notes it.
- **Cell count.** 56,601 synthesized with synthesis buffers (run 015); about 31,000 is the requirements' estimate, and the locked ceiling of 62,000 is a guard on growth.
- **Spare distance over the whole core** (own check, run 015 as runs 008 to 014: 467.5 um in the 3.78 um gap between the SRAMs of FIFO 1 and FIFO 2, where there are no rows; 132.3 um over the standard-cell area).
- **Mutants.** Five survivors, each argued equivalent in the specification (section Surviving mutants) and run beside the unmutated RTL without a difference at the pins.
- **Run folders.** Flow files changed after a run's start rewrite its stamps at the next `make` in that folder (every make reads `flow/flow.mk`), which then rebuilds the stages after them; a finished run folder is to be read by scripts or by make with its targets' timestamps renewed. A new clone is newer than the GDS of a finished folder (`flow/density_fill.py` is a direct input of the GDS), so `make` in it writes the GDS again, as it did in run 015.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prinia_pkg.sv` holds `TAPS` and the other sizes |
| `tb/` | Top-level testbench (twelve runs, some of several tests) and the encoder bench |
| `sim/` | Simulation models of the kit delay cells |
| `model/` | Python reference model and the Murphi models of the merger |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configuration; `prinia_tdc.limits.toml` is the locked part |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own test benches and the broken inputs that the checks must reject |

## Tools

The project needs the installed `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen (both called by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`, `jq`, and `rumur` for `make model`. No check of `signoff` is wrapped or replaced here; our own scripts check what it does not (clock insertion and skew, current density, TM2.bR, spare distance, decap, scan shift, four-state reset and BIST on the netlist), and the floorplan check stands in for the routing check's top_layer item, which counts the bond pads of the ports (a `tool:` row of `signoff/pending`). Eight broken inputs of these checks are `[[fault]]` entries that sign-off's faults check plants.

## Commands

The test command is `make ci`. It runs the reference model's self-test, `signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`, the falling-edge-to-SRAM latency simulation and the half-wrap assertion on its broken copy, the flow through global placement and scan stitching with its checks, `signoff run --early` on that database, and the floorplan check on four broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (outside CI; about five minutes) |
| `make -f flow/flow.mk place-timing` | the flow through placed timing; stages rerun when their inputs change |
| `make final` | the flow through detailed routing, the ECO stage on extracted wires (`flow/extract.tcl`, `flow/eco.tcl`), the open-net check on the extracted ECO route with a new route of any open net and a second check that stops the flow (`flow/opens.tcl`, `flow/open_check.tcl`, `flow/reroute.tcl`), the ECO timing report (`flow/eco_report.tcl`), fill, seal ring and GDS |
| `make signoff` | the flow to GDS, the sign-off command, and our own simulations and layout checks; each part runs even when an earlier one fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run after a change that moves its figures (the record check then compares the run with itself) |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset and BIST on the netlist, the falling-edge latency and half-wrap simulations; clock tree, utilization, current density, TM2.bR, spare distance, decap and clock-pin slew on the layout; each check on its broken input |
| `make spare-map`, `make unit-image` | the spare-cell table and picture, and the picture of the cells by unit (with `PATH_REPORT` a timing report whose worst path is drawn) |
| `make fifo-latency-sim`, `make half-wrap-sim-fails`, `make bench-run` | the bench with an SRAM write probe, on a broken copy, or on any copy of `rtl/` |
| `make gds lef lib netlist spef sdc lvs-netlist` (`make views`) | hand-off views from `6_final.odb` into `build/flow/views/`: GDS, abstract LEF, Liberty timing models (slow, typical and fast, each in a session of its own), netlist, SPEF, the SDC of each mode and the LVS netlist with CDL |
| `make check-floorplan` | floorplan, pad, macro, scan and layer targets on a database |
| `make image`, `make final-image` | the layout picture of the placed and of the routed database |

`build/` holds every output and is not committed.
