Run 031: revision 2.1, laid out and signed off
==============================================

Run 031 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on 2027-01-01, from an empty build folder, for revision 2.1: release 2.0 with the edge-order repair (ac12929) and the width-limit mend (503b0d1) in ``hit_channel``, the locked testbench with its two new tests (fd11740), and the upper levels of the register tree on the trunk rule (68ddd26). The flow ran from commit 68ddd26 through the setup ECO's report, and from commit 2e45955, which changes only the closing ECO, from the closing ECO on. Sign-off and our own checks ran at 2e45955. The commits between 68ddd26 and 2e45955 change only tests, documents and the sign-off configuration's extra benches.

Defect and mend
---------------

A pulse outside the input rules can hide its falling edge and leave the channel in ``OPEN``. The close at the width limit then came in the first free cycle c after the limit and loaded the limit word. If a pulse within the rules had both its edges reach the channel in cycle c + 1, the edge-order repair took them as one pulse and closed it in that cycle, but when the other channel of the pair won the SRAM in c + 1 the word register still held the limit word, and the new word was never loaded. The RTL's latency assertion fired on that channel. The close at the limit now also waits while the trailing copy register is full, that is while a falling edge arrives in the next cycle (``time_next`` of ``edge_capture``). That edge then closes the open pulse itself: at the limit with the same word and end when it is the pulse's own late edge, or as part of a new pulse that replaces the open one, whose limit word is not sent. No close now follows a close at the limit in the next cycle, for any input.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL before the mend (``tests/cases/limit_close_unmended.patch``)
     - Revision 2.1
   * - ``limit_close``, 48 passes (offsets 262 to 285, even and odd turn, all pairs)
     - 5 ns pulse lost at offset 269 on all 8 odd channels (even turn) and all 8 even channels (odd turn); 16 latency assertions
     - 1,408 words, every pulse within the rules sent with its own time and width; no limit word at offsets 262 to 269, 8 a pass from 270
   * - ``edge_order``
     - passes
     - passes (64 of 64 pulses)
   * - Locked testbench, 12 runs with ``pair_bits`` and ``dead_count``
     - 12 of 12
     - 12 of 12
   * - Mutants by the locked testbench alone (a copy of the configuration without extra benches)
     - 26 of 30 (86.7%), control 19 of 20 (the issue's figure for 2751bff)
     - 26 of 30 (86.7%), control 19 of 20; the mend draws no mutant

Tree
----

Run 030 stopped in the closing ECO on a late half of the register tree: on the routed wires at the slow corner the span from ``clkbuf_1_0_0`` to the output of ``clkbuf_2_0_0`` (740 um, on a 0.562 pF net) took 0.888 ns against 0.419 ns on the other half. The seven nets of the first three levels below the tap now take the trunk's double-width, double-spacing rule. The tree builder put these buffers at nearly the same places as in run 030: ``clkbuf_1_0_0`` at (1886, 1323) um, 783 um from the root buffer, and ``clkbuf_2_0_0`` at (1510, 987) um, 713 um from it (run 030: (1886, 1327) and (1488, 987) um).

.. list-table:: Register tree at the slow corner, arrival at buffer outputs (ns)
   :header-rows: 1

   * - Measure
     - ``clkbuf_1_0_0`` to ``clkbuf_2_0_0`` output
     - ``clkbuf_1_1_0`` to ``clkbuf_2_2_0`` output
     - ``clk`` register pins under the tree
   * - Run 030, setup ECO's extraction
     - 0.888
     - 0.419
     - 2.125 to 3.574
   * - Run 031, tree stage, placement estimate
     - 0.120
     - 0.117
     - 2.721 to 3.349 (balancing pass 3)
   * - Run 031, global route estimate
     - 0.461
     - 0.382
     - 
   * - Run 031, extraction of the detailed route
     - 0.342
     - 0.284
     - 2.167 to 2.983 (7,074 pins)

The estimate of the tree stage still sees none of the difference that the routed wires make, so the balancing passes cannot see it either. The trunk rule only shortens it.

Flow
----

Stage times (12 threads): synthesis 61 s, floorplan 9 s, scan replacement 2 s, grid 5 s, bundles 3 s, global placement 264 s, scan stitching 2 s, placement 105 s, spares 4 s, tree 984 s, global route 571 s, detailed route 2,176 s, extraction 37 s, ECO 3,449 s, open check 35 s, reroute 1,376 s, check 39 s, ECO report 67 s, setup ECO 1,367 s, check 36 s, setup reroute 1,127 s, check 35 s, setup report 61 s, closing ECO 2,418 s, check 32 s, closing reroute 1,158 s, check 38 s, closing report 52 s, finish 10 s. The stages from scan replacement to placement ran twice (the first pass, a ``make place`` started ahead of the run, took a settings file that was edited and restored while it ran), the tree stage ran beside a function check, and global route, detailed route and the start of the ECO beside a CI run under ``nice``. The closing ECO was stopped once in its route and started again with the change of 2e45955 (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - 7 upper nets on the trunk rule; balancing passes on the estimate: 3.571 / 2.593 ns (latest / earliest) before, 3.349 / 2.721 ns after three passes; setup -1.307 ns at slow on the estimate (``scan_en`` into scan-enable pins, timed here at 10 ns)
   * - Global route
     - 0 overflow, 17.01% usage; setup at slow on the estimate -0.478 ns (``final_time_q[19]`` in the merger; run 030: -0.917 ns)
   * - Detailed route
     - 0 violations, 4,383,760 um of wire
   * - ECO
     - on the extracted route: -0.216 ns setup, -0.175 ns hold before; 76 design buffers, 54 and 50 electrical buffers, 100 and 1,240 hold buffers; antenna violations 47, then 0 after one round; its route left the six upper tree nets on the trunk rule and two trunk nets open, all routed again by the reroute (0 open after)
   * - Setup ECO
     - -0.016 ns at slow on its input, +0.192 ns on the estimate after 1 resize and 4 pin swaps, 8 electrical buffers; its route left the same six upper tree nets open, routed again (0 open after)
   * - Closing ECO
     - input: setup +0.196 ns at slow in the functional mode, hold +0.262 ns; no buffer behind a slow driver, 2 electrical buffers with ``test_mode`` at 1; clock spread 0.798 ns (FIFO 1's SRAM clock 2.136 ns, the merger's ``late_q`` 2.934 ns); 2 skew buffers in front of the SRAM clock buffers of FIFOs 0 and 1, 0.718 ns after on this session's wires; 1 antenna violation, mended in one round; its route left the same six upper tree nets open, routed again by the closing reroute (0 open after); its report on its own extraction: setup +0.202 ns at slow, hold +0.262 ns

Every incremental detailed route of the ECO stages (ECO, setup ECO, closing ECO) left the upper tree nets on the trunk rule open, and each reroute stage routed them again from scratch. This costs a reroute of about 20 minutes after each ECO stage. Before this run only trunk nets had been left open that way (run 029: ``clock_trunk_3_clock`` after the closing ECO). The cause in the incremental router was not traced.

The first start of the closing ECO read the spread above and placed no skew buffer, because SRAM clock drivers were only measured. At 0.798 ns against the 0.8 ns limit of our clock-tree check, sign-off's extraction could have read either side of the limit. The step now lets an SRAM clock buffer more than 0.72 ns early take one buffer (2e45955). FIFO 1's read paths had 0.85 ns of setup slack at slow and hold into its SRAM was +0.154 ns at fast on the setup ECO's extraction, so the SRAM keeps most of its designed lead.

Sign-off
--------

``SIGNOFF OPEN prinia_tdc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record``. The only open item is the routing check's ``top_layer`` (``tool:`` row, the 55 bond-pad ports on TopMetal2, tried again here with signoff 1.6d, same result). Sign-off started at 19:38 and gave its verdict after 2 h 4 min; drc took 6,948 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84. Setup func and bist +0.202 / +1.664 / +1.535 ns (slow / typical / fast; slow at ``group_time[5]`` of merger group 1, typical and fast at the output port); shift and capture +16.748 / +16.664 / +16.535 ns. Hold +0.262 / +0.163 / +0.076 ns in every mode (slow into FIFO 6's SRAM data input, typical into FIFO 0's SRAM address, fast into the scan-data pin of the merger's ``late_q[3]``)
   * - electrical, clocks
     - 37 of 37; 26 of 26, clock-pin slew 89.2 ps at typical (limit 150)
   * - power, goals
     - 63.66 mW on the workload at typical (goal 90.3 mW); die 9.3647e6 um2; 3 cycles a packet
   * - ir
     - 0.24% (VDD), 0.25% (VSS), limit 1.6%
   * - drc, lvs, antenna
     - 0 violations; 24 of 24; pass
   * - routing
     - open: ``top_layer`` (``tool:`` row); 5 of 6 items; the check notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - bench, coverage, mutants, gatesim, equiv, rtl, faults, crossings
     - all pass; bench 16 of 16 at 3.00 cycles a packet; lines 99.7%, branches 97.7%; mutants 27 of 30 (90.0%) with the extra benches and 86.7% by the locked testbench alone, control 95.0% (survivors: the ``sync_2ff`` and ``waiting_q`` resets and ``falling_closes`` in ``limit_end``, held equivalent; control ``!word_valid`` in ``close_at_limit``); gatesim 24 of 24; faults 10 of 10

The figures that ``--record`` wrote are in ``runs/signoff.csv`` (setup +0.202 ns, hold +0.076 ns, power 63.66 mW, 47,399 cells after synthesis, 4,400,119 um of wire).

Own checks and simulations
--------------------------

Our own checks below were read from a run of ``make own-layout-checks`` on the final database and sign-off's extraction, started beside ``make signoff``'s own run of the same checks once sign-off's parasitics were written; the power breakdown likewise.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four-state reset, BIST, BIST drops, FIFO latency on the final netlist; floorplan check
     - pass (chains 2,092 / 2,093 / 2,092 / 2,093 flops); each broken input failed as expected (stuck scan input, swapped scan inputs, ``bist_done`` without reset, stuck SRAM cell, odd channels without age drops, full drops held in the memory test)
   * - Clock tree, slow / typical / fast (insertion / skew, limits 3.5 / 0.8 ns)
     - 2.932 / 0.717, 2.007 / 0.579, 1.443 / 0.460 ns; earliest a flop of FIFO 0 (``bist_b_dout[24]``), latest the merger's ``late_q[1]``
   * - Count-copy windows and fine bins at 45%, 50% and 55%, every corner
     - pass; widest bin at typical with a 50% clock 0.760 ns (limit 0.833 ns; channel 12); 1.133 ns with a 55% clock; windows hold from 35.9% to 72.4% duty at slow, 20.3% to 78.9% at typical, 12.2% to 82.8% at fast
   * - Functional timing with the output port at 45% and 55%, every corner
     - 6 of 6 pass; output port setup at least 1.035 ns (fast, 45%), hold at least 0.782 ns (slow, 55%); worst setup elsewhere +0.202 ns (slow, both ends)
   * - Utilization
     - pass: 57.73% placed (51.30% at the floorplan)
   * - Current density, TM2.bR, spare distance per kind, decap
     - pass: 47.6% of the DC limit (Metal1, limit 70%); TM2.bR spacing clean; 135.9 um (limit 150; no spare taken, 0 of 7 kinds over); every row gap holds decap
   * - Power breakdown
     - 63.97 mW: pad cells 44.10, clock network 10.28 (3,045 cells), flops' clock pins 5.55, flops' data 2.23, logic 1.59, SRAMs 0.07, leakage 0.15; core 19.87 mW

The broken-input runs of the layout checks (``make own-layout-checks-fail``, the last parts of ``make signoff`` with the power breakdown) had not finished when this record was committed, so that ``make signoff``'s exit status for this run is not recorded; in run 029 each of them failed for its reason, and none of them changed since.

.. image:: img/floorplan_031.png
   :alt: Final layout of run 031 by unit, with the SRAMs and the grid's straps


Not run
-------

The release bars (``signoff run --release``), which fail on any open item, and ``make views``. The routing check's ``top_layer`` item stays open as a ``tool:`` row. The register tree's span delays at the tree stage and at global route were read with a diagnostic script that is not part of the flow.
