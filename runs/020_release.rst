Run 020: release 1.0
====================

Run 020 is the release run of release 1.0. Its flow ran from an empty build folder in a clean clone of commit f092d65 (``make signoff-1.0 NUM_CORES=12 SIGNOFF_ARGS=--record``, from 14:01). It checks one change against run 019, in the setup ECO stage: after its sizing, the stage runs the ECO's electrical pass again on its own extracted route and buffers every net over or within 10% of a slew or capacitance limit (commit decc3e3), since run 019's sign-off had found three pins a few percent over their limits at the slow corner. The eight pending rows of those misses were withdrawn before the run (commit f092d65), so sign-off judges slew and capacitance with no row.

The first sign-off of the run did not finish: the kernel's out-of-memory killer stopped the sign-off command at 16:36, after 28 checks had passed (among them electrical 37 of 37 and slack 84 of 84), while a second sign-off of the release 1.1 configuration and an ECO trial ran beside it on the machine's 47 GB. ``make signoff-1.0`` then went on with our own checks, which passed, and stopped at the broken-input checks on a fault of the top-level ``Makefile``: ``eco/eco.mk`` was read before ``flow/checks.mk`` and named its broken copy under an empty ``OWN_DIR`` (``/tests/overloaded_scan_enable.odb``). The include order was fixed (commit 2cc1aa4), and the whole of ``make signoff-1.0 NUM_CORES=12 SIGNOFF_ARGS=--record`` ran again at 2cc1aa4 in a clean clone, on a copy of run 020's flow folder, from 17:17, alone on the machine. The flow's stamps matched, so make rewrote only the GDS (the clone is newer than ``flow/density_fill.py``); every figure below comes from that second sign-off unless the first is named.

Flow
----

The stages up to global route gave the same databases as run 019, byte for byte (``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` compared), as expected at the same inputs and thread count; see ``019_release.rst`` for their results.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan to placement, spares, clock tree
     - 43 s, 5 min 15 s, 3 s, 84 s
     - as run 019
   * - Global route, detailed route, extraction
     - 486 s, 951 s, 17 s
     - as run 019
   * - ECO, open check, reroute, second check, report
     - 2,859 s, 31 s, 640 s, 32 s, 63 s
     - as run 019: ``clock_trunk_0_clock`` open after the ECO route and routed again; setup -0.371 ns, hold +0.028 ns before the setup ECO
   * - Setup ECO (``flow/setup_eco.tcl``), open check, report
     - 1,464 s, 33 s, 57 s
     - 6 cells resized or moved for setup, then the electrical pass on the extracted route: 4 buffers, at SRAM 4 ``A_DIN[18]`` (slew), FIFO 1's ``write_word[18]`` register output, SRAM 0 ``B_DOUT[21]`` and ``fanout28695`` of the scan-enable tree (capacitance); 17 nets routed again, 1 antenna violation, one round to 0; 0 open nets; setup +0.046 ns, hold +0.028 ns in the flow's view
   * - Finish, GDS
     - 8 s, about 6 min
     - GDS at 16:05

Flow to GDS: 14:01 to 16:05 (2 h 04 min), 16 minutes more than run 019, all in the setup ECO stage's electrical pass and its route.

On the setup ECO's database, before the GDS, ``signoff run --only electrical,slack -D stage=5_5_setup`` passed: electrical 37 of 37, slack 84 of 84 (setup +0.045802 ns, hold +0.021959 ns), the same as the trial on run 019's database.

Sign-off
--------

``signoff run signoff/prinia_tdc.toml --out build/signoff/prinia_tdc --record``, called by ``make signoff-1.0`` at commit 2cc1aa4 (signoff 1.6d), from 17:23 to 18:32.

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2013 s
   OPEN  routing      5 of 6 items passed, 1153 s
           fail top_layer: 55 nets above Metal5: bist_done on TopMetal2 at 2557.000 105.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3793 s
   PASS  faults       10 of 10 items passed, 262 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prinia_tdc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The 29 checks that passed: lock, design, size, bench (16 of 16), structure, antenna, placement, equiv, parasitics, crossings, electrical (37 of 37), slack (84 of 84), corners, coverage, macros, clocks (26 of 26), exceptions, constrained, sdc, grid, gatesim (24 of 24), power, mutants, rtl, ir, lvs (24 of 24), drc (3 of 3, 0 violations), goals and faults (10 of 10). The only open item is the routing check's ``top_layer``, the ``tool:`` row of ``signoff/pending``: tried again here, it still counts the 55 signal ports, whose bond pads lie on TopMetal2, as nets above Metal5. ``--record`` renewed ``runs/signoff.csv`` (the record check then writes and compares nothing).

The verdict is SIGNOFF OPEN and not SIGNOFF PASS: every check passed except that one item, which the project holds to be a fault of the check for a padded chip, and the floorplan check's signal-layer item, run by ``make signoff-1.0`` on the same database, stands in for it and passed. ``signoff run --release`` allows no open item and was not run.

.. list-table:: Worst slack per mode and corner in sign-off's slack items, port paths included (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - +0.046 / +1.485 / +1.394
     - +0.032 / +0.022 / +0.028
   * - shift, capture
     - +16.537 / +16.485 / +16.394
     - +0.032 / +0.022 / +0.028

The worst setup path at the slow corner runs from ``bist_hold`` of the memory test into FIFO 5's write pointer (the path that the setup ECO repaired in run 019), 0.059 ns less than in run 019; the setup ECO stage's own view read the same +0.046 ns after its electrical pass and route, and the cause of the difference was not traced further. Hold is the same as in run 019 (SRAM 4 ``A_DIN[2]``). Figures of the record: power 115.4 mW, wire 4.5715 m, cell area 1,179,800 um2, die 9,364,700 um2, 56,601 synthesized cells, 91,046 timed endpoints.

Own checks
----------

Run by ``make signoff-1.0`` on the final database, with sign-off's parasitics and grid currents of the second sign-off. Every check passed, with the same figures as run 019, since the clock tree and the cells it reads are the same:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 020
   * - Clock tree, insertion / skew, slow / typical / fast
     - 2.872 / 0.656, 1.942 / 0.477, 1.405 / 0.376 ns
   * - Count-copy windows, smallest margin at slow / typical / fast
     - 0.575 / 0.696 / 0.325 ns
   * - Half periods at the banks (tap-0 high / low), slow
     - 6.095 to 6.144 / 3.856 to 3.905 ns
   * - Duty cycle at the ``clk`` pin for which every window holds, every corner
     - 20.9% to 55.7%
   * - Utilization
     - 59.65% (52.11% at floorplan)
   * - Current density
     - 48.7% of the DC limit (VDD Metal1 rail)
   * - TM2.bR, decap in every row gap
     - pass
   * - Spare distance over the standard-cell area (no spare taken)
     - 132.3 um
   * - Scan shift, four-state reset, BIST on the final netlist; floorplan check
     - pass
   * - Broken inputs (``make own-layout-checks-fail``)
     - each check fails its broken input

The floorplan and unit pictures (``img/floorplan_020.png``, ``img/units_020.png``) were written by ``make signoff-1.0`` in the run's folder.

.. image:: img/floorplan_020.png
   :width: 600

What was not checked
--------------------

- ``signoff run --release``, which allows no open item, was not run, because the routing check's ``tool:`` item stays open.
- Netlist simulations run at zero delay with a delay on each flop output, not with an SDF (README, Open items).
- The scan-enable tree, which every mode of release 1.0 holds constant; release 1.1 judges it (``021_eco_hold_trial.rst``).

