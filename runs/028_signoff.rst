Run 028: sign-off of the repaired revision 2.0
==============================================

Run 028 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit 77ffb51, on 2026-12-30, in the build folder of run 027. Every stage up to the setup ECO had the same inputs as in run 027 and was taken up as it stood (flow of 0a28449 from the detailed route on, earlier stages of 8ed8145; run 027's record gives their times). The closing ECO stages of d4458f6 and 77ffb51 are new. The flow had finished (``make final``) before the sign-off command started; ``make signoff`` then ran sign-off, our own simulations and layout checks with their broken inputs, and the power breakdown, in 1 h 58 min.

Closing ECO
-----------

The closing ECO (``flow/close_eco.tcl``) runs after the setup ECO on the routed database, in one slow-corner session with the functional mode and ``scan_en`` held at 0, as sign-off times it. A first version at d4458f6 (1,194 s on this folder) buffered each slew miss at its load and left the test-mode inverter ``_35273_/Y`` at 370 fF; 77ffb51 buffers every electrical miss beside its driver, once for each driver. The stage as run:

- 9 buffers behind drivers over 0.4 ns of slew on paths under 0.15 ns of slack: ``_54455_``, ``_54479_``, ``_54733_`` (o21ai_1, 1.021 ns into 66.7 fF), ``_54899_``, ``fanout23316``, ``_63905_`` (nor3_2, 2.091 ns into 213.4 fF), ``_55970_``, ``_55992_``, ``_56239_``;
- 2 electrical buffers in the functional mode (beside ``wire23322``, the driver of ``A_DIN[16]`` of FIFO 4's SRAM, and beside ``_35273_/Y``), none with ``test_mode`` at 1;
- sizing; 11 new, resized or moved cells; 22 nets routed again, 0 antenna violations, no open net.

Its report on its own extraction: setup +0.165 ns after sizing, +0.124 ns at the end (slow, func), tns 0; hold +0.168 ns; no core pin over a slew or capacitance limit in either pass (the pad pins that face the board are listed by the report and judged by sign-off on their delay tables).

Stage times (12 threads): closing ECO 747 s, open check 26 s, reroute 2 s, open check 24 s, report 31 s, finish 5 s.

Sign-off
--------

``SIGNOFF OPEN prinia_tdc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record``. The routing check's ``top_layer`` item is the only open item; it stands in ``signoff/pending`` as a ``tool:`` row (the 55 bond-pad ports on TopMetal2, tried again with signoff 1.6d in this run with the same result).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84. Setup func and bist +0.124 / +1.512 / +1.409 ns (slow / typical / fast; slow at ``group_time[13]`` to ``final_time_q[12]``, typical and fast at the output port), shift and capture +16.567 / +16.512 / +16.409 ns. Hold func and bist +0.168 / +0.112 / +0.070 ns, shift and capture +0.168 / +0.097 / +0.018 ns. Output port setup +0.798 / +1.513 / +1.409 ns, hold +1.300 / +1.774 / +2.127 ns.
   * - electrical
     - 37 of 37 (run 027: 31; the capacitance of ``_35273_/Y`` in shift and capture is gone)
   * - clocks
     - 26 of 26; clock-pin slew 82.3 ps at typical (limit 150); port skew of ``clk`` 0.292 ns at slow (limit 0.5)
   * - power, goals
     - 63.72 mW on the workload at typical (goal 90.3 mW); die 9.3647e6 um2; 3 cycles a packet
   * - ir
     - 0.318% (VDD), 0.254% (VSS), limit 1.6%
   * - drc, lvs, antenna
     - 0 violations (4,815 s); 24 of 24 (257,781 instances, 55,383 nets, 59 ports); 0 nets
   * - routing
     - open: ``top_layer`` (``tool:`` row); opens, shorts, rules 0
   * - bench, coverage, mutants, gatesim, equiv, rtl, faults, crossings
     - all pass; bench 16 of 16 at 3.00 cycles a packet; lines 99.7%, branches 97.7%; mutants 86.7% (control 95.0%); gatesim 24 of 24; 8,338 registers proved equal to the synthesised netlist and 8,340 to the RTL; 10 of 10 faults caught

The figures that ``--record`` wrote are in ``runs/signoff.csv``.

Own checks and simulations
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four-state reset (RTL and netlist), BIST, BIST with a stuck SRAM cell, BIST drops, FIFO latency; floorplan check on the final database
     - pass (chains 2,084 / 2,085 / 2,084 / 2,085 flops; ``bist_done`` after 10,254 cycles)
   * - Clock tree, slow / typical / fast (insertion / skew, limits 3.5 / 0.8 ns)
     - 3.152 / **1.026** (missed) / 2.092 / 0.685 / 1.468 / 0.488 ns; latest ``head_gen[7].head_word_q[5]`` (``head_gen[12].head_word_q[16]`` at fast), earliest ``late_q[7]`` at every corner
   * - Count-copy windows and fine bins at 45%, 50% and 55%, every corner
     - pass; widest bin at typical with a 50% clock 0.791 ns (limit 0.833 ns; channel 14, trailing bank); windows hold from 33.2% to 73.6% duty at slow, 18.6% to 79.6% at typical, 11.0% to 83.3% at fast; smallest margin 0.296 ns (T0 bank, fast, after the start of a half)
   * - Functional timing with the output port at 45% and 55%, every corner
     - 5 of 6 pass; **slow, 55%: setup -0.207 ns** at the scan-data pin ``SCD`` of ``channel_gen[5].u_leading.copy_count_b_q[3]``, from ``u_time_base.count_gray_half[7]`` (a scan-chain hop; see below). Output port setup at least 0.909 ns (fast, 45%), hold at least 0.800 ns (slow, 55%); worst setup on any other pin +0.123 ns (slow, both ends)
   * - Utilization, current density, TM2.bR, spare distance per kind, decap
     - pass: 57.38% placed (50.86% at the floorplan); 42.0% of the DC limit (Metal1); spacing clean; 135.9 um (limit 150; no spare taken); every row gap holds decap
   * - Power breakdown
     - 64.02 mW: pad cells 44.09, clock network 10.49 (3,085 cells), flops' clock pins 5.42, flops' data 2.21, logic 1.59, SRAMs 0.07, leakage 0.15; core 19.94 mW

Each check's broken input failed for its reason (``make own-layout-checks-fail``, 12 of 12), and so did each simulation's.

The duty-timing miss. ``count_gray_half`` is launched by ``tap_clock_inverted``, which follows the falling edge of ``clk``; at 55% that edge comes 0.5 ns later, and the hop into the next chain flop, clocked by ``clk`` behind a copy gate, keeps 0.207 ns too little at the slow corner (sign-off read the same path at +1.725 ns at typical with a 50% clock; at slow with 50% it keeps about +0.29 ns). The scan-data pin is selected only with ``scan_en`` high, in scan shift at 25 MHz, where sign-off times the hop with its hold at +0.018 ns at fast. The check times the whole functional mode and fails on it as it stands; it is listed as a miss (``signoff/pending``, row ``duty-timing-slow-55``). A repair needs another chain order at this hop, or a lockup latch, and a new layout.

The skew miss. The earliest flops are the merger's ``late_q``, eight flops behind one gate spread over the FIFO pairs, which the tree's balancing moved up three levels for its far parts; the latest are head words of the merger. Run 027 read the same figures on the database before the closing ECO, which does not touch the clock tree. A repair needs the tree stage and a new layout (``signoff/pending``, row ``clock-tree-skew-slow``).

.. image:: img/floorplan_028.png
   :alt: Final layout of run 028 by unit, with the SRAMs and the grid's straps

Not run: the release bars (``signoff run --release``), which fail on any open item.

After the run, ``make views NUM_CORES=4`` at 54049c3 (the flow files of 77ffb51) wrote the hand-off views from this database in about 3 minutes: LEF, Liberty at three corners, SPEF, SDC of the four modes and the LVS netlist. The slow and typical models passed the read-back check at their first write; the fast model failed it at its first write (6 entries not finite, INF) and passed at the second.
