Run 022: release 1.1
====================

Run 022 is the release run of release 1.1, the metal-only ECO of the scan-enable tree on the spare cells. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 0b5e6ac with an empty build folder, from 19:21: the flow to the release 1.0 GDS, the ECO on its final database in ``build/eco``, the sign-off command on ``signoff/prinia_tdc_eco.toml``, and our own simulations and layout checks on the ECO's netlist and database.

The sign-off command gave SIGNOFF OPEN with only the routing check's ``top_layer`` item open, as in release 1.0, and every own check passed; but ``make signoff`` failed at its last step, the broken-input checks: the current-density case copies the grid currents of the checked run, and the top-level ``Makefile`` called it without the run's folder, so it looked for the release 1.0 sign-off folder (``build/signoff/prinia_tdc/ir``), which a release 1.1 run does not make. Commit 9d7e88d gives the broken-input checks the checked release's database and sign-off folder. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran again at 9d7e88d in the same folder from 22:56 to 00:31 and ended without a failure: the flow's and the ECO's stamps matched, so make only renewed the links of the final files, and the sign-off command (22:56 to 00:25), the simulations and every own check with its broken input ran again in full. The figures below come from that second pass unless the first is named; they agree wherever both were read.

Flow (release 1.0 database)
---------------------------

The flow's inputs are those of release 1.0 (after f092d65 no file under ``rtl/``, ``tb/``, ``sim/``, ``constraints/``, ``flow/`` or ``signoff/`` changed except the text of ``signoff/pending``). Every stage database up to detailed routing (``5_2_route.odb``) is byte for byte that of run 020. From the ECO stage on the database files differ in a few hundred bytes (278 in ``5_3_eco_placed.odb``), while every stage log is the same line for line apart from times and memory, and the DEF written from ``6_final.odb`` is the same as run 020's; so the design is that of release 1.0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 022
     - Run 020
   * - Synthesis; floorplan to placement; spares; clock tree
     - 39 s; 4 min 46 s; 3 s; 70 s
     - 43 s; 5 min 15 s; 3 s; 84 s
   * - Global route; detailed route; extraction
     - 449 s; 1,006 s; 25 s
     - 486 s; 951 s; 17 s
   * - ECO; open check; reroute; second check; report
     - 2,372 s; 26 s; 576 s; 31 s; 59 s
     - 2,859 s; 31 s; 640 s; 32 s; 63 s
   * - Setup ECO; open check; report
     - 1,290 s; 22 s; 36 s
     - 1,464 s; 33 s; 57 s
   * - Finish; GDS
     - 5 s; 5 min 15 s
     - 8 s; about 6 min
   * - Flow to GDS
     - 19:21 to 21:11 (1 h 50 min)
     - 2 h 04 min

ECO of release 1.1
------------------

From 21:11 to 21:26 (15 min 25 s): extraction of the 1.0 final database (22 s), the miss list at every corner, the ECO (``eco/scan_enable.tcl``, 488 s with its detailed route on 12 threads), extraction with the fatal open check (21 s, 0 open nets), the miss list again with ``MISSES_FATAL=1``, and the GDS (about 5 min).

