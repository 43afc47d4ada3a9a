# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (about 0.6 ns bins at the typical corner), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Routed layout of the repaired revision 2.0 in run 026 after its ECO: pad ring, the eight SRAMs, the standard cells by unit and the TopMetal straps of the grid](runs/img/reroute_026.png)

## Status

The released design is **release 1.1** (commit 9d7e88d, runs 022 and 023). This commit holds revision 2.0 in progress, whose one functional change from 1.1 is clock gating. Its power goal is met (run 025: 63.7 mW against 90.3 mW). Since run 025 the RTL has been repaired at the pins (backpressure pattern served, markers kept through the soft reset and the memory test, a memory-test start right after reset, the SRAM check across `rst_n`), the tap line has a duty correction with longer stages, and the flow carries repairs for run 025's timing misses. Each RTL repair has a pin-level bench that fails without it (`make pin-benches`, `make pin-benches-fail`). Run 026 took the repaired design through routing as a trial, without sign-off; the sign-off run of this commit is still to be made, so revision 2.0's sign-off figures below are still run 025's. `make signoff` builds revision 2.0; releases 1.0 and 1.1 are built from their own commits (below).

## Targets and results

Release 1.1 figures are from run 022 on its final layout (flow and ECO built at commit 0b5e6ac, sign-off and own checks at 9d7e88d; run 023 at 614ae04 read the same), and its power breakdown and per-kind spare distance from run 024 on release 1.1 rebuilt at c6e0f19. Revision 2.0 figures are from run 025 (flow from commit 8c9c6b0 with the setup reroute of a740a73, sign-off and own checks at a740a73), a trial, not a release. The repaired revision 2.0 column is run 026 (flow of commit 84f1427 to its ECO and reroute, own checks and STA with sign-off's mode files on the flow's extraction, no sign-off); later commits change the flow after what run 026 found (`runs/026_pin_repairs.rst`).

| Target (specification) | Release 1.1 (run 022) | Revision 2.0 (run 025 trial) | Repaired 2.0 (run 026 trial, not signed off) |
|---|---|---|---|
| Power on the workload (2.0 goal: at most 90.3 mW) | 115.4 mW by sign-off; by our breakdown 115.74 mW: pad cells 44.12, clock network 39.55, flops' clock pins 27.98, flops' data 2.21, logic 1.67, SRAMs 0.07, leakage 0.15 (run 024) | 63.7 mW by sign-off (goal met; core 19.8 mW, 72% below 1.1); by our breakdown 63.98 mW: pad cells 44.09, clock network 10.48, flops' clock pins 5.39, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15 | not run |
| Clock gates, flops behind them | 1 (`mbist`), 57 | 258, 5,801 of 8,332 | 258, 5,801 |
| Clock network cells | 3,183 (2,929 in the tree) | 3,107 (traced from the `clk` pad through buffers, muxes and gates) | not counted |
| Cells | 65,244 placed (43,079 logic without buffers and ties) | 53,964 in the final layout, without fill, decap, pad cells and diodes | not counted |
| 100 MHz setup, slow / typical / fast | func and bist +0.046 / +1.485 / +1.394 ns; shift and capture +16.537 / +16.485 / +16.394 ns | func and bist **-0.232** / +1.464 / +1.368 ns (missed at slow, one gate enable); shift and capture +16.530 / +16.464 / +16.368 ns | func +0.013 / +1.483 / +1.388 ns; shift and capture +16.55 / +16.48 / +16.39 ns (after the ECO, before the setup ECO) |
| Hold, every mode | +0.032 / +0.022 / +0.028 ns; `scan_en` from its pin +0.770 / +0.397 / +0.181 ns | func and bist +0.210 / +0.110 / +0.057 ns; shift **-0.055 / -0.071 / -0.072** ns (missed); capture with `scan_en` free **-0.864 / -0.624 / -0.470** ns (missed) | func **-0.283 / -0.150 / -0.069** ns (time base scan inputs; five scan delay cells since); shift +0.250 / +0.169 / +0.095 ns; capture **-0.756 / -0.558 / -0.419** ns (`scan_en` delay cells sized to buffers by repair; dont_touch since) |
| Clock insertion 3.5 ns, skew 0.8 ns | slow 2.874 / 0.656, typical 1.943 / 0.477, fast 1.406 / 0.376 ns | slow 3.050 / 0.721, typical 2.069 / 0.536, fast 1.484 / 0.413 ns | slow 2.878 / **0.817** (missed), typical 1.908 / 0.563, fast 1.343 / 0.419 ns (after the ECO) |
| Widest fine bin at typical, 50% clock, at most 0.833 ns (12 taps a period) | 1.82 ns (run 016, same tap line) | not measured (the tap line of 1.1) | 0.828 ns (routed; 0.742 ns at the tree stage with the tap-0 match of 1f29913) |
| Board duty cycle 45% to 55%: count-copy windows and output port | windows 20.9% to 55.7%; port timed at 50% only | windows 31.0% to 51.9% (missed above 51.9%); port timed at 50% only | every window and the port hold at 45% and 55% at every corner (smallest window margin 0.363 ns, port setup 0.888 ns, hold 0.824 ns) |
| Output rate, one packet in 3 cycles | 3.00 | 3.00 (bench on the gated RTL) | 3.00 |
| Bench, coverage, mutants (85% and 70%) | 16 of 16; 100% lines, 98.1% branches; 86.7%, 95.0% | 16 of 16; 100% lines, 98.0% branches; 80.0% (missed, locked bench), 95.0% | 16 of 16; 99.7% lines, 97.7% branches; 86.7%, 95.0% |
| Static IR drop 1.6%, current density 70% of the DC limit | 0.79% / 0.58%; 48.7% | 0.36% / 0.20%; 37.6% | not run |
| Clock-pin slew 150 ps, TM2.bR, decap | 67.3 ps; pass; pass | **157.5 ps** at typical on 2 pins (missed); pass; pass | not run by sign-off (the two pins' flops now sit beside tap 1) |
| Spare distance 150 um, per kind of cell | missed: 263.2 um for the kinds that the ECO took (run 024 on 1.1's database) | 135.9 um, every kind (no spare taken) | not run |
| DRC, LVS | 0 violations; 24 of 24 | 0 violations; 24 of 24 | not run |
| Die at most 9,365,000 um2 | 3058.56 x 3061.80 um | the same outline | the same outline |

## Releases

| Release | Commit | Run | Sign-off | Open |
|---|---|---|---|---|
| 1.0 | 2cc1aa4 | 020 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); `scan_en` hold condition for the tester |
| 1.1 | 9d7e88d | 022, 023 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); spare distance per kind 263.2 um (found in run 024) |
| 2.0 | in progress | 024, 025, 026 (trials) | SIGNOFF FAIL (run 025); the repaired design not yet signed off | the sign-off run of the repaired design; skew at slow (0.817 ns in run 026); the release run |

