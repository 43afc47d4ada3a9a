# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout, run 014: pad ring, SRAM field and the routed core](runs/img/final_014.png)

## Status

The design is not signed off. The last complete layout is run 014: the RTL of commit eb04e5f taken by `make final` through the whole flow of commit 23dadb8 in an empty folder, to a GDS (`runs/014_closure.rst`). It was judged by `signoff run` with every check but drc, with `--record`, at commit e0f187a, and by the drc check in a run of its own beside it (26 checks pass, DRC and LVS among them); our own simulations and layout checks ran on the same netlist and database, and pass. Setup now passes at every corner in every mode, and func and bist hold too. What is still open is small: one hold endpoint in shift and capture (`spi_cs_n` into its synchronizer, -0.220 ns fast), two capacitance pins at the slow corner (307.5 fF against 300 fF on a merger register, 66.4 fF against 64 fF on one SRAM output), and the clock-pin slew of 2 pins (192.9 ps against 150 ps). The flow changes made after run 014 for the hold and clock-slew items (commits 935501f and 19a65ce) have not been through a whole run yet. One whole `make signoff` from a clean checkout has not been run. The rows of `signoff/pending` give each open item in one line, with its figure.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, run 014 sign-off | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass; the runs take about 60 s against the 40 s that the bench is held to | run 014 sign-off | runs pass, time over |
| Coverage 90% of lines and branches | 100% of lines (574 of 574), 98.1% of branches (303 of 309) | run 014 sign-off | met |
| Mutants (85% of 30, 70% of 20 in control) | 26 of 30 caught (86.7%), 19 of 20 in control (95%); the five survivors are argued equivalent in the specification | run 014 sign-off | met |
| Bench on the synthesized and final netlists | 24 of 24 items | `gatesim`, run 014 | met |
| About 31,000 cells (estimate; ceiling 62,000) | 56,601 synthesized with synthesis buffers (43,079 without buffers and ties); 64,697 placed with ties, scan, spares and repair | run 014 | over the estimate |
| Core utilization 52% on the frozen core | 52.11% at floorplan, 59.59% final | own `utilization`, run 014 | met |
| Die area at most 9,365,000 um2 | 3058.56 x 3061.80 um (9,364,700 um2) | `goals`, run 014 | met |
| 100 MHz, setup at every corner and mode | func and bist: +0.017 ns slow, +1.777 ns typical, +2.560 ns fast; shift and capture +25.086 ns or more | run 014 | met |
| Hold and removal at every corner and mode | func and bist: +0.317 / +0.108 / +0.024 ns; shift and capture: -0.080 / -0.183 / -0.220 ns on one endpoint (`spi_cs_n` into its synchronizer); removal and recovery met | run 014 | open |
| Slew, capacitance and fanout | no slew or fanout miss; capacitance on 2 pins at the slow corner (307.5 fF against 300 fF, 66.4 fF against 64 fF) | run 014 | open |
| Clock-pin slew at typical, 150 ps | 192.9 ps on 2 of 8,484 pins (an SRAM prefetch flop hung on an upper net); the spare flops pass | run 014 | open |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 2.973 / 0.767 ns, typical 2.005 / 0.563 ns, fast 1.443 / 0.436 ns | own `clock-tree`, run 014 | met |
| Parasitics on every loaded net; no open or short | every net extracted whole; 0 of 63,163 signal nets open, no short or rule miss | run 014 | met |
| LVS | 24 of 24 items | run 014 | met |
| Equivalence, structure, crossings, placement, antennas, grid, macros, power, sdc, constraints, exceptions, corners, rtl, faults | all pass (faults 10 of 10) | run 014 | met |
| Power at 100 MHz on the workload | 115.18 mW | run 014 | figure |
| Static IR drop, at most 1.6% | 0.739% on VDD (8.87 mV), 0.590% on VSS (7.08 mV) | run 014 | met |
| Current density under 70% of the DC limit | 46.9% on a 0.44 um Metal1 rail of VDD, no segment unmatched | own `current-density`, run 014 | met, with the 105 C limits |
| DRC (the kit's deck, no waiver) | 0 violations of 863 rules and density; the kit's cells are black boxes | drc check alone on run 014's GDS, at commit e0f187a (run 012's GDS: 0 too) | met |
| Scan shift, four-state reset, BIST on the final netlist | pass (zero delay with a delay on each flop output; see Open items) | own simulations, run 014 | met |
| TM2.bR, decap in every row gap, spare distance over the cells | pass; 132.3 um | own checks, run 014 | met |
| Routing top_layer | the 55 ports are bond pads on TopMetal2 | run 014 | `tool:` row; the floorplan check's routing item stands in |

## RTL freeze

The RTL was frozen at commit 601bf4a and changed once since, at commit eb04e5f, for three departures from the Prinia-TDC interface that the specification listed as open points (design review DR-18 to DR-20):

