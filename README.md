# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (bins of about 0.65 ns at the typical corner, 0.760 ns at most in run 031), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout of release 2.1 in run 031 by unit: pad ring, the eight SRAMs, the standard cells by unit and the TopMetal straps of the grid](runs/img/floorplan_031.png)

## Status

The current release is **release 2.1**: the layout of run 031 (flow from commit 68ddd26, closing ECO and sign-off at 2e45955; `runs/031_limit_close.rst`). It is release 2.0 with two repairs of `hit_channel` (below), the upper levels of the register tree on a wider wire rule, and SRAM clocks in the closing ECO's skew step. Release 2.0 (run 029, commit 3875f61) added clock gating to release 1.1, which brought the power on the workload to 63.74 mW against a goal of 90.3 mW, and repairs at the pins since its first layout (backpressure pattern served, markers kept through the soft reset and the memory test, a memory-test start right after reset, the SRAM check across `rst_n`), a duty correction of the tap line and a closing ECO after the setup ECO. Each RTL repair has a pin-level bench that fails without it (`make pin-benches`, `make pin-benches-fail`). The memory-test start bench also times tests that follow a completed test without a reset between, and fails on a copy whose start leaves the sequence counter uncleared. A dead-drop bench drives 4,221 and 65,583 dead-time drops on every channel and reads `DEAD_DROPS` back (4,221, and 65,535 saturated); it fails on a copy with bit 12 of one counter stuck at 0 and on one whose counters wrap.

**Revision 2.1** holds two repairs of `hit_channel` that keep pulses within the input rules from being lost after pulses outside them. Release 2.0 ordered a falling and a rising edge that reached a channel in one cycle by the channel's state, so that once pulses outside the rules had hidden a falling edge, the next pulse within the rules whose two edges arrived together gave its falling edge to the old pulse. The two edges are now one pulse whenever the falling time is not before the rising time, in every state (commit ac12929; specification, Edge order). A pulse left open that way was still closed at the width limit in a cycle after which such a pulse could close, and its word was lost when the other channel of the pair took the SRAM in that cycle. The close at the limit now waits while a falling edge arrives in the next cycle, so that no close follows it in the next cycle (commit 503b0d1; specification, Word formation). Each repair has a pin-level bench that passes on revision 2.1 and fails on the RTL before it: `make edge-order-sim` (the pulse lost on all 16 channels before the repair) and `make limit-close-sim`, which sweeps the legal pulse over 24 cycles around the close on all eight pairs with either channel first at the SRAM (before the mend it is lost at one offset on every channel, and the RTL's latency assertion fires). The locked testbench, now with its `pair_bits` and `dead_count` tests, passes 12 of 12 runs, and by it alone the mutants check catches 26 of 30 (86.7%) and 19 of 20 in control logic (95.0%), which meets the release bars; the mend draws no mutant of its own.

Run 030 laid the edge-order repair out from an empty build folder and stopped in the closing ECO: one half of the register tree came up to 0.6 ns late on the routed wires (1.449 ns of spread at the slow corner against 0.8 ns, and 3.574 ns of insertion against 3.5 ns; `runs/030_edge_order.rst`). The span that made it, a level-1 to level-2 net of 740 um, took 0.888 ns against 0.419 ns on the other half. The first three levels of the register tree now take the trunk's double-width rule (commit 68ddd26), and in run 031 the same span takes 0.342 ns against 0.284 ns. Run 031 laid out revision 2.1 with both repairs from an empty build folder (`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`). Its closing ECO read 0.798 ns of spread between an SRAM's clock, whose designed lead the skew step had left alone, and the latest flops, so the step now gives an SRAM clock buffer that is more than 0.72 ns early one buffer (commit 2e45955), and the run went on from that stage.

Sign-off of run 031 reads `SIGNOFF OPEN` with 29 checks passed; the one open item is the routing check's `top_layer` item, a `tool:` row (below), as in every release since 1.0. Setup at slow, typical and fast is +0.202 / +1.664 / +1.535 ns in the functional and memory-test modes and +16.748 / +16.664 / +16.535 ns in shift and capture, and hold is +0.262 / +0.163 / +0.076 ns in every mode. Every one of our own simulations and layout checks passed on it, and each simulation failed on its broken input; the broken-input runs of the layout checks had not finished when the run was recorded (they have not changed since release 2.0, where each failed for its reason). Release 2.0's sign-off (run 029) had the same verdict; its layout was not rebuilt from an empty build folder, while run 031 was.

## Targets and results

