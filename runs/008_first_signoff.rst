Run 008: first complete sign-off of a final GDS
===============================================

The flow of commit d6ff79c (SRAM rows 2 and 3 one row apart, routed database saved before the antenna round, front-end fill clear of the seal ring) was run from the synthesized netlist of run 007 in an empty folder at eight threads, to the final GDS with pad ring, seal ring and fill. ``signoff run signoff/prinia_tdc.toml -D flow=build/r9 --record`` then ran every check on it. The sign-off read the constraints of commit 6ec95f2, in which the port budgets count from the clock pin; the layout itself was built and repaired with the earlier budgets, from the mean register clock arrival.

.. image:: img/final_008.png
   :width: 600

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan to global route
     - 18 min
     - 51.92% utilization at floorplan (cells and SRAMs over the core); 56,553 cells placed; 410 hold buffers after the tree; no overflow at global route (17.01% of Metal2 to Metal5 used); 153,458 decap_8 and 13,596 decap_4 in the row gaps
   * - Detailed route
     - 91 min (on a shared machine)
     - 0 violations after 7 passes (16,325 after the first); 4.40 m of wire, 431,463 vias; 12 nets broke an antenna rule, one round placed 19 diodes and routing was repaired to 0 violations and 0 antenna violations
   * - Finish and GDS
     - 12 min 43 s
     - 61,740 cells of LEF class CORE (logic, ties, spares, repair and clock buffers; decap, fill and diodes are of other classes); density fill (Activ 0.460 mm2, Metal5 1.806 mm2, TopMetal2 1.326 mm2 of fill)
   * - Hand-off views
     - 6 min
     - abstract LEF, Liberty timing models at the slow, typical and fast corners (one session each), SPEF, the SDC of the four modes, the LVS netlist and CDL

Sign-off
--------

SIGNOFF FAIL, 24 checks passed, five failed, five not applicable (frozen, rebuilt, levels, faults, and record, whose figures this run wrote to runs/signoff.csv). From the log:

::

   PASS  lock, design, size, bench (16 of 16; 47 s), structure, antenna, placement,
         coverage (lines 100%, branches 98.3%), equiv (6 of 6), crossings (18 of 18),
         parasitics, corners, grid, constrained, exceptions, sdc (39 of 39), macros,
         gatesim (24 of 24), power (115.17 mW), mutants (86.7% all, 95.0% control),
         rtl, ir (0.744%, 8.9 mV), lvs (24 of 24), goals
   FAIL  slack        66 of 84: setup -1.8256 ns (func and bist, slow), hold -1.9704 ns
                      (shift and capture, slow, spi_mosi), -1.8047 ns (func and bist, slow,
                      out_ready), removal -0.45345 ns (spi_cs_n, shift and capture, slow);
                      setup at typical +1.445 ns and fast +1.360 ns
   FAIL  electrical   21 of 37: capacitance at every corner (116, 63 and 25 pins), slew at
                      the slow corner (26 pins), worst place18847/X 440.7 fF (limit 300)
   FAIL  clocks       22 of 26: clock-pin slew 191.57 ps at typical on 9 spare flops
   FAIL  routing      5 of 6: top_layer, 55 ports on the bond pads' TopMetal2; the router's
                      checker found no violation, and there is no open or short
   FAIL  drc          3 of 7: GFil.j 52,410, M2.j 1, M2Fil.h 12, M3Fil.h 1; the GDS holds
                      every cell and wire of the database; 1,354 Pad.fR markers where bond
                      pads meet their I/O cells are not counted
   SIGNOFF FAIL prinia_tdc (not signed off): 24 passed; failed: routing, drc, slack,
                      clocks, electrical

The whole run took 2 hours 18 minutes (17:33 to 19:51), of which drc took 2 hours 17 minutes alongside the rest. Other figures: 62,092 placed instances, 58.53% utilization, 4.40 m of wire and 431,463 vias; register clock arrival 2.47 ns at the slow corner (mean), 1.62 ns typical, 1.14 ns fast.

Every failed item is now a row of signoff/pending; the run was judged before those rows were written.

Own scripts on this layout
--------------------------

Run with the final netlist and database of this run, and the parasitics and grid currents of its sign-off:

::

   scan shift      SCAN PASS: four chains of 2,083 flops shift a pattern unchanged
                   (634, 411, 205 and 47 repair buffers on the chains)
   reset-x         RESET-X PASS on the RTL and on the final netlist: 0 unknown samples in 1,500 cycles
   bist            BIST PASS: bist_done after 10,254 cycles, bist_fail 0
   clock tree      insertion / skew: slow 3.058 / 0.833 ns (FAIL, skew over 0.8 ns),
                   typical 2.051 / 0.605 ns, fast 1.482 / 0.480 ns
   clock-pin slew  nothing to judge: the SDC sets no clock-path slew limit (worst 0.663 ns slow,
                   at a leaf buffer input)
   utilization     58.53% final, 51.92% at floorplan (52% +- 1 point)
   current density FAIL: at most 93.6% of the DC limit at 125 C (VDD, Metal1 0.16 um wide at
                   (1530.91, 2627.80) um), limit 70%
   TM2.bR          PASS
   spare distance  132.0 um over the standard-cell area (limit 150 um); 467.5 um over the whole
                   core, inside an SRAM
   decap gaps      PASS: every row gap outside the spare groups holds decap

Each of them failed on its broken input (stuck scan input, swapped scan inputs, bist_done without reset, stuck SRAM cell, far clock buffer, clock-path slew limit, high current, narrow TopMetal2 spacing, missing spares, missing decap).

Causes, read from the reports
-----------------------------

- Setup and electrical: the merger's broadcast nets, as in run 007 (``sg13g2_buf_1`` placement buffers driving up to 441 fF of routed wire). Worst path ``group_gen[0].u_group.group_time[10]`` to ``final_payload_q[10]``.
- Hold and removal: the input ports, whose budgets now count from the clock pin (``out_ready`` -1.80 ns, ``spi_mosi`` -1.97 ns, ``spi_cs_n`` removal -0.45 ns at the slow corner); the time-base scan inputs; SRAM data inputs of FIFO 5 by up to 0.24 ns at the fast corner.
- Clock-pin slew at typical: 9 spare flops on a level-8 tree net whose buffer stands 0.7 to 1.0 mm away.
- Routing top layer: the 55 signal ports stand on the bond pads' TopMetal2.
- DRC: all of it is fill. GatPoly strips and Activ squares lay on unrelated grids (GFil.j), and the 2 um Metal2 fill squares fit too seldom between the routed Metal2 (M2.j, M2Fil.h; M3Fil.h once). The front-end fill and the SRAM gap cured the GFil.d, NW.b1 and M2.b markers of the trial GDS.

The fixes that followed are in runs/009_flow_fixes.rst and the README's Open items.
