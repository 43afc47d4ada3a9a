# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (bins of about 0.65 ns at the typical corner, 0.766 ns at most in run 029), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout of release 2.0 in run 029 by unit: pad ring, the eight SRAMs, the standard cells by unit and the TopMetal straps of the grid](runs/img/floorplan_029.png)

## Status

The current release is **release 2.0**: the layout of run 029 (flow and sign-off at commit 3875f61). Against release 1.1 it adds clock gating, which brings the power on the workload to 63.74 mW against a goal of 90.3 mW. Since the first layout of 2.0 (run 025) the RTL has also been repaired at the pins (backpressure pattern served, markers kept through the soft reset and the memory test, a memory-test start right after reset, the SRAM check across `rst_n`), the tap line has a duty correction with longer stages, and the flow has a closing ECO after the setup ECO, which also balances early clock leaves on the routed wires. Each RTL repair has a pin-level bench that fails without it (`make pin-benches`, `make pin-benches-fail`). The memory-test start bench also times tests that follow a completed test without a reset between, and fails on a copy whose start leaves the sequence counter uncleared (every such test three cycles late). A dead-drop bench drives 4,221 and 65,583 dead-time drops on every channel and reads `DEAD_DROPS` back (4,221, and 65,535 saturated); it fails on a copy with bit 12 of one counter stuck at 0 and on one whose counters wrap.

**Revision 2.1** holds two repairs of `hit_channel` that keep pulses within the input rules from being lost after pulses outside them. Release 2.0 ordered a falling and a rising edge that reached a channel in one cycle by the channel's state, so that once pulses outside the rules had hidden a falling edge, the next pulse within the rules whose two edges arrived together gave its falling edge to the old pulse. The two edges are now one pulse whenever the falling time is not before the rising time, in every state (commit ac12929; specification, Edge order). A pulse left open that way was still closed at the width limit in a cycle after which such a pulse could close, and its word was lost when the other channel of the pair took the SRAM in that cycle. The close at the limit now waits while a falling edge arrives in the next cycle, so that no close follows it in the next cycle (commit 503b0d1; specification, Word formation). Each repair has a pin-level bench that passes on revision 2.1 and fails on the RTL before it: `make edge-order-sim` (the pulse lost on all 16 channels before the repair) and `make limit-close-sim`, which sweeps the legal pulse over 24 cycles around the close on all eight pairs with either channel first at the SRAM (before the mend it is lost at one offset on every channel, and the RTL's latency assertion fires). The locked testbench, now with its `pair_bits` and `dead_count` tests, passes 12 of 12 runs, and by it alone the mutants check catches 26 of 30 (86.7%) and 19 of 20 in control logic (95.0%), which meets the release bars; the mend draws no mutant of its own.

Run 030 laid the edge-order repair out from an empty build folder and stopped in the closing ECO: one half of the register tree came up to 0.6 ns late on the routed wires (1.449 ns of spread at the slow corner against 0.8 ns, and 3.574 ns of insertion against 3.5 ns; `runs/030_edge_order.rst`). The first three levels of the register tree now take the trunk's wider rule (commit 68ddd26). Run 031 lays out revision 2.1 with both repairs from an empty build folder (`make signoff NUM_CORES=12` from commit 68ddd26). It has not finished, so revision 2.1 has no finished layout or sign-off yet, and the layout figures below are release 2.0's (run 029, commit 3875f61), whose RTL has neither repair.

Sign-off of run 029 reads `SIGNOFF OPEN` with 29 checks passed; the one open item is the routing check's `top_layer` item, a `tool:` row (below). `make signoff` ended with exit 0: every one of our own simulations and layout checks passed, and each failed on its broken input. Run 028, the sign-off of commit 77ffb51, had the same verdict but missed two own checks (clock skew 1.026 ns at the slow corner; one scan-chain hop at 55% duty, -0.207 ns), which the flow changes of run 029 mend. Release 2.0 has not been rebuilt from an empty build folder: run 029 took up the stages before scan stitching from run 028's folder, whose inputs were unchanged. Releases 1.0 and 1.1 are built from their own commits (below).

## Targets and results

