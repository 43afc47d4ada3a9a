Run 015: the whole ``make signoff`` from a clean checkout
==========================================================

The synthesized RTL of commit eb04e5f (unchanged since run 011) was taken by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of commit afe6620 with an empty build folder: the whole flow to the GDS, then the sign-off command. Changes since run 014, each from a cause found in run 014's reports:

- The ECO's shift-mode hold pass leaves out only register-to-register paths into data inputs, so that paths from the input ports stay in its view (commit 935501f; run 014: ``spi_cs_n`` into its synchronizer, -0.220 ns fast in shift and capture).
- A flop on an upper clock net farther than 400 um from its driver gets a clock buffer of its own, as the spare flops do (commit 19a65ce; run 014: 192.9 ps clock-pin slew at typical on an SRAM prefetch flop 988 um from its level-8 driver). On this placement: 63 buffers, 59 of them for spare flops.
- The ECO's electrical pass buffers each net over a slew or capacitance limit or within 10% of it, and runs a second time after timing repair (commit efc09d7; run 014's two capacitance misses were under their limits in the ECO's view and over them after its route).
- ``make signoff`` passes ``SIGNOFF_ARGS`` to the sign-off command (commit afe6620), so that this run could renew ``runs/signoff.csv`` (``--record``), since the hold fix was to move the recorded hold slack by more than the record check's 0.2 ns.

The flow finished at 17:46 (3 h 22 min). The sign-off command then ran for 13 minutes, long enough to show that the slack, electrical and clocks checks failed only on the three pending rows of run 014 (hold, capacitance, clock-pin slew), under which nothing failed any more: every other item of those checks passed. It was stopped there, the three rows were removed (commit 741c518), and ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started again in a clean clone of commit 741c518 with the same build folder. Its flow inputs had the same content, so ``make final`` rebuilt only the GDS (14 min; ``flow/density_fill.py`` of the new clone was newer than the old GDS), from the same final database (same MD5 sum of ``6_final.odb`` and ``6_final.v`` before and after); the whole sign-off command and our own checks followed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 73 s
     - the netlist of run 011 again (56,601 cells)
   * - Floorplan to placement
     - 10 min
     - the placement of run 014 again (same legalized wire length); 52.11% utilization on the frozen core
   * - Clock tree
     - 3.5 min
     - 1,520 register tree buffers, 1,228 leaves; 63 flops given a clock buffer each (59 spare flops); 95 chained rebuffer cells removed; 481 hold buffers
   * - Global route
     - 6 min
     - no overflow; design repair 49 buffers; setup -0.527 ns in the flow's two-corner view after its repair (run 014: -0.098 ns), on ``final_payload_q`` of the merger; 317 diodes
   * - Detailed route
     - 45 min
     - 0 violations
   * - ECO (``flow/eco.tcl``)
     - 98 min
     - before: setup -1.317 ns, hold -0.055 ns on the extracted wires; design repair 80 buffers and 15 resized cells, then 40 buffers on nets over or within 10% of a limit; setup repair 44 resized cells and 3 pin swaps, to +0.203 ns in its view; hold repair 160 buffers (func) and 836 (shift, register-to-register data inputs left out); 33 more electrical buffers after timing repair; 1,204 cells new, resized or moved, 2,356 nets routed again; 56 antenna violations, two rounds to 0
   * - Open check, reroute, second check
     - 1 min, 20 min, 1 min
     - ``clock_trunk_0_clock`` and ``clock_branch_0_clock`` open after the ECO route (as in runs 010 to 014); routed again; 0 open nets after it
   * - ECO report, finish, GDS
     - 76 s, 12 s, 14 min
     - 65,213 placed cells (1,178,083 um2)

The global-route figure was judged before detailed routing was allowed to go on: it is worse than run 014's, on the merger's ``final_payload_q`` paths, after the 4 new clock buffers changed the tree's repair; the ECO on extracted wires recovered it, as it had recovered run 014's -1.148 ns.

The ECO's own report after the new route reads -0.987 ns of setup on ``scan_en`` into scan-enable pins at the functional period, and one capacitance miss: ``fanout29003``, an ``sg13g2_buf_2`` that the ECO's design repair put into the scan-enable tree, drives eight loads spread over 1.2 by 1.1 mm (0.675 pF against 0.6 pF at the slow corner). The flow leaves ``scan_en`` free so that repair sees those paths, and nets that the ECO makes have no parasitics in its view (EST-0027), so it could not see this net. Sign-off holds ``scan_en`` in each mode and does not judge it; the net is listed under Open items of the README.

.. image:: img/final_015.png
   :width: 600

Sign-off
--------

``signoff run signoff/prinia_tdc.toml --out build/signoff/prinia_tdc --record``, called by ``make signoff`` at commit 741c518 (signoff 1.6d), every check in one run.

Result: **SIGNOFF OPEN**, 29 passed; open: routing, only its ``tool:`` item top_layer (the 55 ports on their bond pads on TopMetal2, as in runs 008 to 014); not applicable: frozen, rebuilt, levels, and record (the run wrote its 28 figures to ``runs/signoff.csv`` and did not compare them). Times: drc 7,257 s, routing 2,761 s, lvs 2,679 s, ir 1,715 s, rtl 1,418 s, mutants 1,320 s, power 1,306 s, gatesim 1,189 s, the rest under 15 min.

