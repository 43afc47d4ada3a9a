Run 027: first release-candidate run of the repaired revision 2.0
==================================================================

Run 027 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of the repaired revision 2.0 (the pin repairs and the tap line's duty correction of run 026, and the flow changes made after it), in one build folder on 2026-12-30. Each stage reruns only when the content of its inputs changes, so each attempt after the first took up the stages that the one before had finished. The flow stopped three times; the fourth attempt reached sign-off and our own checks.

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Commit, start
     - Stopped at
     - Cause and change
   * - 1
     - 050e7d1, empty folder
     - global route (GRT-0116, congestion after the global route's setup repair)
     - At the tree stage five sd3 scan delay cells stood on every chain that changed clock net into a time base flop, the half cycle between ``count_gray_half`` and ``count_gray`` included: -4.100 ns in the flow's timing, -1.022 ns in sign-off's func mode at slow. The tree stage's repair stalled on them and left the merger's ``final_time_q`` at -1.447 ns. 8ed8145 puts delay cells only where a chain enters the tap line's flops from another flop or from its ``scan_in`` pad.
   * - 2
     - 8ed8145, empty folder
     - ECO, shift hold pass (RSZ-3009)
     - Hold from ``spi_cs_n`` into the SPI select synchronizer -0.980 ns; the one delay cell behind the pad was dont_touch for the whole stage, and repair found no load to buffer. b20edca holds the port delay cells only through setup repair.
   * - 3
     - b20edca, from the detailed route
     - ECO, stopped by hand
     - 7,256 setup endpoints to -4.892 ns from ``scan_en`` (timed at the 10 ns functional period, with its eight delay cells now held); repair resized 41 cells on them and left ``final_time_q`` near -2 ns. 0a28449 leaves ``scan_en``'s setup out of the ECO's and the setup ECO's repair (sign-off times it in shift and capture).
   * - 4
     - 0a28449, from the ECO
     - completed; sign-off and own checks ran
     - see below

Stage times of the fourth attempt (12 threads): ECO 2,812 s, open check 28 s, reroute 615 s (round 1: no open net), ECO report 44 s, setup ECO 1,265 s, open check 30 s, setup reroute 3 s, setup report 44 s, finish 6 s. The stages before the ECO (attempts 1 and 2): synthesis 37 s, global placement 318 s, placement 131 s, tree 202 s, global route 268 s, detailed route 912 s, extraction 20 s. Sign-off's DRC, its last long check, ended 4,817 s after sign-off started; the own checks and the power breakdown took about half an hour after it.

Sign-off
--------

``SIGNOFF FAIL prinia_tdc (not signed off): 27 passed; failed: slack, electrical; open: routing``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 82 of 84. setup func and bist at slow **-0.278 ns** (``group_gen[1].group_time[1]`` to ``final_time_q[12]``; 29 of 17,831 endpoints, -3.585 ns in all); typical +1.715, fast +2.559 ns. Hold func +0.168 / +0.112 / +0.070 ns, shift and capture +0.168 / +0.097 / +0.018 ns (slow / typical / fast). Output port setup +0.798 / +1.513 / +1.409 ns. Shift and capture setup at least +19.638 ns.
   * - electrical
     - 31 of 37. Capacitance in shift and capture at every corner: ``_35273_/Y`` (sg13g2_inv_1 in the path from ``rst_n`` to the channel gates, active only with ``test_mode`` at 1) 388.5 / 350.1 / 312.0 fF against 300 fF.
   * - routing
     - open: the ``top_layer`` item (``tool:`` row, 55 bond-pad ports on TopMetal2), tried again with signoff 1.6d
   * - clocks
     - 26 of 26; clock-pin slew 82.3 ps at typical (limit 150); port skew of ``clk`` 0.292 ns at slow (limit 0.5)
   * - power
     - 63.72 mW on the workload at typical (goal 90.3 mW)
   * - ir
     - 0.318% (VDD), 0.254% (VSS), limit 1.6%
   * - drc, lvs
     - 0 violations; 24 of 24
   * - bench, coverage, mutants, gatesim, equiv, rtl, faults
     - all pass; bench 3.00 cycles a packet; lines 99.7%, branches 97.7%; mutants 86.7% (control 95.0%)

Worst path at slow (sign-off's report): the path from ``group_time[1]`` runs through about forty cells, among them an o21ai_1 (``_54733_``) into 66.7 fF at 1.02 ns of slew (0.957 ns of delay) and a nand3_1 (``_54479_``) into 51.8 fF at 0.72 ns. The setup ECO had read the path at about -0.15 ns on its input database and its last endpoint at +0.067 ns after sizing; it only resizes and swaps pins, and no stronger o21ai or nand3 exists. The flow's extraction of the finished database read the same -0.278 ns as sign-off, so the gap was not one of extraction.

The capacitance miss: in the functional mode ``test_mode`` is 0 and that inverter's net is constant, so the ECO's and the setup ECO's electrical passes, which ran in the functional mode only, never listed it.

Own checks and simulations
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four-state reset, BIST, BIST drops on the final netlist; floorplan check on the final database
     - pass (chains 2,084 / 2,085 / 2,084 / 2,085 flops)
   * - Clock tree, slow / typical / fast (insertion / skew, limits 3.5 / 0.8 ns)
     - 3.140 / **1.026** (missed) / 2.081 / 0.685 / 1.458 / 0.488 ns; latest ``head_gen[7].head_word_q[5]``, earliest ``late_q[7]``
   * - Count-copy windows and fine bins at 45%, 50%, 55%, every corner
     - pass; widest bin at typical with a 50% clock 0.791 ns (limit 0.833); windows hold from 33.2% to 73.6% duty at slow, 18.6% to 79.6% at typical, 11.0% to 83.3% at fast
   * - Functional timing with the output port at 45% and 55%
     - failed in the check's own setup: it inherited the flow's ``SCAN_EN_FREE`` and timed ``scan_en`` into every scan-enable pin at 10 ns (-5.555 ns at slow). Output port setup at least 0.909 ns (fast, 45%), hold at least 0.800 ns (slow, 55%). Run again with ``SIGNOFF_MODE`` on the same database (slow, 45%): worst setup -0.278 ns at ``final_time_q[12]``, as sign-off.
   * - Utilization, current density, TM2.bR, spare distance per kind, decap
     - pass: 57.38% placed; 42.0% of the DC limit (Metal1); spacing clean; 135.9 um (limit 150); every row gap holds decap
   * - Power breakdown
     - 64.03 mW: pad cells 44.09, clock network 10.50 (3,085 cells), flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15

Each check's broken input failed for its reason (``make own-layout-checks-fail``).

.. image:: img/floorplan_027.png
   :alt: Final layout of run 027 by unit, with the SRAMs and the grid's straps

Changes after this run (d4458f6)
--------------------------------

- A closing ECO stage after the setup ECO (``5_7_close`` to ``5_7_close_report``): one slow corner in the session and the functional mode with ``scan_en`` held, as sign-off times it; a buffer beside each driver over 0.4 ns of slew on a path under 0.15 ns of slack; electrical rounds in the functional mode and with ``test_mode`` at 1; sizing; the route of the changed nets and the open checks. Repair's own buffering could not serve: on the routed nets it stopped with RSZ-0074 (no tree from the global routes of a net that the setup ECO had rerouted), and without the incremental router its pin swaps crashed.
- Our layout checks set ``SIGNOFF_MODE``, so that they time the sign-off modes.

Not changed: the skew at slow (see the pending row), which needs the tree stage and a whole new layout.