Release 2.1 figures are from run 031 (`make signoff` from an empty build folder, flow from commit 68ddd26 and from 2e45955 for the closing ECO on, sign-off, our own checks and the power breakdown at 2e45955; `runs/031_limit_close.rst`). Release 2.0 figures are from run 029 (`make signoff` at commit 3875f61: sign-off, our own checks on sign-off's extraction, and the power breakdown; `runs/029_release.rst`). Run 025 was the first layout of 2.0, before the repairs, and run 028 the first sign-off of the repaired design.

| Target (specification) | Release 2.0 (run 029) | Release 2.1 (run 031) |
|---|---|---|
| Power on the workload (2.0 goal: at most 90.3 mW) | 63.74 mW by sign-off (goal met); by our breakdown 64.04 mW: pad cells 44.09, clock network 10.52, flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15 (core 19.96 mW) | 63.66 mW by sign-off (goal met); by our breakdown 63.97 mW: pad cells 44.10, clock network 10.28, flops' clock pins 5.55, flops' data 2.23, logic 1.59, SRAMs 0.07, leakage 0.15 (core 19.87 mW) |
| Clock gates, flops behind them | 258, 5,801 of the 8,338 registers | the gates of 2.0 (no gate added or removed in the RTL; not counted in this run) |
| Clock network cells | 3,092 (traced from the `clk` pad through buffers, muxes and gates) | 3,045 (traced the same way) |
| Cells | 43,632 after synthesis | 47,399 after synthesis (the pair subtractor of the edge-order repair on every channel) |
| 100 MHz setup, slow / typical / fast | func and bist +0.124 / +1.564 / +1.454 ns; shift and capture +16.641 / +16.563 / +16.454 ns | func and bist +0.202 / +1.664 / +1.535 ns; shift and capture +16.748 / +16.664 / +16.535 ns |
| Hold, every mode | +0.134 / +0.088 / +0.052 ns in every mode, `scan_en` free in capture | +0.262 / +0.163 / +0.076 ns in every mode, `scan_en` free in capture |
| Clock insertion 3.5 ns, skew 0.8 ns | slow 3.143 / 0.727, typical 2.079 / 0.505, fast 1.459 / 0.366 ns | slow 2.932 / 0.717, typical 2.007 / 0.579, fast 1.443 / 0.460 ns |
| Widest fine bin at typical, 50% clock, at most 0.833 ns (12 taps a period) | 0.766 ns (0.766 ns with a 45% clock; 1.128 ns with a 55% clock, where the longer first half reaches past the last tap) | 0.760 ns (0.760 ns with a 45% clock; 1.133 ns with a 55% clock) |
| Board duty cycle 45% to 55%: count-copy windows, output port, functional timing | windows hold from 32.7% to 73.3% at slow (18.2% to 79.4% typical, 10.7% to 83.3% fast); port setup at least 0.954 ns and hold at least 0.790 ns, and the whole functional mode at least +0.123 ns, at both ends at every corner | windows hold from 35.9% to 72.4% at slow (20.3% to 78.9% typical, 12.2% to 82.8% fast); port setup at least 1.035 ns and hold at least 0.782 ns, and the whole functional mode at least +0.202 ns, at both ends at every corner |
| Output rate, one packet in 3 cycles | 3.00 | 3.00 |
| Bench, coverage, mutants (85% and 70%) | 16 of 16; 99.7% lines, 97.7% branches; 86.7%, 95.0% | 16 of 16; 99.7% lines, 97.7% branches; 90.0% (86.7% by the locked testbench alone), 95.0% |
| Static IR drop 1.6%, current density 70% of the DC limit | 0.315% / 0.260%; 44.0% | 0.24% / 0.25%; 47.6% |
| Clock-pin slew 150 ps, TM2.bR, decap | 81.2 ps; pass; pass | 89.2 ps; pass; pass |
| Spare distance 150 um, per kind of cell | 135.9 um, every kind (no spare taken) | 135.9 um, every kind (no spare taken) |
| Slew, capacitance, fanout | pass, 37 of 37 | pass, 37 of 37 |
| DRC, LVS | 0 violations; 24 of 24 | 0 violations; 24 of 24 |
| Die at most 9,365,000 um2 | the same outline | the same outline |

## Releases

| Release | Commit | Run | Sign-off | Open |
|---|---|---|---|---|
| 1.0 | 2cc1aa4 | 020 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); `scan_en` hold condition for the tester |
| 1.1 | 9d7e88d | 022, 023 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); spare distance per kind 263.2 um (found in run 024) |
| 2.0 | 3875f61 | 029 (trials 024 to 027; run 028 at 77ffb51) | SIGNOFF OPEN | routing `top_layer` (`tool:` row) |
| 2.1 | 2e45955 | 031 (030 stopped in the closing ECO) | SIGNOFF OPEN | routing `top_layer` (`tool:` row) |

Release 1.0: `git checkout 2cc1aa4 && make signoff-1.0 NUM_CORES=12`. Release 1.1: `git checkout 9d7e88d && make signoff NUM_CORES=12`. Each takes about 4.5 hours from an empty build folder. Release 2.0: `git checkout 3875f61 && make signoff NUM_CORES=12`; from an empty folder the flow takes about 2.5 hours at 12 threads on an otherwise idle machine (the sum of the stage times in the records of runs 027 and 029), and sign-off with our own checks and the power breakdown about 2 hours more. Release 2.1: `git checkout 2e45955 && make signoff NUM_CORES=12`, or `make signoff` at any later commit whose flow files are unchanged; run 031 took 4.8 hours for the flow (with other runs beside its first stages and one restart of the closing ECO) and 2.2 hours for sign-off, our own checks and the power breakdown. The layout of 2.1 needs no ECO script or patch outside the flow.

## Open items

The items below were release 2.0's, and stand for release 2.1 too.

- **Fine bins away from a 50% clock.** The widest bin at the typical corner is bound, and checked, with a 50% clock at the pin (0.760 ns against 0.833 ns in run 031). With 55% the first half at the banks is longer than the line reaches, and its last bin is 1.133 ns wide in release 2.1 (run 031; 1.128 ns in release 2.0); with 45% the widest is 0.760 ns. Code-density calibration takes the widths out, but the quantization of that bin is coarser.
- **Routing top layer.** The routing check counts the 55 bond-pad ports on TopMetal2 as nets above Metal5 (a `tool:` row since run 008, tried again in runs 028, 029 and 031 with signoff 1.6d); the floorplan check's signal-layer item stands in for it.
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
