# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout, run 012: pad ring, SRAM field and the routed core](runs/img/final_012.png)

## Status

The design is not signed off. The last complete layout is run 012: the RTL of commit eb04e5f taken by `make final` through the whole flow of commit ee5850c in an empty folder, to a GDS (`runs/012_closure.rst`). It was judged by `signoff run` with every check but drc at commit bfdb72e, and by the drc check in a run of its own beside it; our own simulations and layout checks ran on the same netlist and database. What is still open is small: setup at the slow corner (-0.121 ns, 14 endpoints), hold at the scan inputs behind the clock muxes in shift and capture (-0.105 ns) and one SRAM data input (-0.010 ns fast), five SRAM read-data outputs over their 64 fF and four slew pins, and the clock-pin slew of 11 spare flops. The flow changes made after run 012 for these (commits f152b60 and 4800981) have not been through a whole run yet; a second ECO round on run 012's routed database (run 013) was stopped in its third antenna round to free the machine, and gave no result. One whole `make signoff` from a clean checkout has not been run. The rows of `signoff/pending` give each open item in one line, with its figure.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, run 012 sign-off | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass; the runs take 60 s in all against the 40 s that the bench is held to | run 012 sign-off | runs pass, time over |
| Coverage 90% of lines and branches | 100% of lines, 98.1% of branches | run 012 sign-off | met |
| Mutants (85% of 30, 70% of 20 in control) | pass (4 of 4 items); the five survivors of commit eb04e5f are argued equivalent in the specification | run 012 sign-off | met |
| Bench on the synthesized and final netlists | 24 of 24 items | `gatesim`, run 012 | met |
| About 31,000 cells (estimate; ceiling 62,000) | 56,650 synthesized with synthesis buffers, 13,209 of them removed at floorplan; 63,976 placed with ties, scan, spares and repair | run 012 | over the estimate |
| Core utilization 52% on the frozen core | 52.11% at floorplan, 59.38% final | own `utilization`, run 012 | met |
| Die area at most 9,365,000 um2 | 3058.56 x 3061.80 um (9,364,613 um2) | `goals`, run 012 | met |
| 100 MHz, setup at every corner and mode | -0.121 ns at the slow corner in func and bist (14 endpoints, 0.798 ns in all); +1.492 ns typical, +1.391 ns fast; shift and capture +16.39 ns or more | run 012 | open |
| Hold and removal at every corner and mode | func and bist: +0.207 slow, +0.048 typical, -0.010 ns fast (one SRAM data input); shift and capture: -0.083 / -0.094 / -0.105 ns (scan inputs of capture banks behind their clock muxes); removal met | run 012 | open |
| Slew, capacitance and fanout | 5 capacitance pins slow and 1 typical on SRAM read-data outputs (worst 78.5 fF against 64 fF), 4 slew pins slow (worst 2.763 ns against 2.507 ns) | run 012 | open |
| Clock-pin slew at typical, 150 ps | 215.4 ps on 11 spare flops in the south band | run 012 | open |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 2.922 / 0.724 ns, typical 1.945 / 0.510 ns, fast 1.385 / 0.385 ns | own `clock-tree`, run 012 | met |
| Parasitics on every loaded net; no open or short | every net extracted whole; the routing check finds no open, short or rule miss | run 012 | met |
| LVS | 24 of 24 items | run 012 | met |
| Equivalence, structure, crossings, placement, antennas, grid, macros, power, sdc, constraints, exceptions, corners, rtl | all pass | run 012 | met |
| Power at 100 MHz on the workload | 115.04 mW (39.16 clock, 43.85 pads, 0.15 leakage) | run 012 | figure |
| Static IR drop, at most 1.6% | 0.71% on VDD (8.52 mV), 0.59% on VSS (7.09 mV) | run 012 | met |
| Current density under 70% of the DC limit | 47.1% on a 0.44 um Metal1 rail of VDD, no segment unmatched | own `current-density`, run 012 | met, with the 105 C limits |
| DRC (the kit's deck, no waiver) | 0 violations of 863 rules and density; the kit's cells are black boxes | drc check alone on run 012's GDS, at commit 39c54a8 | met |
| Scan shift, four-state reset, BIST on the final netlist | pass (zero delay with a delay on each flop output; see Open items) | own simulations, run 012 | met |
| TM2.bR, decap in every row gap, spare distance over the cells | pass; 132.0 um | own checks, run 012 | met |
| Routing top_layer | the 55 ports are bond pads on TopMetal2 | run 012 | `tool:` row; the floorplan check's routing item stands in |

## RTL freeze

The RTL was frozen at commit 601bf4a and changed once since, at commit eb04e5f, for three departures from the Prinia-TDC interface that the specification listed as open points (design review DR-18 to DR-20):

- a pulse closed at the 264-cycle limit now ends at its rising edge plus 4224 bins for the dead time, and the close without a falling edge waits 8 cycles so that an earlier falling edge is processed first (bench test `saturation`, which fails on the old RTL);
- both edges of a short pulse that reach an idle channel in one cycle are taken together, so no falling edge waits (bench test `short_pulses`, `make fifo-latency-sim`: 69.9 ns worst from a falling edge to its SRAM write, 75.7 ns on the old RTL);
- the pair hold stays, with the odd channel's drop rate stated in the interface note, an age bound of 31,031 cycles in the specification and a merger assertion on the half wrap, which `make half-wrap-sim-fails` trips on a broken copy.

The floorplan keeps the outline of the freeze as fixed figures (core 2348.16 x 2351.16 um, die 3058.56 x 3061.80 um, 9.365 mm2); the new netlist fills it to 52.11%. The locked limits hold the die area as a goal.

## Open items

- **Setup at 100 MHz.** Run 012: -0.121 ns at the slow corner in func and bist, 14 endpoints, all in the merger (a head word of group 0 in the lower logic channel to `group_time` in the upper one, `runs/img/units_012.png`); run 011 read -2.192 ns, through `sg13g2_buf_1` buffers that no repair uses any more. The ECO had read +0.051 ns before legalization and its new route; it now keeps 0.2 ns of setup margin (commit f152b60, not yet through a whole run). The merger's cells still lie spread over both logic channels and the east region.
- **Hold.** Run 012: -0.010 ns at the fast corner on one SRAM data input in func and bist, and -0.083 / -0.094 / -0.105 ns in shift and capture on the scan inputs of capture banks behind their clock muxes. The ECO's shift-mode pass never timed those registers, since the functional and the shift constraints together cut both inputs of every clock mux; the pass now lifts the functional cut first (commit f152b60). A second ECO round on run 012's routed database with that fix (run 013) put 701 hold buffers in under the shift constraints, on data inputs as well as scan inputs, which the functional constraints never judged in that pass; it was stopped before its route was complete. The shift-mode hold pass belongs in a session of its own that reads only the shift constraints, as sign-off does, with the functional setup checked after it. The time-base scan inputs and the SPI inputs pass.
- **Electrical.** Run 012: five SRAM read-data outputs over the SRAM's 64 fF (worst 78.5 fF) and four slew pins at the slow corner (worst 2.763 ns against 2.507 ns).
- **Clock-pin slew** of 11 spare flops at typical (215.4 ps against 150 ps, run 012): the tree builder feeds each lone spare flop from an upper net. A clock buffer beside each far spare flop since commit 4800981 (not yet routed).
- **ECO route.** The detailed router's ECO route splits the first nets of the clock trunk and of the tap-line branch at their drivers, with no violation reported (runs 010, 011 and 012). The open-net check on the extracted route finds them, and they are routed again before a second check that stops the flow (run 012: 2 nets, 21 min); the incremental global route also left one new net without guides (run 011), which now gets them.
- **Routing layer of the ports.** The routing check counts the 55 signal ports, which are the bond pads on TopMetal2, as nets above Metal5 (run 012, signoff 1.6d); this is a `tool:` row of `signoff/pending`. The floorplan check's routing-layer item stands in for it, run by `make signoff` on the final database: it reads every signal wire and fails when one lies on TopMetal1 or TopMetal2 (run 012: 62,131 nets read, none; a broken copy with one signal wire on TopMetal1 fails, also as a fault entry).
- **Current density.** 47.1% of the DC limit on a 0.44 um Metal1 rail of VDD (run 012). The kit states its DC limits for 105 C and none at 125 C; the check applies them as they stand, which is an open point of the specification.
- **Clock pad duty cycle.** The `clk` input pad delays the falling edge about 1 ns more than the rising one at the slow corner (run 008's timing), against the 5.0 +/- 0.4 ns half periods that the tap-line bins and count-copy windows of the specification assume. Not examined further; sign-off's timing of the tap clocks passes.
- **Netlist simulations** run at zero delay, with 0.1 ns on every flop and latch output, and not with an SDF: the kit's cell models use edge paths with `ifnone` in their specify blocks, which Icarus does not support.
- **Bench time.** The twelve runs take about 60 s against the 40 s that the bench is held to; the bench check passes and notes it.
- **Cell count.** 56,650 synthesized with synthesis buffers; about 31,000 is the requirements' estimate, and the locked ceiling of 62,000 is a guard on growth.
- **Spare distance over the whole core** (own check, run 012 as run 008: 467.5 um in the 3.78 um gap between the SRAMs of FIFO 1 and FIFO 2, where there are no rows; 132.0 um over the standard-cell area).
- **Mutants.** Five survivors, each argued equivalent in the specification (section Surviving mutants) and run beside the unmutated RTL without a difference at the pins.
- **Whole run.** One whole `make signoff` from a clean checkout, and release 1.0, are still to come.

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
| `make signoff` | the flow to GDS, the sign-off command, and our own simulations and layout checks; each part runs even when an earlier one fails |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset and BIST on the netlist, the falling-edge latency and half-wrap simulations; clock tree, utilization, current density, TM2.bR, spare distance, decap and clock-pin slew on the layout; each check on its broken input |
| `make spare-map`, `make unit-image` | the spare-cell table and picture, and the picture of the cells by unit (with `PATH_REPORT` a timing report whose worst path is drawn) |
| `make fifo-latency-sim`, `make half-wrap-sim-fails`, `make bench-run` | the bench with an SRAM write probe, on a broken copy, or on any copy of `rtl/` |
| `make gds lef lib netlist spef sdc lvs-netlist` (`make views`) | hand-off views from `6_final.odb` into `build/flow/views/`: GDS, abstract LEF, Liberty timing models (slow, typical and fast, each in a session of its own), netlist, SPEF, the SDC of each mode and the LVS netlist with CDL |
| `make check-floorplan` | floorplan, pad, macro, scan and layer targets on a database |
| `make image`, `make final-image` | the layout picture of the placed and of the routed database |

`build/` holds every output and is not committed.
