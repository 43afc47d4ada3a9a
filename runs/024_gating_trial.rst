Run 024: where release 1.1's power goes, and the first clock-gating trial
=========================================================================

Run 024 has two parts. The first rebuilt release 1.1 (commit c6e0f19, ``make eco-final NUM_CORES=10`` in a clean clone with an empty build folder, from 14:35 on 2026-12-28) and split its power on the bench's workload by part, unit and clock-tree level. The second took the gated RTL of revision 2.0 through placement and the clock tree in a trial folder, in four tree structures, and judged each there.

Power of release 1.1
--------------------

Our breakdown (``make power-breakdown``, ``flow/checks/power.tcl`` and ``power_breakdown.py``) reads sign-off's activity of the workload (its ``activity.tcl``), the typical corner and the wires, and splits every instance's power. Flops are split by a second pass with their data pins held still, which leaves the power of their clock pins. On release 1.1's tree database with the placement estimate it gives 115.42 mW, where sign-off's power check on the final database gives 115.4 mW.

On release 1.1's final database (``build/eco/6_1_eco.odb`` of this run) with sign-off's extracted wires and activity, the breakdown gives 115.74 mW, where sign-off's power check on the same database gives 115.4 mW (274 s, 4 of 4 items). The difference (0.3%) is in how each reads the pads and the SRAM model, and is not traced further.

.. list-table:: Release 1.1 on the workload, typical corner (mW)
   :header-rows: 1

   * - Part
     - Power
   * - clock network cells (3,183, traced from the ``clk`` pad through buffers, muxes and gates)
     - 39.55
   * - flops' clock pins (8,492 flops, data held still)
     - 27.98
   * - flops' data
     - 2.21
   * - other logic
     - 1.67
   * - SRAMs
     - 0.07
   * - pad cells
     - 44.12
   * - leakage
     - 0.15
   * - total (core without pad cells)
     - 115.74 (71.63)

.. list-table:: By unit (mW: clock network, clock pins, data, logic)
   :header-rows: 1

   * - Unit
     - Power
   * - register clock tree
     - 37.48, 0, 0, 0
   * - channels and T0 capture
     - 0.05, 16.04, 1.95, 0.41
   * - FIFO control and write arbiters
     - 0.07, 5.99, 0.06, 0.33
   * - merger
     - 0.02, 3.99, 0.10, 0.51
   * - tap line and time base
     - 1.65, 0.30, 0.05, 0.26
   * - spare groups
     - 0.16, 0.81, 0, 0
   * - output port, SPI, reset, memory BIST
     - 0.05, 0.84, 0.04, 0.16

.. list-table:: Clock network by level from the pad, the largest parts (mW)
   :header-rows: 1

   * - Level
     - Cells
     - Power
   * - 1 to 9 (root, trunk and upper tree)
     - ``sg13g2_buf_16``, about 20
     - about 0.5
   * - 10 to 12
     - ``sg13g2_buf_16``, 98
     - 3.20
   * - 13
     - ``sg13g2_buf_16``, 261
     - 8.72
   * - 14 (leaves)
     - ``sg13g2_buf_16``, 1,216; ``sg13g2_buf_2``, 94
     - 22.73; 0.25
   * - 15 (SRAM and flop clock buffers, bank trees)
     - ``sg13g2_buf_8``, 161; ``sg13g2_buf_16``, 335
     - 1.16; 0.68

By cell, the 1,933 ``sg13g2_buf_16`` take 35.97 mW of the network's 39.55 mW. The bank trees' 335 ``sg13g2_buf_16`` at level 15 take only 0.68 mW, since the hits clock them.

The clock pins of the flops and the clock network are nearly all of the core's power. Nearly 60% of the network's power is in its last level, 1,216 leaf buffers of ``sg13g2_buf_16``, which the tree builder chose from the list it was given, each driving at most eight clock pins within 60 um. Gating alone removes the flops' clock-pin power behind the gates and that of the leaves below them. The leaves' size is the second lever, and revision 2.0 takes both (below).

Gating list
-----------

The list is in the specification (section Clock gating), with each group's flops, enable and the share of the workload in which the enable is 1. 257 new gates stand in front of 5,744 of the 8,332 flops (69%). A channel's groups are open in 1.2% of the cycles of the workload, the FIFOs' in 1.0 to 2.2%, the merger heads' in 1.0%, the packet register's in 16.6% and the pair-hold register's in 33.4%. At release 1.1's 3.3 uW of clock-pin power a flop, the gated flops' clock pins alone were about 19 mW.

Clock tree of the trial
-----------------------

The trial ran ``make cts`` of the working tree in its own folder (4 threads) and then the tree stage alone on the same placement after each change. Figures are on the placement estimate of the wires.

