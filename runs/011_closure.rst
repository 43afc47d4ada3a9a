Run 011: the new netlist through the ECO stage
==============================================

The RTL of commit eb04e5f (the three interface fixes) was synthesized afresh and taken through the flow in an empty folder at eight threads: floorplan to global route with the flow of commit 6866485 (frozen outline, spare flops and clock gates hung by hand, design repair on the global routes), detailed routing with the script of commit 493857a (antenna rounds moved to the ECO stage) and the ECO stage of commit b5efaf3. The first detailed route, started by ``make final``, was lost when make was stopped during its antenna round: make deletes the target of an interrupted recipe, and it took the routed database with it. The route was run again by hand, and the later stages too, from the same scripts.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 72 s
     - 56,650 cells with synthesis buffers (54,594 for the RTL before the change)
   * - Floorplan to placement
     - 10 min
     - 13,209 synthesis buffers removed; cells 763,632 um2 and SRAMs 2,113,338 um2 on the frozen core, 52.11% utilization
   * - Clock tree
     - 3 min
     - 6,811 register clock pins on the tap net, 223 held back and hung by hand (spare flops one level above the leaves, the memory test's clock gate three); 1,499 tree buffers; 66 chained rebuffer cells removed; 486 hold buffers
   * - Global route
     - 6 min
     - no overflow (17.58% of Metal2 to Metal5 used); design repair 60 buffers; setup at global route -0.940 ns into ``now_coarse``, where the two-corner session mixes the tap clock latency and setup repair strung 30 rebuffer cells (the tap clocks have since been taken out of repair in these sessions); hold -0.377 ns at SRAM 0 address inputs; 324 diodes
   * - Detailed route
     - 54 min
     - 16,489 violations after the first pass, 0 after five
   * - Extraction and ECO
     - 65 min
     - see below; the ECO route took 18 min to 0 violations, 44 antenna violations took one round (about 25 min) to 0
   * - Finish and GDS
     - about 20 min
     - 63,747 standard cells of LEF class CORE (1,133,349 um2); 58.85% utilization

The ECO stage's own extraction of the routed database read setup -1.348 ns and hold -0.223 ns (both corners loaded, tap clock and output port paths excluded). It removed 63 chained rebuffer cells, put two and one delay cells behind the ``spi_mosi`` and ``spi_cs_n`` pads, and repaired: design repair 99 buffers and 30 resized cells (39 slew misses among others), setup repair 43 resized cells and 2 pin swaps to +0.052 ns, hold repair 92 and 4 buffers to +0.058 ns, all in the flow's view. 269 cells were new, resized or moved, and 533 nets were routed again.

.. image:: img/final_011.png
   :width: 600

Sign-off
--------

``signoff run signoff/prinia_tdc.toml --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,antenna,placement,structure,crossings,size,equiv -D flow=build/r11 -D stage=5_3_eco`` (the ECO database, which the finish stage only copies with fill cells) gave SIGNOFF FAIL: 10 passed (size, structure, placement, equiv 6 of 6, crossings 18 of 18, antenna, corners, constrained, sdc 39 of 39, exceptions), failed parasitics and slack, open clocks and electrical.

.. list-table:: Worst slack (ns), run 011 against run 008
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - -2.192 / +1.554 / +1.442 (run 008: -1.826 / +1.445 / +1.360)
     - -0.948 / -0.582 / -0.386 (run 008: -1.805 / -1.218 / -0.878)
   * - shift, capture
     - +16.643 / +16.554 / +16.442
     - -0.043 / -0.056 / -0.066 (run 008: -1.970 / -1.326 / -0.953)
   * - removal, shift and capture
     - met at every corner (run 008: -0.453 ns slow)
     -

- Setup: 519 endpoints miss at the slow corner, 332.5 ns in all. The worst path runs from the memory test's ``bist_hold`` in the lower logic channel across the east region to the FIFO 1 level registers in the upper channel, through the ECO's own ``sg13g2_buf_1`` repair buffers, which drive 250 to 290 fF at 1.6 to 1.8 ns of slew once legalized (largest move 204 um), routed and given the antenna round's diodes (picture below). The ECO's own view had read +0.052 ns. Since commit e622b99 the ECO uses no buf_1 and keeps a 20% margin; ``bist_hold`` reaches every FIFO and is a candidate for one driver register per logic channel in the RTL.
- Hold: the worst in func and bist is a channel's count copy into the scan input of the time base's reset synchronizer (6 endpoints); in shift and capture, SPI registers into the SPI slave's scan inputs (-0.066 ns fast). The delay cells behind ``spi_mosi`` and ``spi_cs_n`` removed their misses and the removal.
- Electrical: capacitance 34 pins slow (worst ``wire28887/X``, an ECO buffer, 393.5 fF), 9 typical, 2 fast; slew 94 pins slow, on scan enable pins (worst 3.64 ns against 2.507 ns).
- Clocks: clock-pin slew 413.4 ps at typical on 37 spare flops, which this run hung by hand on the input nets of leaf buffers; they are back on the register tree since commit cb400a5.
- Parasitics: ``clock_trunk_0_clock``, ``clock_branch_0_clock`` and ``spi_mosi_delayed28860`` extract with no or partial parasitics after the ECO route, as the trunk nets did in run 010. LVS (below) shows that they are open.

Our own checks on the final database (extracted with sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow / typical / fast
     - insertion 2.926 / 1.974 / 1.427 ns, skew 1.045 (fail) / 0.747 / 0.572 ns; earliest sink a spare flop, latest a FIFO 5 write pointer
   * - Utilization
     - 58.85% final, 52.11% at floorplan
   * - Decap, spare distance, TM2.bR
     - pass; spare distance 132.0 um over the cells, 467.5 um over the whole core
   * - Current density
     - 45.7% of the DC limit (PASS)
   * - Floorplan check, scan, reset and BIST simulations
     - not run on this layout

.. image:: img/units_011.png
   :width: 600

A second run on the final database and GDS (``--only lvs,grid,macros,power,ir,goals``) passed grid (11 of 11), macros (7 of 7), power (4 of 4) and ir: 0.66% static drop on VDD (7.96 mV) and 0.60% on VSS, limit 1.6%. Our current-density check on its grid currents reads 45.7% of the DC limit, on a 0.44 um Metal1 rail of VDD, with no segment unmatched (PASS). LVS failed on one item of 24: three opens, ``clock_branch_0_clock`` and ``clock_trunk_0_clock`` (the first nets of the tap-line branch and the clock trunk, at the clock pad, both with the trunk's non-default rule) and ``spi_mosi_delayed28860``, each in two pieces, although the ECO route's own check read 0 violations. These are the nets whose parasitics were partial; the ECO route therefore breaks nets, and a routing fix or a check of opens inside the ECO stage comes before its next use. The goals check of that partial run had no bench or area figure to read and is not a finding. Power on the workload: 115.45 mW (39.7 mW clock, 43.8 mW pads, 0.15 mW leakage).

Not run on this layout: drc, routing, gatesim, rtl, our own simulations, the hand-off views and the faults check. The first attempt of the ECO stage stopped with GRT-0703 when the rebuffer chains were removed inside the incremental global route (fixed in commit b5efaf3).
