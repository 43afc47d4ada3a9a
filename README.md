# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout, run 011: pad ring, SRAM field and the routed core](runs/img/final_011.png)

## Status

The design is not signed off. The last layout is run 011: the RTL of commit eb04e5f synthesized afresh and taken through the flow to the ECO stage of commit b5efaf3 and a GDS (`runs/011_closure.rst`). It was judged by the timing, logic, grid, power and IR groups of `signoff run`, with SIGNOFF FAIL (setup, hold, electrical, clock-pin slew, parasitics and LVS open). LVS found three nets that the ECO route left open. Its DRC and routing checks, our own simulations on its netlist, and one whole `make signoff` from a clean checkout are still to be run. Run 008 (flow of commit d6ff79c, RTL before eb04e5f) is the last complete sign-off run of a final GDS, and run 010 tried the ECO stage and the current fill on its layout (`runs/010_eco_trial.rst`). Each row below names the run it comes from. The flow changes made after run 011 (commits e622b99 and cb400a5) have not been run. The rows of `signoff/pending` give each open item in one line.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, commit eb04e5f | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass, 50 to 57 s in all against the 40 s that the bench is held to | `signoff run --only ...bench`, commit eb04e5f | runs pass, time over |
| Coverage 90% of lines and branches | 100% of lines, 98.1% of branches | commit eb04e5f | met |
| Mutants (85% of 30, 70% of 20 in control) | 86.7% and 95.0%; the five survivors are argued equivalent in the specification | commit eb04e5f | met |
| About 31,000 cells (estimate; ceiling 62,000) | 56,650 synthesized with synthesis buffers, 13,209 of them removed at floorplan; 63,747 placed with ties, scan, spares and repair | run 011 | over the estimate |
| Core utilization 52% on the frozen core | 52.11% at floorplan, 58.85% final | own `utilization`, run 011 | met |
| Die area at most 9,365,000 um2 | 3058.56 x 3061.80 um (9,364,613 um2) | run 011 | met |
| 100 MHz, setup at every corner and mode | -2.192 ns at the slow corner in func and bist (519 endpoints); +1.554 ns typical, +1.442 ns fast; shift and capture +16.4 ns | run 011 | open |
| Hold and removal at every corner and mode | hold -0.948 ns slow in func and bist (6 endpoints, time-base scan input), -0.066 ns fast in shift and capture; removal met | run 011 | open |
| Slew, capacitance and fanout | 34 capacitance pins (worst 393.5 fF) and 94 slew pins (scan enables) at the slow corner | run 011 | open |
| Clock-pin slew at typical, 150 ps | 413.4 ps on 37 spare flops hung by hand (reverted since, commit cb400a5) | run 011 | open |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 2.926 / 1.045 ns, typical 1.974 / 0.747 ns, fast 1.427 / 0.572 ns | own `clock-tree`, run 011 | skew open at slow |
| Parasitics on every loaded net; LVS | three nets are open after the ECO route (the first nets of the clock trunk and tap-line branch, one SPI delay net), so their parasitics are partial and LVS fails 1 of 24 items | run 011 | open |
| Equivalence, structure, crossings, placement, antennas, grid, macros, power, sdc, constraints, exceptions | all pass | run 011 | met |
| Power at 100 MHz on the workload | 115.45 mW (39.7 clock, 43.8 pads, 0.15 leakage) | run 011 | figure |
| Static IR drop, at most 1.6% | 0.66% on VDD (7.96 mV), 0.60% on VSS | run 011 | met |
| Current density under 70% of the DC limit | 45.7% on a 0.44 um Metal1 rail of VDD, no segment unmatched | own `current-density`, run 011 | met, with the 105 C limits |
| DRC (the kit's deck, no waiver) | nothing on run 008's GDS with the current fill; 1,354 Pad.fR markers inside the I/O cells not counted | run 010 | met on run 008's layout; run 011 not checked |
| LVS before any ECO | 24 of 24 items | run 008 | met |
| Scan shift, four-state reset, BIST on the netlist | pass | own simulations, run 008 | run 011 not checked |
| TM2.bR, decap in every row gap, spare distance over the cells | pass; 132.0 um | own checks, run 011 | met |
| Routing top_layer | the 55 ports are bond pads on TopMetal2 | run 008 | `tool:` row; the floorplan check's routing item stands in |

## RTL freeze

The RTL was frozen at commit 601bf4a and changed once since, at commit eb04e5f, for three departures from the Prinia-TDC interface that the specification listed as open points (design review DR-18 to DR-20):

- a pulse closed at the 264-cycle limit now ends at its rising edge plus 4224 bins for the dead time, and the close without a falling edge waits 8 cycles so that an earlier falling edge is processed first (bench test `saturation`, which fails on the old RTL);
- both edges of a short pulse that reach an idle channel in one cycle are taken together, so no falling edge waits (bench test `short_pulses`, `make fifo-latency-sim`: 69.9 ns worst from a falling edge to its SRAM write, 75.7 ns on the old RTL);
- the pair hold stays, with the odd channel's drop rate stated in the interface note, an age bound of 31,031 cycles in the specification and a merger assertion on the half wrap, which `make half-wrap-sim-fails` trips on a broken copy.

The floorplan keeps the outline of the freeze as fixed figures (core 2348.16 x 2351.16 um, die 3058.56 x 3061.80 um, 9.365 mm2); the new netlist fills it to 52.11%. The locked limits hold the die area as a goal.

## Open items

- **Setup at 100 MHz.** Run 008: -1.826 ns at the slow corner (304 endpoints), on the merger's broadcast nets. The merger's cells lie spread over both logic channels and the east region (picture in `runs/010_eco_trial.rst`), so its cycle-2 path crosses about 2 mm of wire three times. The ECO stage repairs on extracted wires: on run 008's layout it reached -0.480 ns (run 010). In run 011 the flow's extraction read -1.348 ns before the ECO, and sign-off -2.192 ns after it: the ECO's own sg13g2_buf_1 repair buffers drive 250 to 290 fF once legalized and routed, on paths such as `bist_hold` to the FIFO level registers, which reaches every FIFO from the lower logic channel. The ECO no longer uses buf_1 (commit e622b99, not yet run); one `bist_hold` register per logic channel in the RTL is the next candidate.
- **Hold and removal.** Port budgets count from the clock pin. The flow's two-corner sessions cannot see the fast-corner hold of paths whose clock comes through a clock mux (the SPI shifter in shift and capture), so delay cells follow the `spi_mosi` and `spi_cs_n` pads (commit 4ccc498). Run 011: removal and the SPI input hold are met; -0.948 ns slow remains in func and bist at a time-base scan input, and -0.066 ns fast in shift and capture at the SPI slave's scan inputs.
- **Opens after the ECO route** (run 011 LVS): `clock_trunk_0_clock`, `clock_branch_0_clock` and `spi_mosi_delayed28860` are each in two pieces, though the router read 0 violations; run 010 showed the same trunk nets extracting in parts. The ECO stage needs a check of opens, or must leave the trunk nets alone, before it is used again.
- **Electrical.** Run 011: 34 capacitance pins at the slow corner (worst 393.5 fF on an ECO buffer), 9 typical, 2 fast, and 94 slew pins on scan enables (3.64 ns against 2.507 ns).
- **Clock tree.** Spare flops now join the input net of a leaf buffer and clock gates hang one level higher. Run 011 showed the spare flops hung that way to be the earliest sinks with 413 ps of clock-pin slew, and they are back on the register tree (commit cb400a5); slow skew 1.045 ns, insertion within 3.5 ns at every corner.
- **DRC.** The fill of run 008 broke GFil.j, M2.j, M2Fil.h and M3Fil.h. On run 008's GDS filled again with the current script, the kit's filler rules find nothing and the density deck (one change earlier) finds no marker, with Metal2 at 38.11% over the die (run 010). Sign-off's drc check on that GDS (run 010, 1 h 42 min) finds nothing but the rule rows of run 008 that nothing fails under any more, which are now removed; 1,354 Pad.fR markers where bond pads meet their I/O cells lie inside the I/O cells and are not counted. A GDS of the current layout (run 011) has not been checked yet.
- **Routing layer of the ports.** The routing check counts the 55 signal ports, which are the bond pads on TopMetal2, as nets above Metal5; this is a `tool:` row of `signoff/pending`. The floorplan check's routing item, run by `make signoff` on the final database, stands in for it: it fails when any signal net has a wire on TopMetal1 or TopMetal2.
- **Current density.** The corrected check reads 37.7% of the DC limit on a 0.44 um Metal1 rail (run 008's database; the old figure of 93.6% came from 509,995 segments judged at minimum width). The kit states its DC limits for 105 C and none at 125 C; the check applies them as they stand, which is an open point of the specification.
- **Clock pad duty cycle.** The `clk` input pad delays the falling edge about 1 ns more than the rising one at the slow corner (run 008's timing), against the 5.0 +/- 0.4 ns half periods that the tap-line bins and count-copy windows of the specification assume. Not examined further; sign-off's timing of the tap clocks passed in run 008.
- **Cell count.** The synthesized netlist of the new RTL; about 31,000 is the requirements' estimate, and the locked ceiling of 62,000 is a guard on growth.
- **Spare distance over the whole core** (own check, run 008: 467.5 um in the 3.78 um gap between the SRAMs of FIFO 1 and FIFO 2, where there are no rows; 132.0 um over the standard-cell area).
- **Mutants.** Five survivors, each argued equivalent in the specification (section Surviving mutants) and run beside the unmutated RTL without a difference at the pins.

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
| `make final` | the flow through detailed routing, the ECO stage on extracted wires (`flow/extract.tcl`, `flow/eco.tcl`, `flow/eco_report.tcl`), fill, seal ring and GDS (run 011: route 54 min, ECO stage 65 min, at eight threads on a shared machine) |
| `make signoff` | the flow to GDS, the sign-off command, and our own simulations and layout checks; each part runs even when an earlier one fails |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset and BIST on the netlist, the falling-edge latency and half-wrap simulations; clock tree, utilization, current density, TM2.bR, spare distance, decap and clock-pin slew on the layout; each check on its broken input |
| `make spare-map`, `make unit-image` | the spare-cell table and picture, and the picture of the cells by unit (with `PATH_REPORT` a timing report whose worst path is drawn) |
| `make fifo-latency-sim`, `make half-wrap-sim-fails`, `make bench-run` | the bench with an SRAM write probe, on a broken copy, or on any copy of `rtl/` |
| `make gds lef lib netlist spef sdc lvs-netlist` (`make views`) | hand-off views from `6_final.odb` into `build/flow/views/`: GDS, abstract LEF, Liberty timing models (slow, typical and fast, each in a session of its own), netlist, SPEF, the SDC of each mode and the LVS netlist with CDL |
| `make check-floorplan` | floorplan, pad, macro, scan and layer targets on a database |
| `make image`, `make final-image` | the layout picture of the placed and of the routed database |

`build/` holds every output and is not committed.
