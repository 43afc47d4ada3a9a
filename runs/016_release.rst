Run 016: release 1.0
====================

Run 016 is the release run of commit a39eb3d, the candidate for release 1.0. It did not make the release: sign-off ends in SIGNOFF OPEN with only its ``tool:`` item open, but our own clock-tree check finds a skew of 0.953 ns at the slow corner against 0.8 ns, so ``make signoff`` fails. It checks two changes against run 015, each found by a measurement that run 015 did not make:

- ``time_base`` and both count copies are clocked from tap 1 of the line instead of tap 2 (commit 6ae9587). The new own check ``make count-windows`` measured, on the tree database of the tap-2 design with placement parasitics, a second half period of 3.83 ns at the banks at the slow corner (the clock pad delays the falling edge about 1.15 ns more than the rising one), and ``count_gray_half`` settling 0.415 ns after the end of its window there, with the bank flop's 0.43 ns setup at its pin's slew. The same database with ``time_base`` moved to tap 1 left +0.652 ns there and +0.406 ns after the start of the half at the fast corner (design review DR-21).
- A setup ECO stage after the ECO's route (``flow/setup_eco.tcl``, commit a39eb3d). The first sign-off of this run read -0.059 ns of setup at the slow corner in func and bist, on ``bist_hold`` of the memory test into ``level_odd`` of FIFO 4, 2 endpoints. The ECO had repaired to +0.2 ns in its own view, but its new buffers have no parasitics there (EST-0027), and its route ended below. The new stage sees every net extracted and only resizes cells and swaps pins, so it makes no new net.

The run was made in two parts on one build folder:

1. ``make final NUM_CORES=12`` in a clean clone of commit 6ae9587 with an empty build folder, 04:07 to 05:30 (1 h 23 min), then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in that clone moved to commit 01e0ad3 (no flow input changed, so make only renewed the links). Its sign-off failed only in slack, on the two endpoints above, and was stopped after 37 minutes: 24 checks had passed, routing was open only on its ``tool:`` item, and drc, lvs, faults, goals and record had not finished.
2. The flow folder was copied to a new folder, and in a clean clone of commit a39eb3d ``make final NUM_CORES=12`` ran only the new stage, its open check and report, finish and the GDS (05:41 to 06:08); then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in that clone ran the whole sign-off command and our own checks (make found the flow complete and did nothing more there). The figures below are from this part.

``--record`` renewed ``runs/signoff.csv``, because moving the tap changes every layout figure of run 015.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 33 s
     - 56,601 cells
   * - Floorplan to placement
     - 5 min
     - 52.11% utilization on the frozen core
   * - Clock tree
     - 77 s
     - 488 hold buffers
   * - Global route
     - 8 min
     - no overflow; setup +0.004 ns after its repair in the flow's two-corner view; 288 diodes
   * - Detailed route
     - 17 min
     - 0 violations; 4,541 mm of wire
   * - ECO (``flow/eco.tcl``)
     - 33 min
     - before: setup -0.776 ns, hold -0.121 ns on the extracted wires; 40 electrical buffers, 34 cells upsized and 4 pin swaps for setup, 219 hold buffers (func) and 858 (shift), 29 more electrical buffers; 1,262 cells new, resized or moved, 2,477 nets; 60 antenna violations, two rounds to 0
   * - Open check, reroute, second check
     - 32 s, 10 min, 28 s
     - ``clock_trunk_0_clock``, ``clock_trunk_2_clock`` and ``clock_branch_0_clock`` open after the ECO route (as in runs 010 to 015); routed again; 0 open nets after it
   * - ECO report
     - 49 s
     - setup -0.059 ns, hold +0.104 ns
   * - Setup ECO (``flow/setup_eco.tcl``), open check, report
     - 16 min, 33 s, 55 s
     - 1 cell upsized and 2 pin swaps, 6 nets routed again, 0 route violations, 0 antenna violations, 0 open nets; setup +0.184 ns, hold +0.104 ns
   * - Finish, GDS
     - 8 s, 9 min
     - 64,818 placed standard cells (1,177,580 um2)

The setup ECO's detailed route takes most of its 16 minutes on pin access over the whole design, for 6 nets.

.. image:: img/floorplan_016.png
   :width: 600

Sign-off
--------

``signoff run signoff/prinia_tdc.toml --out build/signoff/prinia_tdc --record``, called by ``make signoff`` at commit a39eb3d (signoff 1.6d), every check in one run.

Result: **SIGNOFF OPEN**, 29 passed; open: routing, only its ``tool:`` item top_layer (the 55 ports on their bond pads on TopMetal2, as in runs 008 to 015); not applicable: frozen, rebuilt, levels, and record (the run wrote its figures to ``runs/signoff.csv`` and did not compare them). Times: drc 4,110 s, lvs 2,019 s, routing 1,118 s, ir 942 s, rtl 656 s, mutants 626 s, power 604 s, the rest under 10 min.

