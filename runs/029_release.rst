Run 029: release 2.0
====================

Run 029 is ``make final NUM_CORES=12`` and then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on 2026-12-31, in a copy of run 028's build folder, so that the stages before scan stitching were taken up unchanged (their inputs had the same content). It carries three flow changes made after run 028: the scan stitching of cb26531, the global route of 26ac9af and the closing ECO's clock-skew step of 3875f61. The flow and sign-off figures below are of commit 3875f61.

Changes and why
---------------

- Scan stitching (cb26531). Run 028's duty-timing check missed setup by 0.207 ns at the slow corner with a 55% clock on a scan-chain hop from ``count_gray_half[7]``, on the tap line's half-period clock, into the scan-data pin of a channel's copy register. The serpentine order had entered and left the 49 time base flops 15 times. They now stand together at the place of the first of them, those on the half-period clock first, and the chain leaves them from a count-clock flop (``count_gray[2]`` into ``now_coarse[3]``); one entry through five delay cells remains.
- Global route (26ac9af). The first attempt stopped in the global route stage with GRT-0116 from the incremental route after setup repair, although the full route before it had 16.6% usage and no overflow. The incremental result is now taken with ``-allow_congestion`` and the whole design is routed again (0 overflow in this run, 16.57% usage).
- Closing ECO, clock skew (3875f61). Run 028 read 1.026 ns of skew at the slow corner against 0.8 ns. The stage now puts a buffer in front of each clock driver whose earliest register pin lies more than 0.72 ns before the latest one, on the routed wires. A trial of the step on run 028's database gave 0.725 / 0.501 / 0.352 ns at slow / typical / fast after its route and extraction. A trial of more balancing passes on the global routes inside the tree stage read 0.841 ns on a fresh global route of its result, against 0.837 ns for run 028's tree on the same measure, and was not kept.

Flow
----

Stage times (12 threads): scan stitching 2 s, placement 178 s, spares 3 s, tree 234 s (first attempt); global route 439 s, detailed route 1,032 s, extraction 19 s, ECO 2,217 s, open check 27 s, reroute 617 s, check 28 s, ECO report 49 s, setup ECO 1,136 s, check 23 s, setup reroute 493 s, check 23 s, setup report 42 s, closing ECO 612 s, check 27 s, closing reroute 629 s (``clock_trunk_3_clock`` left open by the closing ECO's route and routed again; 0 open nets after), check 26 s, report 33 s, finish 7 s.

Closing ECO: 6 buffers behind slow drivers on failing paths, 1 electrical buffer (beside ``_35273_/Y``), 7 clock-skew buffers (two on each of two leaves of the merger's late gate, one on each of three leaves of free-running flops; spread on this session's wires 0.934 ns before, 0.729 ns after), 14 new, resized or moved cells, 27 nets routed again. Its report on its own extraction: setup +0.124 ns at slow, tns 0, hold +0.134 ns at slow, no core pin over a slew or capacitance limit.

Sign-off
--------

``SIGNOFF OPEN prinia_tdc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record``. The only open item is the routing check's ``top_layer`` (``tool:`` row, the 55 bond-pad ports on TopMetal2; tried again with signoff 1.6d, same result). ``make signoff`` ended with exit 0: sign-off, our own simulations and layout checks, their broken inputs and the power breakdown all passed, in 1 h 51 min.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84. Setup func and bist +0.124 / +1.564 / +1.454 ns (slow / typical / fast; slow at ``group_time[18]`` to ``final_time_q[12]``, typical and fast at the output port); shift and capture +16.641 / +16.563 / +16.454 ns. Hold +0.134 / +0.088 / +0.052 ns in every mode (``write_word[6]`` into FIFO 4's SRAM data input). Output port setup +0.808 / +1.564 / +1.454 ns, hold +1.290 / +1.770 / +2.119 ns.
   * - electrical, clocks
     - 37 of 37; 26 of 26, clock-pin slew 81.2 ps at typical (limit 150), port skew of ``clk`` 0.252 ns at slow (limit 0.5)
   * - power, goals
     - 63.74 mW on the workload at typical (goal 90.3 mW); die 9.3647e6 um2; 3 cycles a packet
   * - ir
     - 0.315% (VDD), 0.260% (VSS), limit 1.6%
   * - drc, lvs, antenna
     - 0 violations (4,866 s); 24 of 24 (257,779 instances, 55,327 nets, 59 ports); 0 nets
   * - routing
     - open: ``top_layer`` (``tool:`` row); opens, shorts, rules 0
   * - bench, coverage, mutants, gatesim, equiv, rtl, faults, crossings
     - all pass; bench 16 of 16 at 3.00 cycles a packet; lines 99.7%, branches 97.7%; mutants 86.7% (control 95.0%); gatesim 24 of 24

The figures that ``--record`` wrote are in ``runs/signoff.csv``.

Own checks and simulations
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four-state reset, BIST, BIST drops, FIFO latency on the final netlist; floorplan check
     - pass (chains 2,084 / 2,085 / 2,084 / 2,085 flops)
   * - Clock tree, slow / typical / fast (insertion / skew, limits 3.5 / 0.8 ns)
     - 3.143 / 0.727, 2.079 / 0.505, 1.459 / 0.366 ns; earliest an SRAM clock pin (designed lead), latest ``head_gen[7].head_word_q[6]`` (fast: ``fifo_gen[7]`` write word)
   * - Count-copy windows and fine bins at 45%, 50% and 55%, every corner
     - pass; widest bin at typical with a 50% clock 0.766 ns (limit 0.833 ns; T0 bank); 1.128 ns with a 55% clock; windows hold from 32.7% to 73.3% duty at slow, 18.2% to 79.4% at typical, 10.7% to 83.3% at fast; smallest margin 0.282 ns (fast)
   * - Functional timing with the output port at 45% and 55%, every corner
     - 6 of 6 pass; output port setup at least 0.954 ns (fast, 45%), hold at least 0.790 ns (slow, 55%); worst setup elsewhere +0.123 ns (slow, both ends)
   * - Utilization, current density, TM2.bR, spare distance per kind, decap
     - pass: 57.36% placed (50.86% at the floorplan); 44.0% of the DC limit (Metal1); spacing clean; 135.9 um (limit 150; no spare taken); every row gap holds decap
   * - Power breakdown
     - 64.04 mW: pad cells 44.09, clock network 10.52 (3,092 cells), flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15; core 19.96 mW

Each check's broken input failed for its reason (12 of 12), and so did each simulation's.

.. image:: img/floorplan_029.png
   :alt: Final layout of run 029 by unit, with the SRAMs and the grid's straps

After the run, ``make views NUM_CORES=4`` wrote the hand-off views from this database in about 3 minutes; all three Liberty models passed the read-back check at their first write.

Not run: the release bars (``signoff run --release``), which fail on any open item, and a rebuild from an empty build folder.