Miss list before the ECO (``build/eco/reports/6_final_misses_*``, the flow's extraction, capture mode with ``scan_en`` free):

.. code-block:: text

   tree: 1217 buffers, inverters and tied gates, 1218 nets; scan-enable pins reached 8332 of 8332
   slow: hold u_core.u_time_base.count_gray_half[0]$_DFF_PN0_/SCE -1.6296 ns (2344 endpoints below 0)
   typ:  hold u_core.u_time_base.count_gray_half[0]$_DFF_PN0_/SCE -1.0735 ns (3888 endpoints below 0)
   fast: hold u_core.u_time_base.count_gray_half[0]$_DFF_PN0_/SCE -0.7577 ns (4988 endpoints below 0)
   no pin of the tree over a slew, capacitance or fanout limit at any corner

The ECO (``build/eco/logs/6_1_eco.log``):

.. code-block:: text

   nets with a miss: 0
   hold misses from scan_en: 3 (slow, typ, fast; worst -1.6296 ns)
   hold delay: group spare_r00_c01 at (616.8, 355.3) um, 100 um from the pad's output
   hold delay: group spare_r00_c02 at (786.7, 355.3) um, 152 um from the pad's output
   hold delay: group spare_r01_c01 at (616.8, 461.2) um, 206 um from the pad's output
   hold delay: group spare_r01_c02 at (786.7, 461.2) um, 258 um from the pad's output
   spare cells taken: 24 (mux2_1, inv_2, nand2_1, nor2_1, a21oi_1 and buf_2 of each group)
   nets routed again: 37 (scan_en_core, scan_en_hold_1 to scan_en_hold_24, and the tie nets
     spare_rNN_cMM_low0, _low1 and _high of the four groups)
   detailed route: 0 violations; antenna violations after the ECO route: 0

The ECO's database has the same DEF as that of the trial of run 021 part 3 (made with 3 threads), so its figures agree with that trial. Sign-off's frozen check counts 40 nets rerouted: the 37 that the ECO edited, and three that its incremental detailed route changed around the new wires, ``clock_trunk_0_clock``, ``clock_branch_5_clock`` and the signal net ``net544`` (a comparison of the NETS sections of the two databases' DEF files). None is open after the ECO; the clock tree's insertion at the slow corner reads 2.874 ns against run 020's 2.872 ns, and the worst clock-pin slew at typical 67.3 ps against 66.8 ps.

.. list-table:: Scan-enable tree before and after the ECO (the flow's extraction; ``make eco-margins`` for slew and capacitance against their limits)
   :header-rows: 1

   * - Corner
     - Hold from ``scan_en``, before / after
     - Worst slew in the tree, before / after (limit)
     - Worst capacitance in the tree, before / after (limit)
     - Latest arrival at a scan-enable pin, before / after
     - Misses after
   * - slow
     - -1.630 / +0.770 ns
     - 1.776 / 1.776 ns at FIFO 0's ``active_q`` SCE (2.507 ns, 70.8%)
     - 0.528 / 0.528 pF at ``fanout28699/X`` (0.600 pF, 88.1%)
     - 16.925 / 19.944 ns
     - 0
   * - typical
     - -1.073 / +0.397 ns
     - 1.109 / 1.109 ns (44.2%)
     - 0.480 / 0.480 pF (80.0%)
     - 14.665 / 16.502 ns
     - 0
   * - fast
     - -0.758 / +0.181 ns
     - 0.893 / 0.893 ns at ``gain27188/A`` (35.6%)
     - 0.436 / 0.436 pF at ``fanout28686/X`` (72.7%)
     - 13.453 / 14.641 ns
     - 0

The latest arrival counts from the ``clk`` edge at the pin and includes the tester's 10 ns input delay; sign-off's setup items from ``scan_en`` into the scan-enable pins leave 21.85 ns or more at every corner (below). The slew and capacitance figures are the same before and after, since the delay sits between the pad and the tree's first buffer, whose input net keeps its load. After the ECO the tree holds 1,241 cells (1,217 and the 24 spare gates) on 1,242 nets.

Sign-off
--------

``signoff run signoff/prinia_tdc_eco.toml --out build/signoff/prinia_tdc_eco --record``, called by ``make signoff`` (signoff 1.6d). First pass at 0b5e6ac from 21:26 to 22:44; second pass at 9d7e88d from 22:56 to 00:25, with the same verdict and items (DRC 4,982 s and LVS 2,670 s there, while the views, the margin report and a CI run shared the machine).

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 55 nets above Metal5: bist_done on TopMetal2 at 2557.000 105.000 um, ... [open: tool: ...]
   PASS  lvs          24 of 24 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 3872 s
   PASS  goals        6 of 6 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prinia_tdc (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

(Times of the first pass.) The 30 checks that passed: lock, design, size, bench (16 of 16), structure, placement, antenna, equiv, parasitics (63,042 loaded nets whole at every corner), electrical (37 of 37), slack (84 of 84), corners, coverage (100% of lines, 98.1% of branches), crossings, grid, frozen (8 of 8), macros, constrained, clocks (26 of 26; clock-pin slew 67.3 ps at most at typical, 0 of 8,484 pins over), exceptions, sdc, mutants (26 of 30, control 19 of 20), gatesim (24 of 24), power (115.4 mW), rtl, ir (0.79% on VDD, 0.58% on VSS), lvs (24 of 24; 263,129 instances, 65,442 nets, 59 ports), drc (0 violations of 863 rules and density), goals (6 of 6) and faults (10 of 10). The open item is the routing check's ``top_layer``, the ``tool:`` row that release 1.0 carried (55 bond-pad ports on TopMetal2 counted as nets above Metal5); the floorplan check's signal-layer item stands in for it and passed on the ECO's database. ``signoff run --release`` allows no open item and was not run.

Frozen figures (the metal-only change against the release 1.0 final database): cells added 0, removed 0, resized 0, moved 0; nets rerouted 40; logic, base layers, pins, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2: 0 changes each. The goals of the ECO configuration (cells added, removed, resized and moved at most 0) pass.

.. list-table:: Worst slack per mode and corner in sign-off's slack items, port paths included (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - +0.046 / +1.485 / +1.394
     - +0.032 / +0.022 / +0.028
   * - shift
     - +16.537 / +16.485 / +16.394
     - +0.032 / +0.022 / +0.028
   * - capture (``scan_en`` free)
     - +16.537 / +16.485 / +16.394; register setup from ``scan_en`` into the scan-enable pins +21.850 / +24.509 / +25.988
     - +0.032 / +0.022 / +0.028; hold from ``scan_en`` +0.770 / +0.397 / +0.181 (miss list)

In capture the worst hold item is that of every mode (FIFO 4's write register into SRAM 4 ``A_DIN[2]``); hold from ``scan_en``, which failed there by up to 1.630 ns on the release 1.0 database (run 021 part 1), is no longer the worst path. Setup and hold of func, shift and bist are those of release 1.0, as the ECO touched only the scan-enable tree's first net. Figures of the record against run 020's: 23 timing exceptions (24: the ECO's capture mode sets no case on ``scan_en``), 99,378 timed endpoints (91,046: the 8,332 scan-enable pins), wire 4.5721 m (4.5715 m), power 115.4 mW.

Own checks
----------

Run by ``make signoff`` on the ECO's database and netlist, with sign-off's parasitics and grid currents of the same pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 022 (ECO database)
   * - Clock tree, insertion / skew, slow / typical / fast
     - 2.874 / 0.656, 1.943 / 0.477, 1.406 / 0.376 ns
   * - Count-copy windows, smallest margin at slow / typical / fast
     - 0.575 / 0.696 / 0.325 ns (as run 020); duty cycle at the ``clk`` pin for which every window holds, every corner: 20.9% to 55.7%
   * - Utilization
     - 59.65% (52.11% at floorplan)
   * - Current density
     - 48.7% of the DC limit (VDD Metal1 rail)
   * - TM2.bR, decap in every row gap
     - pass
   * - Spare distance over the standard-cell area, without the 24 taken cells
     - 132.3 um (152 of 152 groups keep a free cell); nearest free cell of each taken kind within 261.7 to 263.2 um of every standard-cell point, worst at about (700, 410) um beside the four taken groups (printed, not judged)
   * - Scan shift, four-state reset, BIST on the ECO's netlist; floorplan check on its database
     - pass
   * - Broken inputs (``make own-layout-checks-fail``), from the ECO's database
     - each check fails its broken input, the miss list too (second pass)

The hand-off views of release 1.1 were built by ``make eco-views`` in the run's folder from the ECO's database. Its first call, at 9d7e88d during the second pass, wrote the fast Liberty model with the falling-edge ``cell_rise`` table of ``out_clk`` at 6.2e25 ns in every entry, where a write of the same model from the same layout on a copy read -9.857 ns; the slow and typical models were identical to those of the copy. Commit 0c38653 reads every model back (``flow/check_lib.py``: each table entry finite and at most 1000 in size; ``tests/cases/garbage_model.lib`` fails it) and writes a failing model once more. ``make eco-views`` then ran again at 6bb934a in the run's folder: all three models passed the check at their first write (largest entries 14.17, 9.81 and 9.86).

``make eco-image`` (6bb934a) drew the ECO against the release 1.0 database: 50 shapes added and 92 removed on Metal1 to Metal5 and the vias, in a box from (368.0, 319.8) to (1482.9, 2620.2) um, which reaches up to the clock nets that the route changed; the picture shows the window of the four groups and the tree's first buffer, from (520, 250) to (1220, 600) um: new wires in red, removed ones in blue (the pad's old route to the tree's first buffer), taken spare gates in orange.

.. image:: img/eco_022.png
   :width: 700

The spare map of the ECO's database (``img/spares_022.png``) marks the 24 taken cells in the four groups at the bottom left of the core (indices 2, 3, 16 and 17).

What was not checked
--------------------

- ``signoff run --release``, which allows no open item, was not run, because the routing check's ``tool:`` item stays open.
- The netlist simulations run at zero delay with a delay on each flop output, not with an SDF (README, Open items).
- The slew and capacitance figures of the tree table come from the flow's extraction (nominal OpenRCX with the capacitance scaled by 1.12 and 0.88), not from sign-off's SPEF; sign-off's electrical check judged the same tree with its own parasitics and found no pin over a limit.
