Run 010: the ECO stage and the new fill, tried on run 008's layout
=================================================================

Two changes of this round were tried on the layout of run 008 before the closure run, so that their effect could be judged without a new route: the ECO stage on the extracted routed wires (``flow/eco.tcl`` as of commit 6866485, before the tap clock exclusion, the rebuffer chain removal and the SPI delay cells were added), on ``build/r9/5_2_route.odb``, and the density fill of commits 6866485 and 493857a on run 008's merged GDS. The RTL and netlist are run 008's, from before the RTL change of commit eb04e5f.

.. image:: img/units_008.png
   :width: 600

The picture shows run 008's placed cells by unit and the worst setup path of its sign-off (-1.826 ns, 26 cells). The path runs from a group register in the upper logic channel down to the lower channel, west along it to its far end and back east into the merger's final stage: the merger's cells are spread over both logic channels and the east region, and the path crosses about 2 mm of wire three times.

ECO stage
---------

The flow's own extraction of the routed database (OpenRCX, capacitance scaled by 1.12 and 0.88) gave exactly sign-off's figures before any repair: setup -1.826 ns and hold -1.805 ns at the slow corner. The stage then ran from 21:32 to 23:31 on a machine shared with the closure run (eight threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Design repair (10% margin)
     - 35 slew, 25 fanout and 177 capacitance misses found; 114 buffers, 23 cells resized
   * - Setup repair (0.05 ns margin)
     - -1.728 to -0.386 ns (the rest on scan enable pins, which the flow times at 10 ns); 138 cells resized, 13 pin swaps
   * - Hold repair, functional then shift constraints
     - 102 and 5 buffers; +0.051 ns in the flow's view
   * - Legalization and rerouting
     - 358 new, resized or moved cells, 727 nets, 506 wires removed; largest move 346.8 um
   * - Detailed route
     - 4,924 violations after the first pass, 0 after five (28 min); 49 antenna violations, 1 after the first round, 0 after the second (two more routes of about 25 min each)

The first attempt stopped in detailed routing with DRT-1010 (non-orthogonal wires): OpenRCX rewrites the wires of every net it extracts in an order that the router cannot read back. Extraction now runs in a session of its own (``flow/extract.tcl``). A second attempt found the same error on nets whose pins the repair had swapped, which is why the stage compares each net's pins as well as each cell.

Sign-off of the ECO database (``--only slack,clocks,electrical,parasitics,corners``, against run 008):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 008
     - After the ECO
   * - Setup, func and bist, slow
     - -1.826 ns, 304 endpoints, -163.4 ns in all
     - -0.480 ns, 9 endpoints, -1.70 ns in all (group_time to final_payload_q)
   * - Setup, typical and fast
     - +1.445, +1.360 ns
     - +1.457, +1.368 ns
   * - Hold, func, slow
     - -1.805 ns (out_ready)
     - -1.104 ns at time-base scan inputs (this layout predates their delay cells)
   * - Hold, shift and capture
     - -1.970 ns slow (spi_mosi)
     - -0.205 ns fast, -0.123 ns typical (spi_mosi)
   * - Removal, shift and capture, slow
     - -0.453 ns (spi_cs_n)
     - -0.360 ns (spi_cs_n)
   * - Capacitance, slow
     - 116 pins, worst 440.7 fF
     - 51 pins, worst 446.4 fF on a net that the ECO buffered and the antenna rounds then gave 25 diodes
   * - Slew, slow
     - 26 pins
     - 45 pins, on scan enable pins of channel 1
   * - Clock-pin slew, typical
     - 191.6 ps on 9 spare flops
     - 194.7 ps on the same flops (this layout's tree)
   * - Parasitics
     - pass
     - fail: the first net of the clock trunk and of the tap-line branch extract in two parts; the router touched both trunk nets

The spi_mosi and spi_cs_n misses are ones that a two-corner session cannot see (the shifter's clock comes through its mux and takes the slow latency at both corners); commit 4ccc498 puts delay cells behind both pads. The trunk nets are not yet understood: whether they are open or only extract in two parts is left to the routing check, which was started on this database.

Fill
----

Metal2 and Metal3 fill adds 1 um squares in the gaps that the 1.6 um squares leave. On run 008's merged GDS filled again:

- the density deck found no marker: Metal2 38.11% over the die (35% at least), Metal3 52.72%, Activ 40.50%, GatPoly 18.50%, and no 800 um window under 25% (fill of commit 6866485);
- the kit's filler rules (AFil, GFil, M1Fil to TM2Fil) then found 52 M2Fil.b and 66 M3Fil.b markers, where squares of neighbouring gaps stood 0.3 um apart; with commit 493857a, which leaves out such squares (222 and 152 of about 158,000), they find nothing. The density deck was not run again on that GDS, since the change removes 0.0004 mm2 of fill.

Sign-off's drc check on that GDS (``signoff run signoff/prinia_tdc.toml --only drc -D flow=build/filltest -D stage=fill4``, 1 h 42 min) found nothing. It failed only on the four pending rows of run 008 (GFil.j, M2.j, M2Fil.h, M3Fil.h) under which nothing fails any more, and those rows are removed. 1,354 Pad.fR markers, where the bond pads meet their I/O cells, lie inside the I/O cells and are not counted::

   FAIL  drc          3 of 7 items passed, 6102 s
           fail pending/rule/GFil.j: nothing fails under the pending row prinia_tdc:drc:rule/GFil.j: remove the row
           (the same for M2.j, M2Fil.h and M3Fil.h)

Not checked here: the routing check on the ECO database was stopped after 50 minutes to free the machine, so whether the two split trunk nets are open is not known.