Release 1.1 figures are from run 022 on its final layout (flow and ECO built at commit 0b5e6ac, sign-off and own checks at 9d7e88d; run 023 at 614ae04 read the same), and its power breakdown and per-kind spare distance from run 024 on release 1.1 rebuilt at c6e0f19. Release 2.0 figures are from run 029 (`make signoff` at commit 3875f61: sign-off, our own checks on sign-off's extraction, and the power breakdown; `runs/029_release.rst`). Run 025 was the first layout of 2.0, before the repairs, and run 028 the first sign-off of the repaired design.

| Target (specification) | Release 1.1 (run 022) | Release 2.0 (run 029) |
|---|---|---|
| Power on the workload (2.0 goal: at most 90.3 mW) | 115.4 mW by sign-off; by our breakdown 115.74 mW: pad cells 44.12, clock network 39.55, flops' clock pins 27.98, flops' data 2.21, logic 1.67, SRAMs 0.07, leakage 0.15 (run 024) | 63.74 mW by sign-off (goal met); by our breakdown 64.04 mW: pad cells 44.09, clock network 10.52, flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15 (core 19.96 mW) |
| Clock gates, flops behind them | 1 (`mbist`), 57 | 258, 5,801 of the 8,338 registers |
| Clock network cells | 3,183 (2,929 in the tree) | 3,092 (traced from the `clk` pad through buffers, muxes and gates) |
| Cells | 65,244 placed (43,079 logic without buffers and ties) | 43,632 after synthesis |
| 100 MHz setup, slow / typical / fast | func and bist +0.046 / +1.485 / +1.394 ns; shift and capture +16.537 / +16.485 / +16.394 ns | func and bist +0.124 / +1.564 / +1.454 ns; shift and capture +16.641 / +16.563 / +16.454 ns |
| Hold, every mode | +0.032 / +0.022 / +0.028 ns; `scan_en` from its pin +0.770 / +0.397 / +0.181 ns | +0.134 / +0.088 / +0.052 ns in every mode, `scan_en` free in capture |
| Clock insertion 3.5 ns, skew 0.8 ns | slow 2.874 / 0.656, typical 1.943 / 0.477, fast 1.406 / 0.376 ns | slow 3.143 / 0.727, typical 2.079 / 0.505, fast 1.459 / 0.366 ns |
| Widest fine bin at typical, 50% clock, at most 0.833 ns (12 taps a period) | 1.82 ns (run 016, same tap line) | 0.766 ns (0.766 ns with a 45% clock; 1.128 ns with a 55% clock, where the longer first half reaches past the last tap) |
| Board duty cycle 45% to 55%: count-copy windows, output port, functional timing | windows 20.9% to 55.7%; port timed at 50% only | windows hold from 32.7% to 73.3% at slow (18.2% to 79.4% typical, 10.7% to 83.3% fast); port setup at least 0.954 ns and hold at least 0.790 ns, and the whole functional mode at least +0.123 ns, at both ends at every corner |
| Output rate, one packet in 3 cycles | 3.00 | 3.00 |
| Bench, coverage, mutants (85% and 70%) | 16 of 16; 100% lines, 98.1% branches; 86.7%, 95.0% | 16 of 16; 99.7% lines, 97.7% branches; 86.7%, 95.0% |
| Static IR drop 1.6%, current density 70% of the DC limit | 0.79% / 0.58%; 48.7% | 0.315% / 0.260%; 44.0% |
| Clock-pin slew 150 ps, TM2.bR, decap | 67.3 ps; pass; pass | 81.2 ps; pass; pass |
| Spare distance 150 um, per kind of cell | missed: 263.2 um for the kinds that the ECO took (run 024 on 1.1's database) | 135.9 um, every kind (no spare taken) |
| Slew, capacitance, fanout | pass | pass, 37 of 37 |
| DRC, LVS | 0 violations; 24 of 24 | 0 violations; 24 of 24 |
| Die at most 9,365,000 um2 | 3058.56 x 3061.80 um | the same outline |

## Releases

| Release | Commit | Run | Sign-off | Open |
|---|---|---|---|---|
| 1.0 | 2cc1aa4 | 020 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); `scan_en` hold condition for the tester |
| 1.1 | 9d7e88d | 022, 023 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); spare distance per kind 263.2 um (found in run 024) |
| 2.0 | 3875f61 | 029 (trials 024 to 027; run 028 at 77ffb51) | SIGNOFF OPEN | routing `top_layer` (`tool:` row) |
| 2.1 | 68ddd26 (both repairs, tree fix) | 031, not finished (030 stopped in the closing ECO) | not run | layout and sign-off not finished |