.. list-table:: Worst slack per mode and corner, every path group and the ports included (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - +0.184 / +1.494 / +1.393
     - +0.341 / +0.230 / +0.104
   * - shift, capture
     - +16.559 / +16.494 / +16.393
     - +0.341 / +0.202 / +0.098

- Setup: the slow figure is a merger register path (``now_q[0]`` into a head word); at typical and fast the worst path is ``out_data[14]`` to its pin, and in shift and capture it is the output port at the 40 ns scan clock. TNS 0 everywhere.
- Hold: the worst is +0.098 ns at the fast corner in shift, a bank toggle into its synchronizer.
- Electrical: 0 slew, 0 capacitance and 0 fanout misses at every corner in every mode (``scan_en``, ``test_mode`` and ``bist_en`` held, as in every mode file).
- Clocks: clock-pin slew at most 67.9 ps at typical (limit 150 ps), 0 of 8,484 pins over. Port skew 0.323 ns on the output port at the slow corner in func (at most 0.5), 0.872 ns on ``spi_sck`` (at most 3).
- Parasitics: every one of 62,995 loaded nets extracted whole at each corner. Routing: 0 of 63,306 signal nets open, no short, no rule miss. LVS: 24 of 24 items. DRC: 863 KLayout rules and density, 0 violations; 0 database shapes missing from the GDS and 0 cells differing; the kit's cells are black boxes.
- Power on the workload 115.46 mW (clock network 39.6 mW, pad cells 43.8 mW, leakage 0.15 mW); static IR drop 0.79% on VDD (9.48 mV) and 0.58% on VSS (6.98 mV), limit 1.6%.
- Cells: 56,601 synthesized; 43,079 without buffers and ties; 65,241 placed. Die 9,364,699 um2 (goal 9,365,000); utilization 59.65% final. Coverage 100% of lines and 98.1% of branches; mutants 26 of 30 (19 of 20 in control); faults 10 of 10.

Own checks and simulations of ``make signoff``, on the final netlist and database with sign-off's SPEF and grid currents:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow / typical / fast
     - insertion 3.177 / 2.185 / 1.594 ns, skew **0.953** / 0.743 / 0.594 ns: **fails at the slow corner** (limit 0.8 ns; run 015: 0.736 ns)
   * - Count-copy windows at the 33 capture banks
     - half periods at slow 6.10 to 6.14 ns (tap 0 high) and 3.86 to 3.90 ns, typical 5.98 to 6.01 and 3.99 to 4.02 ns, fast 5.87 to 5.88 and 4.12 to 4.13 ns; smallest margins 0.333 ns (count_gray after its half starts, fast, channel 13 trailing) and 0.551 ns (count_gray_half before its half ends, slow, channel 3 trailing); duty cycle at the ``clk`` pin 21.7% to 55.5%; pass
   * - Utilization
     - 59.65% final, 52.11% at floorplan
   * - Current density
     - 48.9% of the DC limit on a 0.44 um Metal1 rail of VDD, 0 of 2,741,357 segments unmatched (PASS; run 015: 52.2% on VSS)
   * - TM2.bR, decap, spare distance
     - pass; 132.3 um over the cells, 467.5 um over the whole core (pending row); 152 spare groups, each with every spare kind
   * - Scan shift at 25 MHz (four chains of 2,083 flops, traced and simulated), four-state reset (RTL and netlist), BIST on the netlist (10,254 cycles)
     - pass; stuck and swapped scan inputs, ``bist_done`` without reset and the stuck SRAM cell each fail as expected
   * - Falling edge to SRAM write, half-wrap assertion
     - pass (650 writes, every SRAM pair at eight fall phases, worst 70.000 ns against 78 ns); the broken copy trips the assertion
   * - Each layout check on its broken input
     - far clock buffer (5.420 ns, 2.807 ns skew), ``time_base`` on tap 7 (count_gray_half 5.647 ns late), clock-path slew limit (44 pins), high current (178.6%), narrow TopMetal2, missing spares (182.1 um) and missing decap each fail as expected
   * - Floorplan check on the final database
     - pass (62,995 signal nets with wires read for their layers, none on TopMetal1 or TopMetal2): the stand-in for the routing check's top_layer item
   * - Spare map and pictures
     - written

``make signoff`` at commit a39eb3d ended with exit status 2 after 1 h 24 min, peak memory 11.7 GB, on one failed part: ``own-layout-checks`` (the clock tree's skew at the slow corner). Every other part passed.

.. image:: img/units_016.png
   :width: 600

Differences from run 015
------------------------

The tap move and the setup ECO changed the layout, so no figure of run 015 carries over exactly. Setup at the slow corner rose from +0.041 to +0.184 ns, hold at the fast corner from +0.072 to +0.098 ns in shift and capture and +0.104 ns in func and bist, and the static drop on VDD from 0.738% to 0.79%. Power rose from 115.20 to 115.46 mW and the placed cells from 65,213 to 65,241. The own clock-tree check's skew at the slow corner rose from 0.736 to 0.953 ns, over its limit: the tap move changed the placement, and with it the tree.

Clock-tree skew
---------------

::

   latest 3.177 ns at u_core.fifo_gen[4].u_fifo_pair.write_pointer_even_q[3]$_DFFE_PN0P_/CLK
   earliest 2.224 ns at spare_r08_c13_dfrbpq_1/CLK
   FAIL: clock tree at slow, insertion 3.177 ns (limit 3.5), skew 0.953 ns (limit 0.8)

1,101 of the 7,036 ``clk`` sinks arrive before 2.40 ns and 40 after 3.0 ns. The late ones hang on thirteen leaf nets of one part of the tree (leaves 1, 4, 32 to 37 and 369 to 380 of ``clock_trunk_3``). On the latest path ``clkbuf_8_19__f_clock_trunk_3_clock`` at (1654, 873) um drives five leaf buffers over 0.53 pF of wire, two beside it and three (leaves 371, 378 and 379) about 1 mm north at y = 1811 to 1871 um, and the leaf stage ``clkbuf_leaf_378`` takes 0.68 ns, while the earliest functional sinks (the output-port flops) sit directly on a level-8 net. Sign-off's setup and hold pass with this tree, so the miss is one of the plan's skew budget. It was not repaired in this run.

Not done
--------

- The clock-tree skew at the slow corner: the tree must be rebuilt or repaired and the whole ``make signoff`` run again before release 1.0.
- ``signoff run --release``: the routing check's ``tool:`` item stays open.
- Run 016 is not one uninterrupted command: its first sign-off was stopped on the setup miss, and the fixed flow was finished on a copy of the same folder, as described above.
