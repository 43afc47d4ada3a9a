Run 021: release 1.1 on run 020, and the hold repair of the scan-enable tree
============================================================================

Run 021 is the first ``make signoff`` of the release 1.1 configuration on a release 1.0 database, and the trials that followed from it. It has three parts, none of which is a whole run of release 1.1.

Part 1: make signoff at f092d65 on a copy of run 020's flow
------------------------------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 7"`` in a clean clone of commit f092d65, with run 020's flow folder copied in once its GDS existed (16:06). The flow's stamps matched, so make rewrote the GDS and went on with the ECO's part in ``build/eco``:

.. code-block:: text

   corner slow_1p08V_125C: tree 1,217 buffers and inverters, 8,332 of 8,332 scan-enable pins reached,
     worst slew at a scan-enable pin 1.776 ns, latest arrival 16.925 ns (10 ns input delay included), 0 misses
   (typical and fast: 0 misses)
   6_1_eco 12 s: no miss, database written unchanged

Sign-off on ``signoff/prinia_tdc_eco.toml`` then ran beside run 020's sign-off. It was stopped by hand at 17:17, during DRC, once its one failure was known and its memory had helped push the machine into the out-of-memory stop of run 020's first sign-off. Until then 26 checks had passed: lock, design, size, structure, antenna, bench, equiv, placement, crossings, coverage, parasitics, electrical (37 of 37, with ``scan_en`` free in capture: its tree has no slew, capacitance or fanout miss), frozen (8 of 8), corners, grid, power, exceptions, clocks, constrained, sdc, macros, ir, lvs (24 of 24), gatesim, rtl and mutants; and slack failed:

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 450 s
     fail hold/capture/slow_1p08V_125C: -1.6296 ns (at least 0), scan_en to u_core.u_time_base.count_gray_half[0]$_DFF_PN0_/SCE; 2344 of 25624 endpoints miss
     fail hold/capture/typ_1p20V_25C: -1.0735 ns (at least 0), scan_en to ...count_gray_half[0]$_DFF_PN0_/SCE; 3888 of 25624 endpoints miss
     fail hold/capture/fast_1p32V_m40C: -0.75765 ns (at least 0), scan_en to ...count_gray_half[0]$_DFF_PN0_/SCE; 4988 of 25624 endpoints miss

The ECO's capture mode takes the tester's window for ``scan_en`` as for ``scan_in``: from 0 to 10 ns after the ``clk`` edge at the pin. At the slow corner the enable reaches the nearest scan-enable pin 0.94 ns after the pad (the pad and three ``sg13g2_buf_16``), while the clock reaches ``count_gray_half[0]`` of the time base 2.84 ns after it; the flow times ``scan_en`` from the mean register clock arrival (``constraints/scan.sdc``), so nothing had repaired this hold. Run 018, the ECO's trial on run 016, had not run the slack check.

Part 2: a delay of two spare groups
-----------------------------------

``eco/misses.tcl`` was given a hold measurement (the worst hold path from ``scan_en`` and the count of endpoints below 0, a hold miss in the list) and a trace through gates whose other inputs sit on tie cells; on run 020's database with the flow's extraction it read the same figures as sign-off (-1.6296 ns and 2,344 endpoints at slow, -0.7577 ns and 4,988 at fast). ``eco/scan_enable.tcl`` was given a delay between the pad and the tree's first buffer, built from whole spare groups: in each, mux (select and second input low), inverter, NAND (second input high), NOR (second input low), AOI (A2 high, B1 low) and buffer in a row.

- Two groups next to the tree's first buffer (``spare_r03_c04``, ``spare_r04_c04``): 19 nets routed again, 0 route violations, but 1 antenna violation on the pad's net, which now ended on the mux's small gate after about 1 mm of wire (cumulative ratio 797 against 200 on Metal3). A metal-only ECO adds no diode, so the delay moved next to the pad, where the pad's net stays short and the long net keeps the large gate of the tree's ``sg13g2_buf_16``.
- Two groups next to the pad (``spare_r00_c01``, ``spare_r00_c02``): 0 route and 0 antenna violations, 0 open nets; hold from ``scan_en`` then -0.365, -0.302 and -0.268 ns at slow, typical and fast (16, 16 and 28 endpoints below 0), so about 0.63, 0.39 and 0.25 ns a group, less than the 1.13, 0.73 and 0.48 ns that Liberty gives a group alone at 10 fF a stage.

Part 3: four groups (commit c4922d4)
------------------------------------

The same ECO with four groups, on a copy of run 020's final database, run by hand with ``MISS_FILES`` from the list of part 2 (3 threads):

.. code-block:: text

   hold misses from scan_en: 2 -1.6296 ns at ...count_gray_half[0]$_DFF_PN0_/SCE (miss_slow); -0.7577 ns at ... (miss_fast)
   hold delay: group spare_r00_c01 at (616.8, 355.3) um, 100 um from the pad's output
   hold delay: group spare_r00_c02 at (786.7, 355.3) um, 152 um from the pad's output
   hold delay: group spare_r01_c01 at (616.8, 461.2) um, 206 um from the pad's output
   hold delay: group spare_r01_c02 at (786.7, 461.2) um, 258 um from the pad's output
   spare cells taken: 24
   nets routed again: 37
   antenna violations after the ECO route: 0

Then the ECO's extraction with the fatal open check (0 open nets) and its miss list with ``MISSES_FATAL=1``:

.. list-table:: Scan-enable tree after the ECO (flow's extraction)
   :header-rows: 1

   * - Corner
     - Hold from ``scan_en`` (before)
     - Worst slew at a scan-enable pin
     - Latest arrival (10 ns input delay included)
     - Misses
   * - slow
     - +0.770 ns (-1.630)
     - 1.776 ns
     - 19.944 ns (16.925)
     - 0, PASS
   * - typical
     - +0.397 ns (-1.073)
     - 1.109 ns
     - 16.502 ns
     - 0, PASS
   * - fast
     - +0.181 ns (-0.758)
     - 0.839 ns
     - 14.641 ns
     - 0, PASS

The tree then holds 1,241 cells (1,217 and 24 spare gates) and reaches all 8,332 scan-enable pins. The same miss list on run 020's own database failed with ``MISSES_FATAL=1`` (part 2), so the list is seen to fail on a bad input.

Sign-off on the ECO's database, ``signoff run signoff/prinia_tdc_eco.toml --only slack,electrical,frozen,antenna,equiv,structure,sdc,constrained,exceptions -D eco=... -D flow=...`` (3 cores):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  sdc          39 of 39 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40;
     logic, base_layers, pins, outline, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each

The worst slack of each mode and corner, port paths included, is that of run 020 (setup +0.046 ns at the slow corner in func and bist, +16.537 ns in shift and capture; hold +0.022 ns at typical); the scan-enable pins in capture have +21.850 / +24.509 / +25.988 ns of setup at slow / typical / fast.

Not done: the ECO's GDS, DRC, LVS, IR, the own checks and simulations on the ECO's database, and the rest of sign-off, which come with a whole ``make signoff`` of release 1.1. The four groups near the pad keep only their spare flop; our spare-distance check measures groups with any free cell (the standard-cell figure stays 132.3 um by that rule) and prints, without judging them, the distances to the nearest free cell of each taken kind, which grow in that corner of the core.
