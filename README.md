# Prinia-TDC

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer for photomultiplier readout, in IHP SG13G2 at 100 MHz. Each hit input carries one pulse from a charge-to-time front end. Both edges are timed against a shared 16-bit Gray count and a tap line of delayed clock phases (bins of about 0.65 ns at the typical corner, 0.791 ns at most in run 028), and each pulse becomes a 32-bit hit word of arrival time and width. The words wait in eight 1024x32 two-port SRAMs, and a sorting merger sends them in time order, with epoch and T0 markers, as 48-bit packets on a 16-bit source-synchronous port with backpressure. An SPI port configures the chip and reads its status, and a March C- BIST tests every SRAM. The chip is one flat level inside a 96-pad ring.

![Final layout of revision 2.0 in run 028 by unit: pad ring, the eight SRAMs, the standard cells by unit and the TopMetal straps of the grid](runs/img/floorplan_028.png)

## Status

The current release is **release 2.0**: the layout of run 028 (flow and sign-off at commit 77ffb51). Against release 1.1 it adds clock gating, which brings the power on the workload to 63.72 mW against a goal of 90.3 mW. Since the first layout of 2.0 (run 025) the RTL has also been repaired at the pins (backpressure pattern served, markers kept through the soft reset and the memory test, a memory-test start right after reset, the SRAM check across `rst_n`), the tap line has a duty correction with longer stages, and the flow has a closing ECO after the setup ECO. Each RTL repair has a pin-level bench that fails without it (`make pin-benches`, `make pin-benches-fail`).

Sign-off of run 028 reads `SIGNOFF OPEN` with 29 checks passed; the one open item is the routing check's `top_layer` item, a `tool:` row (below). Two of our own layout checks miss on this layout, and both stand in `signoff/pending` with their figures: clock skew at the slow corner (1.026 ns against 0.8 ns) and, with the clock at 55% duty at the slow corner, one scan-chain hop into a scan-data pin (-0.207 ns). Release 2.0 has not been rebuilt from an empty build folder: run 028 took up the stages of run 027 whose inputs were unchanged. Releases 1.0 and 1.1 are built from their own commits (below).

## Targets and results