.. list-table:: Worst slack (ns), run 015 (run 014 in brackets)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - +0.041 / +1.775 / +2.554 (+0.017 / +1.777 / +2.560)
     - +0.360 / +0.214 / +0.072 (+0.317 / +0.108 / +0.024)
   * - shift, capture
     - +24.607 / +26.337 / +27.305 (+25.086 / +26.623 / +27.488)
     - +0.360 / +0.214 / +0.072 (-0.080 / -0.183 / -0.220)
   * - removal
     - func +1.181 / +0.675 / +0.374; shift and capture +2.407 / +1.597 / +1.158
     -
   * - recovery
     - func +3.055 / +3.985 / +4.472; shift and capture +25.573 / +26.992 / +27.775
     -

- Setup: met at every corner in every mode, so TNS is 0 everywhere. The worst path is still in the merger (a head word of group 0 into ``group_time`` of group 1, +0.041 ns at the slow corner). Output setup: +0.845 / +1.470 / +1.374 ns in func and bist (``spi_miso`` at the slow corner, ``out_data`` at the others).
- Hold: met at every corner in every mode; the worst is ``write_word[8]`` into A_DIN[8] of SRAM 4, +0.072 ns fast. ``spi_cs_n`` into its synchronizer, run 014's miss, passes.
- Electrical: 0 slew, 0 capacitance and 0 fanout misses at every corner in every mode (run 014: 2 capacitance pins).
- Clocks: clock-pin slew at most 81.2 ps at typical (limit 150 ps), 0 of 8,484 pins over (run 014: 192.9 ps on 2 pins). Port skew 0.305 ns on the output port at the slow corner in func (at most 0.5), 0.356 ns in shift (at most 1.2), 0.886 ns on ``spi_sck`` (at most 3).
- Parasitics: every one of 62,961 loaded nets extracted whole at each corner. Routing: 0 of 63,272 signal nets open, no short, no rule miss. LVS: 24 of 24 items (263,128 instances, 65,407 nets, 59 ports). DRC: 863 KLayout rules and density, 0 violations; 0 database shapes missing from the GDS and 0 cells differing; the kit's cells are black boxes, and 1,354 markers inside them where a bond pad meets its I/O cell are not counted (sign-off's notes).
- Power on the workload 115.20 mW (clock network 39.3 mW, pad cells 43.8 mW, leakage 0.15 mW); static IR drop 0.738% on VDD (8.85 mV) and 0.588% on VSS (7.06 mV), limit 1.6%.
- Cells: 56,601 synthesized; 43,079 without buffers and ties (at most 93,000); 65,213 placed. Die 9,364,700 um2 (goal 9,365,000); utilization 59.62% final.
- Faults: 10 of 10 broken inputs caught. Mutants, coverage, bench (16 of 16), gatesim (24 of 24), equiv, rtl, structure, crossings, corners, sdc, constrained, exceptions, grid, macros, placement, antenna, goals: pass.

Own checks and simulations of ``make signoff``, on the final netlist and database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow / typical / fast
     - insertion 2.963 / 1.994 / 1.431 ns, skew 0.736 / 0.532 / 0.416 ns, all pass (run 014: 2.973 / 0.767 ns slow)
   * - Clock-pin slew against an SDC clock-path limit
     - nothing to check: the mode files set no ``set_max_transition -clock_path`` (sign-off's clocks check judges the 150 ps at typical, 81.2 ps); on its broken input with such a limit it fails (59 pins)
   * - Utilization
     - 59.62% final, 52.11% at floorplan
   * - Current density
     - 52.2% of the DC limit on a 0.44 um Metal1 rail of VSS, 0 of 2,711,857 segments unmatched (PASS; run 014: 46.9% on VDD)
   * - TM2.bR, decap, spare distance
     - pass; 132.3 um over the cells, 467.5 um over the whole core (pending row)
   * - Scan shift at 25 MHz (four chains of 2,083 flops), four-state reset (RTL and netlist), BIST on the netlist
     - pass; stuck and swapped scan inputs, ``bist_done`` without reset and the stuck SRAM cell each fail as expected
   * - Falling edge to SRAM write, half-wrap assertion
     - pass (240 writes, worst 69.856 ns); the broken copy trips the assertion
   * - Each layout check on its broken input
     - far clock buffer (5.499 ns, 2.884 ns skew), clock-path slew limit (59 pins), high current (178.6%), narrow TopMetal2, missing spares (182.1 um) and missing decap each fail as expected
   * - Floorplan check on the final database
     - pass (62,961 signal nets with wires read for their layers, none on TopMetal1 or TopMetal2): the stand-in for the routing check's top_layer item
   * - Spare map and unit picture
     - written (``make spare-map unit-image``)

``make signoff`` at commit 741c518 ended with exit status 0 after 3 h 11 min (GDS, sign-off, own checks), peak memory 11.6 GB.

.. image:: img/units_015.png
   :width: 600

The hand-off views (``make views``, with the final and floorplan databases held as they are by ``-o``) were written from this database at commit afe6620 while the sign-off ran: abstract LEF, Liberty at three corners each on its corner's scaled extraction, nominal and corner SPEF, the SDC of the four modes, LVS netlist and CDL (12 min).
