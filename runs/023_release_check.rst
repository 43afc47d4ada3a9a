Run 023: release 1.1 in one pass from a clean checkout
======================================================

Run 023 repeats the release run of release 1.1 in one pass. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 614ae04 with an empty build folder, from 00:58:53 to 05:20:10 on 2026-12-28 (4 h 21 min), and ended without a failure (exit 0): the flow to the release 1.0 GDS, the ECO on its final database, the sign-off command on ``signoff/prinia_tdc_eco.toml``, and our own simulations, layout checks and broken inputs on the ECO's netlist and database. Run 022 had needed a second pass after a fix of the broken-input checks (commit 9d7e88d); 614ae04 holds that fix, the Liberty read-back check (0c38653), the ECO picture (6bb934a) and documents, and none of these changes an input of a flow, ECO or sign-off stage.

The figures are those of run 022, wherever both were read: the 28 figures that ``--record`` wrote to ``runs/signoff.csv`` are byte for byte those of run 022 (the file did not change), and the spare map, the floorplan picture and the picture of the ECO are byte for byte ``img/spares_022.png``, ``img/floorplan_020.png`` and ``img/eco_022.png``, so no new picture is committed. The verdict, the slack per mode and corner, the frozen figures, the miss list and the own checks below are therefore those of ``022_release.rst``, read again here from this run's reports.

Times
-----

The machine's stages ran slower than in run 022 (the ECO stage 3,397 s against 2,372 s with the same three antenna rounds; a CI run shared the first nine minutes, during synthesis and placement).

.. list-table::
   :header-rows: 1

   * - Part
     - Run 023
     - Run 022
   * - Synthesis; floorplan to placement; spares; clock tree
     - 47 s; 6 min 11 s; 2 s; 78 s
     - 39 s; 4 min 46 s; 3 s; 70 s
   * - Global route; detailed route; extraction
     - 411 s; 1,084 s; 19 s
     - 449 s; 1,006 s; 25 s
   * - ECO (62 antenna violations, three rounds to 0); open check; reroute; second check; report
     - 3,397 s; 47 s; 767 s; 34 s; 60 s
     - 2,372 s; 26 s; 576 s; 31 s; 59 s
   * - Setup ECO; open check; report; finish
     - 1,588 s; 37 s; 54 s; 8 s
     - 1,290 s; 22 s; 36 s; 5 s
   * - Flow to the release 1.0 GDS
     - 00:59 to 03:19 (2 h 20 min)
     - 1 h 50 min
   * - Release 1.1 ECO: extraction, miss list, ECO (its detailed route on 12 threads), extraction, miss list, GDS
     - 03:19 to 03:43 (23 min; ``6_1_eco`` 716 s)
     - 15 min 25 s (488 s)
   * - Sign-off
     - 03:43 to 05:07 (1 h 24 min; DRC 4,696 s, LVS 2,300 s, routing 1,468 s)
     - 1 h 18 min (DRC 3,872 s, LVS 1,991 s)
   * - Own checks and broken inputs
     - 05:07 to 05:20
     -

Sign-off
--------