Release 1.1 figures are from run 022 on its final layout (flow and ECO built at commit 0b5e6ac, sign-off and own checks at 9d7e88d; run 023 at 614ae04 read the same), and its power breakdown and per-kind spare distance from run 024 on release 1.1 rebuilt at c6e0f19. Release 2.0 figures are from run 028 (`make signoff` at commit 77ffb51: sign-off, our own checks on sign-off's extraction, and the power breakdown; `runs/028_signoff.rst`). Run 025 was the first layout of 2.0, before the repairs.

| Target (specification) | Release 1.1 (run 022) | Release 2.0 (run 028) |
|---|---|---|
| Power on the workload (2.0 goal: at most 90.3 mW) | 115.4 mW by sign-off; by our breakdown 115.74 mW: pad cells 44.12, clock network 39.55, flops' clock pins 27.98, flops' data 2.21, logic 1.67, SRAMs 0.07, leakage 0.15 (run 024) | 63.72 mW by sign-off (goal met); by our breakdown 64.02 mW: pad cells 44.09, clock network 10.49, flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15 (core 19.94 mW) |
| Clock gates, flops behind them | 1 (`mbist`), 57 | 258, 5,801 of the 8,338 registers |
| Clock network cells | 3,183 (2,929 in the tree) | 3,085 (traced from the `clk` pad through buffers, muxes and gates) |
| Cells | 65,244 placed (43,079 logic without buffers and ties) | 43,632 after synthesis; 54,782 traced by unit in the layout picture |
| 100 MHz setup, slow / typical / fast | func and bist +0.046 / +1.485 / +1.394 ns; shift and capture +16.537 / +16.485 / +16.394 ns | func and bist +0.124 / +1.512 / +1.409 ns; shift and capture +16.567 / +16.512 / +16.409 ns |
| Hold, every mode | +0.032 / +0.022 / +0.028 ns; `scan_en` from its pin +0.770 / +0.397 / +0.181 ns | func and bist +0.168 / +0.112 / +0.070 ns; shift and capture, `scan_en` free in capture, +0.168 / +0.097 / +0.018 ns |
| Clock insertion 3.5 ns, skew 0.8 ns | slow 2.874 / 0.656, typical 1.943 / 0.477, fast 1.406 / 0.376 ns | slow 3.152 / **1.026** (missed), typical 2.092 / 0.685, fast 1.468 / 0.488 ns |
| Widest fine bin at typical, 50% clock, at most 0.833 ns (12 taps a period) | 1.82 ns (run 016, same tap line) | 0.791 ns (0.791 ns with a 45% clock; 1.205 ns with a 55% clock, where the longer first half reaches past the last tap) |
| Board duty cycle 45% to 55%: count-copy windows, output port, functional timing | windows 20.9% to 55.7%; port timed at 50% only | windows hold from 33.2% to 73.6% at slow (18.6% to 79.6% typical, 11.0% to 83.3% fast); port setup at least 0.909 ns and hold at least 0.800 ns at both ends at every corner; functional mode at 55%, slow: **-0.207 ns** on one scan-chain hop into a scan-data pin (missed; no other pin under +0.123 ns) |
| Output rate, one packet in 3 cycles | 3.00 | 3.00 |
| Bench, coverage, mutants (85% and 70%) | 16 of 16; 100% lines, 98.1% branches; 86.7%, 95.0% | 16 of 16; 99.7% lines, 97.7% branches; 86.7%, 95.0% |
| Static IR drop 1.6%, current density 70% of the DC limit | 0.79% / 0.58%; 48.7% | 0.318% / 0.254%; 42.0% |
| Clock-pin slew 150 ps, TM2.bR, decap | 67.3 ps; pass; pass | 82.3 ps; pass; pass |
| Spare distance 150 um, per kind of cell | missed: 263.2 um for the kinds that the ECO took (run 024 on 1.1's database) | 135.9 um, every kind (no spare taken) |
| Slew, capacitance, fanout | pass | pass, 37 of 37 |
| DRC, LVS | 0 violations; 24 of 24 | 0 violations; 24 of 24 |
| Die at most 9,365,000 um2 | 3058.56 x 3061.80 um | the same outline |

## Releases

| Release | Commit | Run | Sign-off | Open |
|---|---|---|---|---|
| 1.0 | 2cc1aa4 | 020 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); `scan_en` hold condition for the tester |
| 1.1 | 9d7e88d | 022, 023 | SIGNOFF OPEN | routing `top_layer` (`tool:` row); spare distance per kind 263.2 um (found in run 024) |
| 2.0 | 77ffb51 | 028 (trials 024 to 027) | SIGNOFF OPEN | routing `top_layer` (`tool:` row); own checks: skew at slow 1.026 ns; 55% duty at slow, one scan hop -0.207 ns |

Release 1.0: `git checkout 2cc1aa4 && make signoff-1.0 NUM_CORES=12`. Release 1.1: `git checkout 9d7e88d && make signoff NUM_CORES=12`. Each takes about 4.5 hours from an empty build folder. Release 2.0: `make signoff NUM_CORES=12` at 77ffb51 or any later commit whose flow files are unchanged; from an empty folder the flow takes about 2.2 hours at 12 threads (the sum of the stage times in the records of runs 027 and 028), and sign-off with our own checks and the power breakdown about 2 hours more.

## Open items of release 2.0

- **Skew at slow** (own row `clock-tree-skew-slow`). 1.026 ns against 0.8 ns (insertion 3.152 ns); typical 0.685 and fast 0.488 ns pass. The earliest flops are the merger's `late_q`, eight flops behind one gate spread over the FIFO pairs, which the tree's balancing moved up three levels for its far parts; the latest are merger head words. A repair needs the tree stage and a new layout.
- **Duty cycle 55% at slow** (own row `duty-timing-slow-55`). The functional mode timed with the clock at 55% misses setup by 0.207 ns on one scan-chain hop, from the time base's `count_gray_half[7]`, launched after the falling edge of `clk`, into the scan-data pin of a channel's copy register. The pin takes data only with `scan_en` high, in scan shift at 25 MHz, where sign-off times the hop; the count windows, the output port and every other pin hold at both ends at every corner. A repair needs another chain order at this hop and a new layout.
- **Fine bins away from a 50% clock.** The widest bin at the typical corner is bound, and checked, with a 50% clock at the pin (0.791 ns against 0.833 ns). With 55% the first half at the banks is longer than the line reaches, and its last bin is 1.205 ns wide (channel 1); with 45% the widest is 0.791 ns. Code-density calibration takes the widths out, but the quantization of that bin is coarser.
- **Routing top layer.** The routing check counts the 55 bond-pad ports on TopMetal2 as nets above Metal5 (a `tool:` row since run 008, tried again in run 028 with signoff 1.6d); the floorplan check's signal-layer item stands in for it.
- **Spare distance over the whole core** (own row): 468.7 um inside and between the SRAMs, where there are no rows.
- **Liberty views.** The fast model of release 1.1 was written with entries of 6.2e25 ns (run 022) and INF (run 023) on `out_clk` at a first write and correctly at a second; a write without the `out_clk` generated clock failed in one of three writes too. The cause lies in the model writer and is not traced; `make lib` reads every model back and writes it once more when it fails. The views of release 2.0 (`make views` on run 028's database) did the same: the fast model failed the read-back check at its first write (6 entries INF) and passed at the second.
- **Current density** uses the kit's 105 C limits at 125 C, an open point of the specification.

## Commands

The test command is `make ci` (`scripts/ci.sh`): the sign-off function checks (`signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants`), the reference model, the latency, half-wrap and BIST-drop simulations with their broken inputs, the four pin-level benches (`make pin-benches`) and each on its copy without its repair (`make pin-benches-fail`), the model read-back check on its broken model, the flow through global placement and scan stitching with its checks, `signoff run --early` and the floorplan check on its broken inputs. It prints `N passed, N failed` and fails if any step fails.

| Target | What it does |
|---|---|
| `make signoff` | revision 2.0: the flow to GDS, the sign-off command, our own simulations and layout checks with their broken inputs, and the power breakdown; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
