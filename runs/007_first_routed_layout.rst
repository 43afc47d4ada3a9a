Run 007: clean rebuild, first complete detailed route, partial sign-off
======================================================================

The flow was run from synthesis in an empty folder with the files of commit 45341a5 (eight threads), so that every stage used the RTL as it now stands. Detailed routing and everything after it used the routing stage of commit ccd2d9d and the fill of commit d6ff79c. The floorplan is the earlier one, with SRAM rows 2 and 3 abutted; run 008 repeats the flow with the gap that this run showed to be needed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - 13 min 54 s
     - 753,087 um2 of cells without synthesis buffers (as at run 002); global route without overflow, 17.09% of Metal2 to Metal5 used
   * - Timing at global route (flow SDC, both corners loaded)
     - 
     - clk registers +0.002 ns after repair (43 buffers, 20 resized); all remaining setup misses on scan enables, which the flow times at 10 ns; hold -0.205 ns at SRAM data inputs
   * - Detailed route, first attempt
     - 48 min
     - no violation after 8 passes (16,011 after the first, 2,883 after the second); 4.42 m of wire and 429,000 vias. The antenna round that followed failed in detailed placement (DPL-0036: decap and fill held every row gap), and the routing was lost because the database was written only at the end
   * - Detailed route, second attempt (commit ccd2d9d)
     - 48 min plus 25 min
     - the same routing; 20 nets broke an antenna rule; decap and fill were taken out, 47 diodes placed, rows refilled (201,753 decap and fill cells), and routing repaired to no violation; 2 antenna violations left
   * - Finish and GDS
     - 13 min 30 s
     - fill cells, seal ring, merge, density fill

Sign-off, partial
-----------------

``signoff run --only`` with every layout and timing check but drc and lvs, on the final database and GDS of this run and with the constraints of the time (port budgets from the mean register clock arrival). All but routing finished within 18.5 minutes (ir last, at 1,096 s); routing was stopped after 40 minutes to free the machine for the sign-off of run 008, so it has no result here:

::

   PASS  size, structure, equiv, crossings, placement, parasitics, corners, grid, macros,
         power, ir, gatesim (24 of 24), rtl, exceptions, constrained
   FAIL  antenna      2 nets: net27463 on Metal2 at out_data[0]$_DFF_PN0_/SCE (ratio 292.73),
                      net27465 on Metal3 at out_data[9]$_DFF_PN0_/SCE (204.91), at most 200
   FAIL  electrical   17 of 37
   FAIL  slack        70 of 84: setup/func/slow -1.4336 ns (283 endpoints), hold/func/slow
                      -1.2327 ns (14), hold/shift/fast -0.23929 ns (60), ...
   FAIL  clocks       22 of 26: clock-pin slew 230 ps at typical (at most 150) on 10 spare flops
   FAIL  sdc          31 of 39: port budgets counted from the mean register clock arrival,
                      where the limits count from the clock pin

Causes, read from the reports
-----------------------------

- **Setup.** The worst path (``u_merger.now_q[2]`` to ``head_expired_q[3]``) passes three ``sg13g2_buf_1`` buffers that placement repair put on the merger's time broadcast, each driving 275 to 331 fF of routed wire with slews of 1.4 to 2.1 ns. Global-route parasitics had put these nets well under their limits, and the flow has no repair after detailed routing. The same buffers make most of the 140 capacitance misses at the slow corner.
- **Hold in func.** Scan inputs of time-base flops clocked from the tap line (``u_count_reset.stage1_q``, ``binary_q``, ``count_gray``) follow ``clk`` flops in their chains. The tap clock reaches them up to 1.2 ns later, and sign-off times the SCD pin whatever ``scan_en`` holds. The flow keeps tap-clock hold out of repair, so nothing mended them.
- **Hold at SRAM inputs.** ``write_word`` to ``A_DIN`` of FIFO 5 misses by up to 0.24 ns at the fast corner; the flow's hold repair, with both corners loaded, read these within 0.05 ns.
- **Port budgets.** The constraints placed every port budget at the mean register clock arrival (2.47 ns at the slow corner); the limits count them from the clock pin. Commit 6ec95f2 moved them to the pin, which turns the clock insertion into input hold misses on ``out_ready``, ``scan_in`` and the SPI inputs that the layout of run 008 was not repaired for (see its record).
- **Clock tree at extraction.** With extracted parasitics the register clock arrives 2.3 to 2.5 ns after the pad at the slow corner, against 2.6 to 3.6 ns with the placement estimate.

This run decided the SRAM gap (run 008) and the fixes listed in the README under Open items.