Release 1.0: `git checkout 2cc1aa4 && make signoff-1.0 NUM_CORES=12`. Release 1.1: `git checkout 9d7e88d && make signoff NUM_CORES=12`. Each takes about 4.5 hours from an empty build folder.

## Open items of revision 2.0

- **Sign-off of the repaired design.** The repairs of run 026 and the flow changes after it (tap-0 match, five scan delay cells, enable buffer names, dont_touch delay cells) have not been through a whole flow and sign-off. Until then run 025's misses stand as pending rows in `signoff/pending`, with their figures.
- **Skew at slow.** Run 026 read 0.817 ns after the ECO on the flow's extraction (limit 0.8 ns; run 025 0.721 ns by sign-off). The earliest flops are the merger's `late_q`, eight flops spread over the FIFO pairs behind one gate; a trial of balancing early leaf buffers changed nothing at the tree stage and was not kept.
- **Routing top layer.** The routing check counts the 55 bond-pad ports on TopMetal2 as nets above Metal5 (a `tool:` row since run 008); the floorplan check's signal-layer item stands in for it.
- **Spare distance over the whole core** (own row): 468.7 um inside and between the SRAMs, where there are no rows.
- **Liberty views.** The fast model of release 1.1 was written with entries of 6.2e25 ns (run 022) and INF (run 023) on `out_clk` at a first write and correctly at a second; a write without the `out_clk` generated clock failed in one of three writes too. The cause lies in the model writer and is not traced; `make lib` reads every model back and writes it once more when it fails.
- **Current density** uses the kit's 105 C limits at 125 C, an open point of the specification.

## Commands

The test command is `make ci` (`scripts/ci.sh`): the sign-off function checks (`signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`), the reference model, the latency, half-wrap and BIST-drop simulations with their broken inputs, the four pin-level benches (`make pin-benches`) and each on its copy without its repair (`make pin-benches-fail`), the model read-back check on its broken model, the flow through global placement and scan stitching with its checks, `signoff run --early` and the floorplan check on its broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make signoff` | revision 2.0: the flow to GDS, the sign-off command, our own simulations and layout checks with their broken inputs, and the power breakdown; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final`, `make cts`, `make place` | the flow to a stage; each stage reruns only when the content of its inputs changes |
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