- Gates hung by hand as before. The register tree was built over the 1,219 ungated flops only, and each gate was to hang on a tree net one level above its own tree's depth. The tree had 324 leaf buffers and too few nets at that level with room under the fanout limit: 85 gates found a place at their level, 58 went one to three levels higher, and the stage stopped on a bank clock mux with no net left (``no tree net with room``).
- Two levels below the tree, gates driving their leaves. Every flop sits two stages below the register tree: behind its gate and a leaf buffer, or behind a group buffer and a leaf buffer, and the tree builder sees the gates and group buffers as sinks. A gate (``sg13g2_slgcp_1``) driving four leaf buffers over 0.18 pF of wire gave 1.16 ns of slew and 0.76 ns of delay, and its flops were 1 ns late.
- A strong buffer (``sg13g2_buf_8``) beside each gate, and a small buffer of about the gate's delay ahead of the same strong buffer for ungated flops. Clusters were split by count only, so ungated flops, which are scattered (valid bits, synchronizers), had leaf nets up to 1.1 mm long.
- The same with leaf clusters within 100 um and groups within 400 um (500 ungated leaves), and then within 200 and 800 um (344 ungated leaves).
- Leaves beside their gate or group buffer, with no strong buffer, and the tree builder's clusters within 60 um.
- Leaves as the tree builder's sinks. Every leaf buffer, gated or not (1,221 behind gates, 448 for ungated flops, clusters within 120 um), was a sink of the tree builder, so that its sinks were dense again. Each gate was then spliced in at the tree net of its nearest leaf, moved to the centre of its leaves, and drove them through a strong buffer beside it; each ungated leaf got a small and a strong buffer ahead of it. The tree builder's clusters were within 60 um and then within 100 um with eight sinks.

.. list-table:: Clock tree at the slow corner (placement estimate, every flop and SRAM pin)
   :header-rows: 1

   * - Structure
     - Insertion
     - Skew
     - Gated flops against the mean
   * - release 1.1 (run 022, final layout)
     - 2.874 ns
     - 0.656 ns
     -
   * - gates driving their leaves
     - 4.263 ns
     - 1.830 ns
     - -0.549 to +1.021 ns
   * - strong buffer beside each gate
     - 3.584 ns
     - 1.151 ns
     - -0.272 to +0.566 ns
   * - clusters within 100 / 400 um
     - 4.142 ns
     - 1.356 ns
     - -0.308 to +0.919 ns
   * - clusters within 200 / 800 um
     - 3.879 ns
     - 1.471 ns
     - -0.478 to +0.588 ns
   * - leaves beside the gate
     - 4.569 ns
     - 1.780 ns
     - -0.486 to +1.217 ns
   * - leaves as sinks, gates spliced (60 um)
     - 4.020 ns
     - 1.008 ns
     - -0.072 to +0.752 ns (against the ungated flops' mean)
   * - the same, gates at their leaves' centre (100 um, eight sinks)
     - 3.919 ns
     - 1.045 ns
     - -0.044 to +0.732 ns (against the ungated flops' mean)

None meets the 3.5 ns and 0.8 ns at the slow corner, and the flow keeps the fourth structure (clusters within 200 / 800 um). The spliced trees halve the gated flops' spread and meet the skew at the fast corner (0.717 ns) and nearly at the typical one (0.808 ns), but the gated flops still come about 0.3 ns after the ungated ones on average, the tree builder makes 753 buffers for its 1,669 sinks, and the clock network grows to 4,557 cells and 23.1 mW (76.45 mW in all by the same estimate), so they were not taken into the flow yet. The latest flops are the merger heads, the FIFO 2 write register and the odd prefetch registers, whose flops are spread over a few hundred micrometres, so a leaf net or a strong buffer's net runs that far. The tree builder now sees about 400 sinks (gates and group buffers) over the whole core, against about 8,000 flops in release 1.1, so its last levels are long: one ``sg13g2_buf_16`` stage there takes 0.46 to 0.68 ns with its wire, against about 0.15 ns above. The earliest sinks are the SRAM clock pins, one buffer ahead of the flops by design, and some small gated groups. The tree is the open work of revision 2.0: the upper tree must reach its sparse sinks through short nets, and each gate's subtree must be balanced against the spread of its flops, for example by a pass that measures each gate's flops after the tree is built and hangs the gate higher or puts a delay ahead of it.

Other figures of the last trial structure (clusters within 200 / 800 um), at the slow corner with the tree and the placement estimate:

- The enable paths into the gates have +0.584 ns at the worst (``channel_gen[13]``'s word gate); the merger heads' gates, fed by the cycle-3 pop, have +1.093 ns. The flow's setup at this stage is -1.452 ns on paths from ``scan_en`` into scan-enable pins at the 10 ns period, which the flow times but sign-off does not (release 1.1's tree stage read -1.247 ns there).
- 53,441 instances at the tree stage (release 1.1: 64,071), since the 5,744 enable muxes are gone. The clock network has 2,913 cells (gates, strong buffers, leaves, the register tree, the tap line and the bank trees), release 1.1's tree database 2,103 by the same count.
- Power on the workload at the typical corner, by our breakdown on the trial netlist's activity (sign-off's power check stops at this stage, since it extracts routed wires, but writes its activity first): 63.75 mW, of it 44.14 mW in the pad cells and 19.61 mW in the core. The clock network takes 10.39 mW (its leaves of ``sg13g2_buf_4`` 1.75 mW), the flops' clock pins 5.39 mW. The gates' leaves are partly named after cells that the activity run did not have, so their activity is the one propagated through the gate. This is an estimate before routing; the target is 90.3 mW in sign-off's check.

.. image:: img/units_024.png
   :width: 600
   :alt: Cells of the revision 2.0 trial by unit, at the tree stage

The placement of the trial (above, cells by unit at the tree stage of the kept structure) follows release 1.1's, with fewer cells in the channels.

Not run: detailed routing, extraction and sign-off of revision 2.0; the own checks other than the clock tree on the trial.