``signoff run signoff/prinia_tdc_eco.toml --out build/signoff/prinia_tdc_eco --record`` (signoff 1.6d), called by ``make signoff``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       8 of 8 items passed, 328 s
   PASS  electrical   37 of 37 items passed, 192 s
   PASS  slack        84 of 84 items passed, 208 s
   OPEN  routing      5 of 6 items passed, 1468 s
           fail top_layer: 55 nets above Metal5: bist_done on TopMetal2 at 2557.000 105.000 um,
           bist_en on TopMetal2 at 2458.000 105.000 um, ... clk on TopMetal2 at 105.000 480.000 um ... [open: tool: ...]
   PASS  lvs          24 of 24 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 4696 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 356 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prinia_tdc (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The clone stood in a folder of its own, which holds no locked limits beside the checkout, so the lock check had nothing to compare and says so; the limits themselves are the project's copies, which the configuration includes, and ``signoff lock`` in the project's working tree passes (0 of 1 locked files missing or changed). Every other check has the outcome of run 022: 29 passed, among them frozen (cells added, removed, resized and moved 0; nets rerouted 40; logic, base layers, pins, outline and the four TopMetal layers 0 changes), electrical 37 of 37 with ``scan_en`` free in capture, slack 84 of 84, DRC with 0 violations, LVS 24 of 24 and faults 10 of 10. The routing check's ``top_layer`` item, the ``tool:`` row, was tried again and still counts the 55 bond-pad ports on TopMetal2 as nets above Metal5.

Worst slack per mode and corner, port paths included, slow / typical / fast (ns): setup func and bist +0.045802 / +1.485102 / +1.394331, shift +16.53655 / +16.484961 / +16.39434, capture +16.53655 / +16.484961 / +16.394331; hold func and bist +0.032216 / +0.022006 / +0.028135, shift and capture +0.032196 / +0.021959 / +0.028154 (capture fast +0.028135). Power 115.4 mW, IR drop 0.79% on VDD, 4,572,075.5 um of wire, 99,378 timed endpoints, 23 exceptions.

ECO and own checks
------------------

The ECO's log gives the same work as in run 022: no slew, capacitance or fanout miss before it; the hold delay of the 24 spare gates of ``spare_r00_c01``, ``spare_r00_c02``, ``spare_r01_c01`` and ``spare_r01_c02``, 100 to 258 um from the pad's output; 37 nets routed again; 0 route and 0 antenna violations. The miss list after the ECO (``MISSES_FATAL=1``) found 0 misses at every corner, hold from ``scan_en`` +0.1807 ns at the fast corner.

.. code-block:: text

   PASS: clock tree at slow, insertion 2.874 ns (limit 3.5), skew 0.656 ns (limit 0.8)
   PASS: clock tree at typ, insertion 1.943 ns (limit 3.5), skew 0.477 ns (limit 0.8)
   PASS: clock tree at fast, insertion 1.406 ns (limit 3.5), skew 0.376 ns (limit 0.8)
   duty cycle at the clk pin for which every window holds at every corner: 20.9% to 55.7%
   PASS: utilization 59.65%, 52.11% at floorplan against 52% +- 1 points
   PASS: current density at most 48.7% of the DC limit (VDD Metal1 0.44 um wide ...), limit 70%
   PASS: TM2.bR no space under 5.0 um beside lines wider than 5.0 um over 50.0 um
   PASS: spare distance over the standard-cell area 132.3 um at (520, 2706) um, limit 150 um
   PASS: every row gap outside the spare groups holds decap
   scan chains 2083 2083 2083 2083, scan flops 8332; BIST PASS; floorplan check passed

Each broken input failed its check, the miss list's too (fanout 18 against 8 on ``overloaded_scan_enable``).

After the run, ``make eco-image`` (50 shapes added and 92 removed, 24 taken cells drawn, the same picture as run 022's) and ``make eco-views`` ran in the run's folder at 614ae04; the views are those that go with the integration notes of release 1.1. The read-back check of the Liberty models failed the fast model's first write and passed its second:

.. code-block:: text

   PASS: build/eco/views/prinia_tdc_slow.lib: 265 tables, 705 entries, largest size 14.1656
   PASS: build/eco/views/prinia_tdc_typ.lib: 265 tables, 705 entries, largest size 9.80501
   FAIL: build/eco/views/prinia_tdc_fast.lib: 6 entries not finite or over 1000, first value INF
   writing the fast model again
   PASS: build/eco/views/prinia_tdc_fast.lib: 265 tables, 705 entries, largest size 9.85698

A trial in a scratch folder wrote the fast model three times with the ``out_clk`` generated clock deleted before the write: its ``out_clk`` arcs were then related to ``clk``, and the first write again had 6 entries of ``out_clk`` over the limit (4.5e36) while the second and third passed and were identical. The fault lies in the model writer, on the forwarded clock's arcs; its cause was not traced.

What was not checked
--------------------

- ``signoff run --release`` was not run, since the routing check's ``tool:`` item stays open.
- The stage databases were not compared with run 022's, whose folder was not kept; the comparison is of the figures and pictures above.
