Run 030: the edge-order repair, laid out from an empty build folder
===================================================================

Run 030 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit ac12929, started on 2027-01-01 in an empty build folder, for revision 2.1: release 2.0 with the edge order of ``hit_channel`` repaired. Its flow files are those of release 2.0 (3875f61). The run was stopped in the closing ECO's route, before sign-off: the ECO's clock-skew step did not converge (below), and a new tree stage and the stages after it do not fit the time left.

Defect and repair
-----------------

Release 2.0 ordered a falling and a rising edge valid in one cycle by the state alone. In ``OPEN``, ``SATURATED`` and ``IGNORED`` the falling edge went first and the rising edge waited a cycle. Within the input rules that falling edge always ends the pulse in progress. Pulses outside the rules can hide a falling edge, as when the trailing toggle flips twice between two ``clk`` edges, and leave the channel in ``OPEN`` or ``SATURATED``. The next pulse within the rules whose two edges reached the channel in one cycle then gave its falling edge to the old pulse. In ``SATURATED`` the edge was ignored, in ``OPEN`` it closed the old pulse with the old rising time, and the new pulse stayed open until the width limit or the next rising edge.

The two edges are now one pulse whenever the falling time is not before the rising time (bit 19 of T - L clear), in every state, as they were in ``IDLE``; the pulse in progress is replaced, as for any rising edge while a pulse is open. A falling edge before the rising edge still goes first. The pair's width T - L has its own subtractor beside the one for the open pulse, so the pair decision does not stand ahead of a subtractor.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.0 RTL (``tests/cases/edge_order_by_state.patch``)
     - Revision 2.1
   * - ``edge_order``, state ``SATURATED`` (5 ns pulse 2,000 cycles after the hidden edge)
     - 5 ns pulse lost on all 16 channels; the 20 ns pulse after it sent
     - 16 of 16 sent with their own time and width, and the 20 ns pulses
   * - ``edge_order``, state ``OPEN`` (100 cycles after)
     - 5 ns pulse lost on all 16 channels; instead a word with the old rising time and width 1,605 (channel 0: time 35524)
     - 16 of 16 sent; no word for the replaced pulse
   * - Locked testbench (``signoff run --only lock,design,bench``)
     - 16 of 16 (run 029)
     - 16 of 16
   * - Mutants (CI run of c72f28a)
     - 27 of 30 with the extra benches, 26 of 30 by the locked testbench alone
     - 26 of 30 (86.7%) with the extra benches, 24 of 30 (80.0%) by the locked testbench alone; control 19 of 20

The new draw holds bit 9 of ``trailing_time`` stuck at 0 in the pair's subtractor on channel 14. The locked testbench makes no pair of edges in one cycle on that channel with that bit set, and the edge-order bench, an extra bench of the sign-off configuration, catches it. The ``mbist`` mutant that the check proves equivalent on an idle machine was not proved in either run of this session, both beside the layout run.

Flow
----

Stage times (12 threads): synthesis 105 s, floorplan 18 s, scan replacement 4 s, grid 9 s, bundles 3 s, global placement 491 s, scan stitching 4 s, placement 252 s, spares 7 s, tree 328 s, global route 869 s, detailed route 3,380 s, extraction 29 s, ECO 6,101 s, open check 51 s, reroute 1,500 s, open check 45 s, ECO report 86 s, setup ECO 3,163 s, open check 46 s, setup reroute 3 s, open check 51 s, setup report 105 s. Global and detailed routing and the ECO ran beside two function checks and a CI run, which is most of why they took two to three times as long as in run 029.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - 0 overflow, 17.07% usage; setup at slow on the estimate -0.917 ns (``final_time_q[8]`` in the merger, the path that binds in every run since 027)
   * - Detailed route
     - 0 violations, 4,415,550 um of wire
   * - ECO
     - on the extracted route: -0.517 ns setup, -0.434 ns hold before; 81 design buffers, 49 electrical buffers, 626 and 1,601 hold buffers, setup +0.206 ns on the estimate; antenna violations 85, 5, 0 over two repair rounds (125 diodes); 3 clock nets left open by its route (``clock_branch_0_clock``, ``clock_trunk_0_clock``, ``clock_trunk_2_clock``), routed again, 0 open after
   * - Setup ECO
     - -0.695 ns at slow on its input, +0.104 ns on the estimate after 4 resizes and 11 pin swaps; 1 antenna violation, mended in one round; 0 open nets
   * - Closing ECO (stopped in its route)
     - input: setup -0.297 ns at slow in the functional mode (tns -3.651 ns), hold +0.171 ns; 8 buffers behind slow drivers, 2 electrical buffers with ``test_mode`` at 1; clock skew before: spread 1.449 ns over 7,074 ``clk`` register pins (latest 3.574 ns, earliest 2.125 ns); the skew step then put 2,001 buffers in front of clock drivers, up to its limit of three for each, and left 1.094 ns on its own wires, against a target of 0.72 ns

In run 029 the closing ECO read a spread of 0.934 ns at this point and took 7 skew buffers, and the final tree read 3.143 ns of insertion at slow. Here the register pins' arrivals at slow on the setup ECO's extraction (``5_6_setup_reroute``) are 2.5 to 2.9 ns for 5,600 pins, and about 1,300 lie between 3.0 and 3.574 ns, among them FIFO 5's odd write pointer (3.574 ns, over the 3.5 ns insertion limit) and merger head 14's word (3.49 ns). The earliest are the merger's ``late_q`` flops (2.125 ns). The skew step takes the latest pin as fixed and buffers every driver more than 0.72 ns ahead of it, so a late tail makes it buffer nearly every early leaf, and three buffers a leaf do not reach the target. The late tail comes from the tree stage on this placement; its own report reads a setup skew of 1.61 ns in the merger (``loop_phase_q`` against the late gate's clock pin) on the estimate. The tree stage is unchanged since run 029. On the setup ECO's extraction, the clock path to the latest pin spends 0.888 ns from the output of ``clkbuf_1_0_0_clock_trunk_3_clock`` (a buf_16 driving 0.562 pF) to the output of ``clkbuf_2_0_0_clock_trunk_3_clock``, against 0.419 ns on the same level of the other half (``clkbuf_1_1_0`` to ``clkbuf_2_2_0``). Its second-level buffer stands about 740 um from its driver (Manhattan), and the same net also feeds ``clkbuf_2_1_0`` and the merger's late gate, so the subtree below ``clkbuf_2_0_0`` comes late. The 1,284 register pins below ``clkbuf_2_0_0`` read 2.983 to 3.574 ns, the other 5,790 read 2.125 to 3.078 ns, and 1,277 of the 1,327 pins at 3.0 ns or later lie below it (a walk down the database from that buffer, matched against the timer's arrivals). The route of the net (layers, detours around the SRAMs) was not read. A repeater on that span, or a tree stage that checks its level delays on the routed wires, is the next change to try; neither has been written.

Layout after the ECO's reroute (``make floorplan-image`` on ``5_4_reroute.odb``):

.. image:: img/reroute_030.png
   :alt: Layout of run 030 after the ECO's reroute, by unit, with the SRAMs and the grid's straps

Not run
-------

The closing ECO's route and reroute, the closing report, finish, GDS, sign-off, our own simulations and layout checks, and the power breakdown of revision 2.1. Release 2.0 (run 029) stays the signed-off layout; its RTL is the one before the repair. The next layout of revision 2.1 needs the late gated branches of the tree mended first, and then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from the tree stage on.
