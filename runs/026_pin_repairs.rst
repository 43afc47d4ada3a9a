Run 026: repairs at the pins, the tap line's duty correction, and a trial layout
===============================================================================

Run 026 repairs six defects of revision 2.0 found by simulation at the pins and by reading the constraints against the requirements, and takes the repaired design through the flow as a trial. It has three parts: RTL repairs with a pin-level bench each, tree-stage trials of the tap line (``make cts`` from synthesis, 12 threads, placement estimate), and ``make final NUM_CORES=12`` of commit 84f1427 from synthesis on (started 00:57 on 2026-12-30), which stopped at the reroute's open check. No sign-off was run.

RTL repairs and their benches
-----------------------------

Each bench is Verilator with ``--assert`` (``scripts/pin_bench_sim.sh``), and ``make pin-benches-fail`` runs it once more on a copy of ``rtl/`` with its repair taken back (a patch in ``tests/cases/``), which must fail for that reason.

.. list-table::
   :header-rows: 1

   * - Defect
     - Before (a2e8ef4)
     - Repair
     - After
   * - ``out_ready`` low at the edge before each decision
     - ready pattern: 90 / 90 / 0 packets at the three phases; 526 to 594 age drops with ``out_ready`` low at 15% of the edges, 0.91 of the ready cycles used
     - ``packet_ready`` needs ``out_ready`` high at one of the last three edges
     - 90 / 90 / 90; no age drop, 0.973 to 0.975
   * - Markers lost by the soft reset or a test start
     - marker reset: 8 of 20 T0 cases and both epoch cases lost; ``MARKERS_WAITING`` 0
     - markers stay counted until their last beat leaves; decided ones return to their queues while ``rst_data_n`` is low
     - 0 of 22 lost; ``MARKERS_WAITING`` 1
   * - ``bist_en`` rising in the first cycle after reset
     - bist start: 5 of 10 starts missed
     - start synchronizer runs through reset
     - 10 of 10, ``bist_done`` at E + 10,252
   * - ``rst_n`` in mid-test
     - bist reset: 64 assertion failures at 8 of 13 points
     - the BIST_EN assertions leave out changes forced by ``rst_core_n``
     - none

The locked bench passes 16 of 16 on the repaired RTL (3.00 cycles a packet), and the mutants check now reads 86.7% (bar 85%), so its pending row was removed.

Tap line at the tree stage
--------------------------

With a 50% clock at the pin the clock pad leaves tap 0 high for about 6.0 of 10 ns at the banks (run 016: last bin of the first half 1.69 to 1.82 ns at the typical corner). Tap 0 is now the AND of the root and a copy delayed by sd1 gates. Each trial ran ``make cts`` and ``make count-windows`` at 45%, 50% and 55% on the placement estimate.

.. list-table:: Tree-stage trials, typical corner, 50% clock at the pin
   :header-rows: 1

   * - Line
     - High half at the banks
     - Widest bin
     - Cause of the widest bin
   * - sd3+sd2 stages, 5 sd1 gates
     - 5.357 to 5.371 ns
     - 0.999 ns
     - last bin of the first half; stage 1 1.05 ns (time base clock cells 600 um away on tap 1)
   * - sd3+sd2, 8 sd1, time base clock cells beside tap 1
     - 5.006 to 5.020 ns
     - 0.936 ns
     - seven stages of 0.58 ns and seven of 0.61 ns leave no half period that holds both last bins under 0.833 ns
   * - sd1+sd3+sd2, 5 sd1
     - 5.354 to 5.369 ns
     - 0.836 ns
     - stages of up to 0.84 ns
   * - buf_1+sd3+sd2, 7 sd1 (84f1427)
     - 5.112 to 5.127 ns
     - 0.769 ns
     - first stage
   * - the same with ``u_tap0_match`` (1f29913)
     - 5.128 ns (channel 1)
     - 0.742 ns
     - last bin of the first half

