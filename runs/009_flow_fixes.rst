Run 009: fixes from the first sign-off, stopped in detailed routing
===================================================================

The flow of commits 1429312 (delay cells ahead of the time base's scan inputs), a40d3ac (design repair on the global routes) and dbb6e97 (up to three antenna rounds), with the constraints of 6ec95f2 (port budgets from the clock pin), was run from the synthesized netlist of run 007 in an empty folder at eight threads. It was stopped after the first pass of detailed routing (16,213 violations, the usual count here) to free the machine for the sign-off of run 008, so it has no routed database and no sign-off.

What it showed before it was stopped:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Scan stitching
     - 29 time-base scan inputs behind three delay cells each (87 cells)
   * - Tree and hold repair (both corners)
     - 410 to 430 hold buffers, as in run 008; worst hold after repair +0.100 ns, the margin, with the input ports now timed from the clock pin
   * - Design repair at global route (20% margin)
     - 9 slew and 53 capacitance misses found, 55 buffers inserted; still no overflow (17.01% of Metal2 to Metal5 used)
   * - Timing at global route, flow SDC
     - clk registers -0.129 ns (``u_merger.final_time_q[12]``); hold -0.082 ns at a merger group register and -0.056 ns at an SRAM data input; the other misses are the scan enables, which the flow times at 10 ns

Not known: whether the 20% margin is enough for the routed wires (run 008 read 441 fF where the limit is 300 fF, which a 20% margin on global-route estimates does not cover if extraction reads more than about 1.2 times the estimate), and the routed and extracted timing of these changes.