Release 1.0: `git checkout 2cc1aa4 && make signoff-1.0 NUM_CORES=12`. Release 1.1: `git checkout 9d7e88d && make signoff NUM_CORES=12`. Each takes about 4.5 hours from an empty build folder. Release 2.0: `git checkout 3875f61 && make signoff NUM_CORES=12`; from an empty folder the flow takes about 2.5 hours at 12 threads on an otherwise idle machine (the sum of the stage times in the records of runs 027 and 029), and sign-off with our own checks and the power breakdown about 2 hours more. Revision 2.1 is built the same way from this commit; run 030 took 4.6 hours to the start of the closing ECO, with other runs beside it for the first half, and stopped in it (above).

## Open items

- **Layout of revision 2.1.** Run 031 has not finished; the last finished layout is release 2.0 (run 029, commit 3875f61), whose RTL still loses the pulses that the two repairs mend.

The items below are release 2.0's, and stand for revision 2.1 too.

- **Fine bins away from a 50% clock.** The widest bin at the typical corner is bound, and checked, with a 50% clock at the pin (0.766 ns against 0.833 ns). With 55% the first half at the banks is longer than the line reaches, and its last bin is 1.128 ns wide (T0 bank); with 45% the widest is 0.766 ns. Code-density calibration takes the widths out, but the quantization of that bin is coarser.
- **Routing top layer.** The routing check counts the 55 bond-pad ports on TopMetal2 as nets above Metal5 (a `tool:` row since run 008, tried again in runs 028 and 029 with signoff 1.6d); the floorplan check's signal-layer item stands in for it.
- **Spare distance over the whole core** (own row): 468.7 um inside and between the SRAMs, where there are no rows.
- **Liberty views.** The fast model of release 1.1 was written with entries of 6.2e25 ns (run 022) and INF (run 023) on `out_clk` at a first write and correctly at a second; a write without the `out_clk` generated clock failed in one of three writes too. The cause lies in the model writer and is not traced; `make lib` reads every model back and writes it once more when it fails. On run 028's database the fast model again failed its first read-back (6 entries INF) and passed at the second; on run 029's, the layout of release 2.0, all three passed at their first write.
- **Current density** uses the kit's 105 C limits at 125 C, an open point of the specification.

## Commands

The test command is `make ci` (`scripts/ci.sh`): the sign-off function checks (`signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`), the reference model, the latency, half-wrap and BIST-drop simulations with their broken inputs, the seven pin-level benches (`make pin-benches`, the dead-drop bench with 67 and with 1,041 groups) and each bench of an RTL repair on its copy without the repair (among them the edge-order and width-limit close benches), the memory-test start bench on a copy whose start leaves the sequence counter uncleared, and the dead-drop bench on a copy with one counter bit stuck and on one whose counters wrap (`make pin-benches-fail`), the model read-back check on its broken model, the flow through global placement and scan stitching with its checks, `signoff run --early` and the floorplan check on its broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make signoff` | the current revision: the flow to GDS, the sign-off command, our own simulations and layout checks with their broken inputs, and the power breakdown; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final`, `make cts`, `make place` | the flow to a stage, through the ECO, the setup ECO and the closing ECO on the routed database; each stage reruns only when the content of its inputs changes |
| `make own-sims`, `make own-layout-checks`, `make own-layout-checks-fail` | scan shift, four-state reset, BIST and BIST drops on the netlist; clock tree through the gates, count windows and fine bins at 45%, 50% and 55% duty, functional timing with the output port at 45% and 55% (`make duty-timing`), utilization, current density, TM2.bR, spare distance per kind and decap; each check on its broken input |
| `make power-breakdown` | power on the workload by part, unit and clock level, from sign-off's activity |
| `make views` | GDS, LEF, Liberty (one corner a session, read back), netlist, SPEF, SDC by mode, LVS netlist |
| `make bench`, `make mutants`, `make model` | the sign-off function checks; the Murphi models (outside CI) |

## Tools

`signoff` (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen (called by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`, `jq`, and `rumur` for `make model`. No check of `signoff` is wrapped or replaced; our own scripts check what it does not measure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and the encoder bench (locked) |
| `model/` | Python reference model and the Murphi models of the merger |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages and checks |
| `signoff/` | Sign-off configuration, its common part and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Own test benches and the broken inputs that the checks must reject |
| `sim/` | Simulation models of the kit delay cells |

`build/` holds every output and is not committed.