The shortened high phase no longer left room for the time base's incrementer between the rising and the falling tap edge (the flow's report showed count_gray_half 1.5 ns short at slow), so the count is held one ahead and the half-period copy takes a register through the Gray code alone.

Layout of 84f1427 (flow extraction)
-----------------------------------

Stage times (12 threads): synthesis and placement about 4 min, tree 4 min, global route 421 s, detailed route 1,167 s, extraction 17 s, ECO 2,815 s, open check 25 s, reroute about 10 min. The reroute's open check then stopped the flow: 100 open nets, 99 of them the enable nets of moved clock gates. Each such net had the name of its own buffer's instance (``..._enable``), so the extraction's node names read as pins of that instance (STA-1652 on every one). ``cts.tcl`` now names the buffer ``..._enable_buffer``. The hundredth, ``clock_branch_4_clock``, was not traced.

Own checks on the routed layout (``5_2_route`` with the flow's extraction; the typical SPEF is the slow one with its capacitance scale set back to 1):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Widest fine bin, typical, 50%
     - 0.828 ns (limit 0.833), the first stage at channel 15 (0.819 / 0.828 ns against 0.60 to 0.70 for the rest)
   * - Count-copy windows at 45%, 50%, 55%, every corner
     - all hold; smallest margin 0.363 ns (fast, count_gray after its half starts), 0.936 ns before the end of a half (slow, 45%)
   * - Output port at 45% and 55%, every corner
     - setup at least 0.888 ns (fast, 45%), hold at least 0.824 ns (slow, 55%)
   * - Clock tree, slow / typical / fast
     - 2.899 / 0.835 (skew over 0.8 ns), 1.900 / 0.555, 1.334 / 0.412 ns

After the ECO and its reroute (``5_4_reroute`` with its extraction; an STA session a mode and corner with sign-off's mode files):

.. list-table:: Worst slack after the ECO (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.013 / +1.483 / +1.388
     - -0.283 / -0.150 / -0.069
   * - shift
     - +16.55 / +16.48 / +16.39
     - +0.250 / +0.169 / +0.095
   * - capture
     - +16.55 / +16.48 / +16.39
     - -0.756 / -0.558 / -0.419

- Run 025's setup miss on the merger heads' gate enables is gone: 94 of 258 gates took an enable buffer, and the worst func setup is now a merger tree path (``final_payload_q[10]``, +0.013 ns at slow).
- Hold in shift from the capture banks passes.
- Hold in func misses into the time base's scan inputs from ``now_coarse``: the duty correction puts the tap clock about 1.4 ns later at slow, and the three scan delay cells no longer cover it. The scan stitch now puts five.
- Hold from ``scan_en`` in capture still misses: the ECO's setup repair, which times ``scan_en`` at the 10 ns functional period, had sized all eight delay cells to buffers (1.1 ns in place of about 5.6 ns at slow). The delay cells are now dont_touch.
- Clock-pin slew at typical: the count reset synchronizer's flops sit beside tap 1 and are no longer the worst. The gates of FIFO pair 5 read up to 0.264 ns at their clock input on this extraction. They are cell inputs, not register clock pins.
- Skew at slow 0.817 ns after the ECO (0.835 at route). The earliest flops are the merger's ``late_q``, eight flops beside the eight FIFO pairs behind one gate, whose leaves spread from 0.50 to 0.12 ns ahead of the mean; the balancing moved the gate up for its late leaves, which made its early leaves earlier. A tree-stage trial that let early leaf buffers take part in the balancing changed nothing: the balancing's own measure put the earliest pin at 2.721 ns, while the clock-tree check read 2.485 ns at ``late_q[6]`` on the same database. The difference is not traced, and the trial is not kept. The skew at slow stays open.

Not run: the rest of the flow (setup ECO, GDS), sign-off, power, DRC, LVS, IR and the netlist simulations. The figures of revision 2.0's sign-off stay those of run 025 until the repaired design is signed off.
