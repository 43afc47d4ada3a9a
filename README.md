# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout, run 008: pad ring, SRAM field with rows 2 and 3 one row apart, and the routed core](runs/img/final_008.png)

## Status

The design is not signed off. Run 008 is the first complete sign-off run of a final GDS: the layout that the flow of commit d6ff79c built (pad ring, seal ring, fill), judged by every check of `signoff run signoff/prinia_tdc.toml` with the constraints of commit 6ec95f2, which count the port budgets from the clock pin. Its verdict was SIGNOFF FAIL. Every miss is now a row of `signoff/pending` with its figure, so the list names all that is open. The RTL is frozen (section RTL freeze).

Flow changes made after run 008 are listed under Open items. Three of them (commits 1429312, a40d3ac and dbb6e97) are in run 009, which was stopped in detailed routing, so their effect on the routed layout is not known yet; the fill change (commit d60699d) was tried on run 008's GDS alone. The parts of `make signoff` (the flow, `signoff run`, our own simulations and layout checks and their broken inputs) were run one at a time on the folder of run 008, not as one `make signoff`. Run 008 is recorded in `runs/008_first_signoff.rst` and `runs/signoff.csv`.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Output rate one packet every 3 cycles | 3.00 cycles per packet (`FIGURE cycles_per_packet`) | bench `test=workload`, run 008 | met |
| Bench runs (12) and encoder bench | 16 of 16 items pass; the runs take 47 s in all against the 40 s that the bench is held to | run 008 | runs pass, time over |
| Coverage 90% of lines and branches | 100% of lines, 98.3% of branches | run 008 | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%) | run 008 | met |
| Gate-level simulation, synthesized and final netlists | 24 of 24 runs pass (three random starts and all ones) | run 008 | met |
| Equivalence, RTL match, structure, crossings | all pass (equivalence with `scan_en` and `test_mode` at 0) | run 008 | met |
| About 31,000 cells | 33,862 synthesized (flat, TAPS = 16, without synthesis buffers); 56,553 placed with ties, scan and repair | Yosys; run 008 | over by 9% |
| Core utilization 52% (cells and SRAMs over the core) | 51.92% at floorplan, 58.53% final | own `utilization`, run 008 | met |
| 100 MHz, setup at every corner and mode | -1.826 ns at the slow corner in func and bist (304 endpoints, -163.4 ns in all); +1.445 ns typical, +1.360 ns fast; shift and capture +16.4 ns | run 008 | open |
| Hold, recovery and removal at every corner and mode | hold -1.80 ns (func, `out_ready`), -1.97 ns (shift and capture, `spi_mosi`), removal -0.453 ns (`spi_cs_n`), all at the slow corner | run 008 | open |
| Port budgets from the clock pin (`out_data` -1.0 / +4.0 ns against `out_clk`, 10 pF) | the sdc check passes with the constraints of 6ec95f2 | run 008 | met in the constraints; the hold above follows from them |
| Slew, capacitance and fanout | 116 capacitance and 26 slew misses at the slow corner (worst 441 fF, limit 300 fF) | run 008 | open |
| Clock-pin slew at typical, 150 ps | 191.6 ps on 9 spare flops | run 008 | open |
| Clock insertion 3.5 ns, skew 0.8 ns, at every corner | slow 3.058 / 0.833 ns, typical 2.051 / 0.605 ns, fast 1.482 / 0.480 ns | own `clock-tree`, run 008 | skew open at slow |
| Power at 100 MHz on the workload | 115.2 mW in all: 39.2 mW clock, 43.8 mW pads, 0.15 mW leakage | run 008 (`test=workload`, typical corner) | figure |
| Static IR drop, at most 1.6% | 0.744% (8.9 mV) at that power, fed at the supply pads | run 008 | met |
| Current density under 70% of the DC limit at 125 C | 93.6% on a 0.16 um Metal1 segment of VDD | own `current-density`, run 008 | open |
| Antennas | 0 violations after one round of 19 diodes | run 008 | met |
| Routing (the router's checker afresh, opens, shorts) | no violation, open or short; the top_layer item counts the 55 signal ports on the bond pads' TopMetal2 | run 008 | open; limit listed as misstated |
| DRC (the kit's deck, main and extra rules, with density) | 52,424 markers: GFil.j 52,410 (front-end fill pattern), M2.j 1 (Metal2 density 30.96%, 35% at least), M2Fil.h 12 and M3Fil.h 1 (800 um windows under 25%); no other rule; 1,354 Pad.fR markers where the bond pads meet their I/O cells are not counted | run 008 | open; fill changed since (Open items) |
| LVS | 24 of 24 items pass (opens, shorts, ports, devices) | run 008 | met |
| Scan shift through every chain at 25 MHz | four chains of 2,083 flops shift a pattern unchanged on the final netlist | own `scan-sim`, run 008 | met |
| No control output unknown after reset | 0 unknown samples in 1,500 cycles, on the RTL and the final netlist (Icarus) | own `reset-x-sim`, run 008 | met |
| BIST on the final netlist | passes with good SRAMs; a stuck bit in SRAM 5 raises `bist_fail` and its flag | own `bist-sim`, run 008 | met |
| TM2.bR in straps and rings | no space under 5 um beside lines over 5 um wide for 50 um | own `tm2-spacing`, run 008 | met |
| Spare cells within 150 um (DR-9) | 132.0 um over the standard-cell area; 467.5 um over the whole core, inside an SRAM | own `spare-distance`, run 008 | met over the cells; the whole core cannot be |
| Decap in every row gap outside the spares | every gap of four sites or more holds decap | own `decap-gaps`, run 008 | met |
| Hand-off views | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of four modes, LVS netlist | `make views` targets, run 008 | written from a dirty layout |

## RTL freeze

The RTL is frozen at commit 601bf4a: no file under `rtl/` and no entry of `design.json` has changed since. The results of run 008 call for no RTL change: its setup misses come from placement buffers on long routed wires and its hold misses from scan stitching and port budgets, all of which the flow can mend. The outline at the frozen netlist is in the specification (section Outline at RTL freeze): core 2348.16 x 2351.16 um (5.521 mm2), die 3058.56 x 3061.80 um (9.365 mm2), 51.9% utilization counted as standard cells plus SRAMs over the core. From now on an RTL change needs a reason from a report, a review or a failing test, and its commit message gives it. Coverage runs in CI with the other function checks.

## Open items

Each item below is open, with the run that showed it and what has been done about it since. The rows of `signoff/pending` say the same in one line each.

- **Setup at 100 MHz** (run 008: -1.826 ns at the slow corner in func and bist, 304 endpoints). Placement repair put `sg13g2_buf_1` cells on the merger's broadcast nets, and routed they drive up to 441 fF (limit 300 fF), with slews up to 4.0 ns; the same nets make the electrical misses. Commit a40d3ac runs design repair again on the global routes (20% margin). Run 009 found 53 capacitance and 9 slew misses there and mended them; whether that covers the extracted wires is not known, and a repair after detailed routing (an ECO stage on extracted parasitics) is the likely next step.
- **Hold** (run 008, worst -1.97 ns slow). Since commit 6ec95f2 the port budgets count from the clock pin, as the limits do, so the inputs `out_ready`, `spi_mosi`, `spi_cs_n` and `scan_in` lose the 2.2 to 2.5 ns of clock insertion; the layout of run 008 was built with the earlier budgets and not repaired for this. The flow's hold repair now sees it (run 009, after the tree: worst hold +0.100 ns, the margin). Time-base scan inputs missed by up to 1.23 ns (run 007); commit 1429312 puts three delay cells ahead of each (run 009). SRAM data inputs miss by up to 0.24 ns at the fast corner, which the two-corner repair of the flow reads as 0.05 ns; not yet mended.
- **Removal** (run 008: -0.453 ns slow in shift and capture): `spi_cs_n` clears the SPI shifter, and its budget now counts from the pin; the same cause as the input hold.
- **Electrical** (run 008): capacitance misses at every corner (116 slow, 63 typical, 25 fast) and 26 slew misses at the slow corner, on the nets of the setup item.
- **Clock-pin slew at typical** (run 008: 191.6 ps on 9 spare flops, at most 150 ps). The tree builder hung these spare flops directly on a level-8 net whose buffer stands 0.7 to 1.0 mm away, in the logic channel east of the west SRAM column; run 007's latest leaves hung on buffers of the same cluster. Why the tree builder put its branch points there is not examined, and nothing is mended yet.
- **Clock skew at the slow corner** (own check, run 008: 0.833 ns against 0.8 ns; typical 0.605 ns and fast 0.480 ns pass). The earliest pins are the SRAM clocks, which are hung one buffer early on purpose, and the latest the memory test's gated clock. Insertion is within 3.5 ns at every corner (3.058, 2.051 and 1.482 ns).
- **Current density** (own check, run 008: 93.6% of the DC limit at 125 C on a 0.16 um Metal1 segment of VDD, against 70%). 509,995 of the 2.68 million segments had no shape found and were judged at minimum width, which may overstate them. Not yet examined further.
- **DRC** (run 008: 52,424 markers, all of them fill). GatPoly fill strips crossed Activ fill squares without the 0.18 um end cap (GFil.j, 52,410), and Metal2 stood at 30.96% over the die (M2.j; 35% at least) with 12 windows of Metal2 and 1 of Metal3 under 25%. The fill script now lays Activ and GatPoly in the kit's own pattern and uses smaller Metal2 and Metal3 squares (commit d60699d). On the GDS of run 008 filled again, the kit's AFil and GFil rules and the activfiller and gatpolyfiller tables find nothing, and the density deck reads Metal2 36.42% over the die, with one window, (1600, 2000) to (2400, 2800) um, at 23.78%; that window is still open. The main rules found nothing else: the gap between SRAM rows 2 and 3 removed the NW.b1 and M2.b markers that an abutted trial had, and GFil.d is clean.
- **Routing layer of the ports** (run 008): the routing check's top_layer item counts the 55 signal ports, which sit on the bond pads' TopMetal2, as nets above Metal5. A padded chip cannot have them lower; this is listed as a limit that misstates the requirements, which keep TopMetal1 and TopMetal2 for the grid and for pads.
- **Bench time**: the twelve runs take 47 s in all (run 008), over the 40 s that the bench is held to.
- **Cell count**: 33,862 synthesized cells without synthesis buffers (54,594 with them) against the estimate of about 31,000; the locked limit of 62,000 cells cannot fail (pending row locked-cells-limit).
- **Spare distance over the whole core** (own check, run 008: 467.5 um inside an SRAM, limit 150 um): points inside the SRAMs cannot meet it; over the standard-cell area it is 132.0 um and met.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prinia_pkg.sv` holds `TAPS` and the other sizes |
| `tb/` | Top-level testbench (twelve runs) and the encoder bench |
| `sim/` | Simulation models of the kit delay cells |
| `model/` | Python reference model and the Murphi models of the merger |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configuration; `prinia_tdc.limits.toml` is the locked part |
| `doc/` | Specification, interface and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own test benches and the broken inputs that the checks must reject |

## Tools

The project needs the installed `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen (both called by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`, `jq`, and `rumur` for `make model`. No check of `signoff` is wrapped or replaced here; our own scripts check what it does not (clock insertion and skew, current density, TM2.bR, spare distance, decap, scan shift, four-state reset and BIST on the netlist).

## Commands

The test command is `make ci`. It runs the reference model's self-test, `signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its checks, `signoff run --early` on that database, and the floorplan check on four broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (outside CI; about five minutes) |
| `make -f flow/flow.mk place-timing` | the flow through placed timing; stages rerun when their inputs change |
| `make final` | the flow through detailed routing, fill, seal ring and GDS (about two hours at eight threads on a shared machine, run 008) |
| `make signoff` | the flow to GDS, the sign-off command, and our own simulations and layout checks; each part runs even when an earlier one fails |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset and BIST on the netlist; clock tree, utilization, current density, TM2.bR, spare distance, decap and clock-pin slew on the layout; each check on its broken input |
| `make gds lef lib netlist spef sdc lvs-netlist` (`make views`) | hand-off views from `6_final.odb` into `build/flow/views/`: GDS, abstract LEF, Liberty timing models (slow, typical and fast, each in a session of its own), netlist, SPEF, the SDC of each mode and the LVS netlist with CDL |
| `make check-floorplan` | floorplan, pad, macro, scan and layer targets on a database |
| `make image`, `make final-image` | the layout picture of the placed and of the routed database |

`build/` holds every output and is not committed.