- a pulse closed at the 264-cycle limit now ends at its rising edge plus 4224 bins for the dead time, and the close without a falling edge waits 8 cycles so that an earlier falling edge is processed first (bench test `saturation`, which fails on the old RTL);
- both edges of a short pulse that reach an idle channel in one cycle are taken together, so no falling edge waits (bench test `short_pulses`, `make fifo-latency-sim`: 69.9 ns worst from a falling edge to its SRAM write, 75.7 ns on the old RTL);
- the pair hold stays, with the odd channel's drop rate stated in the interface note, an age bound of 31,031 cycles in the specification and a merger assertion on the half wrap, which `make half-wrap-sim-fails` trips on a broken copy.

The floorplan keeps the outline of the freeze as fixed figures (core 2348.16 x 2351.16 um, die 3058.56 x 3061.80 um, 9.365 mm2); the new netlist fills it to 52.11%. The locked limits hold the die area as a goal.

## Open items

- **Setup at 100 MHz** is met since run 014 (+0.017 ns at the slow corner, worst in the merger): run 012 had missed by 0.121 ns after the ECO's route, which now keeps 0.2 ns of setup margin. The merger's cells still lie spread over both logic channels and the east region, so its paths have the least slack.
- **Hold.** Run 014: one endpoint in shift and capture, `spi_cs_n` into the data input of its synchronizer (-0.080 / -0.183 / -0.220 ns slow / typical / fast); func and bist pass at every corner. The ECO's shift-mode pass lifts the functional clock-mux cut since commit f152b60 (the functional and shift constraints together had cut both inputs of every clock mux, so run 012's capture banks went unrepaired; they pass in run 014). That pass left every data input to the functional pass in run 014, this port path too; since commit 935501f it leaves out only register-to-register paths into data inputs, and a session with the shift constraints on run 014's database reads the same -0.22 ns there as sign-off. Not yet through a whole run.
- **Electrical.** Run 014: no slew or fanout miss; capacitance over on 2 pins at the slow corner, a merger register driving one load 890 um away (307.5 fF against 300 fF; over only after the ECO's new route) and one SRAM read-data output (66.4 fF against 64 fF). The ECO puts one buffer on each net that its design repair left over a limit on the extracted wires (18 in run 014); what the ECO route itself makes is not seen until sign-off.
- **Clock-pin slew** at typical: 192.9 ps on 2 of 8,484 pins (run 014), an SRAM prefetch flop that the tree builder hung on a level-8 net 988 um from its driver. The spare flops, 215.4 ps in run 012, pass with a clock buffer each. Since commit 19a65ce a flop on an upper net farther than 400 um from its driver gets one too (4 flops on run 014's placement), not yet routed.
- **ECO route.** The detailed router's ECO route splits the first nets of the clock trunk and of the tap-line branch at their drivers, with no violation reported (runs 010 to 014). The open-net check on the extracted route finds them, and they are routed again before a second check that stops the flow (run 014: 3 nets, 24 min); the incremental global route also left one new net without guides (run 011), which now gets them.
- **Routing layer of the ports.** The routing check counts the 55 signal ports, which are the bond pads on TopMetal2, as nets above Metal5 (runs 008 to 014, signoff 1.6d in runs 011 to 014); this is a `tool:` row of `signoff/pending`. The floorplan check's routing-layer item stands in for it, run by `make signoff` on the final database: it reads every signal wire and fails when one lies on TopMetal1 or TopMetal2 (run 012: 62,131 nets read, none; a broken copy with one signal wire on TopMetal1 fails, also as a fault entry).
- **Current density.** 46.9% of the DC limit on a 0.44 um Metal1 rail of VDD (run 014). The kit states its DC limits for 105 C and none at 125 C; the check applies them as they stand, which is an open point of the specification.
- **Clock pad duty cycle.** The `clk` input pad delays the falling edge about 1 ns more than the rising one at the slow corner (run 008's timing), against the 5.0 +/- 0.4 ns half periods that the tap-line bins and count-copy windows of the specification assume. Not examined further; sign-off's timing of the tap clocks passes.
- **Netlist simulations** run at zero delay, with 0.1 ns on every flop and latch output, and not with an SDF: the kit's cell models use edge paths with `ifnone` in their specify blocks, which Icarus does not support.
- **Bench time.** The twelve runs take about 60 s against the 40 s that the bench is held to; the bench check passes and notes it.
- **Cell count.** 56,601 synthesized with synthesis buffers (run 014); about 31,000 is the requirements' estimate, and the locked ceiling of 62,000 is a guard on growth.
- **Spare distance over the whole core** (own check, run 014 as runs 008 to 012: 467.5 um in the 3.78 um gap between the SRAMs of FIFO 1 and FIFO 2, where there are no rows; 132.3 um over the standard-cell area).
- **Mutants.** Five survivors, each argued equivalent in the specification (section Surviving mutants) and run beside the unmutated RTL without a difference at the pins.
- **Whole run.** One whole `make signoff` from a clean checkout, and release 1.0, are still to come. Flow files changed after a run's start rewrite its stamps at the next `make` in that folder (every make reads `flow/flow.mk`), which then rebuilds the stages after them; a finished run folder is to be read by scripts or by make with its targets' timestamps renewed.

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
