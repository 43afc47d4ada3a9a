Run 012: no buf_1, held scan delays, and the open-net check of the ECO route
============================================================================

The synthesized RTL of commit eb04e5f (unchanged since run 011) was taken through the whole flow in an empty folder by ``make final`` with the flow of commit ee5850c at twelve threads. Changes since run 011, each from a cause found in run 011's reports:

- ``sg13g2_buf_1`` is not used by any repair (placement, tree, global route, ECO). Run 011's buffers of that size drove 200 to 570 fF once routed.
- The scan delay cells in front of the time base's scan inputs are dont_touch. Run 011's placement repair had resized all of them to ``sg13g2_buf_1``, which left 0.3 of the 1.8 ns meant (hold -0.948 ns).
- The ECO stage marks the nets that it edits before the incremental global route (chain removal, SPI delay cells) for that route, and gives guides to any net that the incremental route left without one: run 011's ``spi_mosi_delayed28860`` had no wire.
- An open-net check (``flow/opens.tcl``, ``flow/open_check.tcl``) reads the extracted ECO route: a net with pins and no wire, or with a driver whose loads its parasitics do not all reach (OpenSTA's partially unannotated drivers), is open. The open nets lose their wires and are routed again (``flow/reroute.tcl``), and a second check stops the flow if any is still open. On run 011's ECO database the check lists the three nets that LVS found open there, and after the new route of those three, none.
- The ECO's shift-mode hold pass kept a margin of 0.15 ns.
- The first start of this run stopped at scan stitching, since a dont_touch cell refuses its supply connection (ODB-0369); the delay cells are now set dont_touch after it (commit ee5850c), and the run was started again from that stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 100 s
     - the netlist of run 011 again (13,209 synthesis buffers removed at floorplan)
   * - Floorplan to placement
     - 12 min
     - 52.11% utilization on the frozen core
   * - Clock tree
     - 4 min
     - 1,520 register tree buffers, 1,228 leaves; 95 chained rebuffer cells removed; 485 hold buffers
   * - Global route
     - 6 min
     - no overflow; design repair 43 buffers; 307 diodes; setup -0.080 ns and hold -0.169 ns (SRAM inputs) in the flow's two-corner view, tap clock and output port paths left out
   * - Detailed route
     - 35 min
     - 0 violations
   * - ECO (``flow/eco.tcl``)
     - 71 min
     - before: setup -1.038 ns, hold -0.100 ns on the extracted wires (merger ``final_payload_q``); design repair 92 buffers and 9 resized cells, setup repair 38 resized cells and 5 pin swaps to +0.051 ns, hold repair 91 buffers (func) and 205 (shift) in the flow's view; 435 cells new, resized or moved, 890 nets routed again; 48 antenna violations, two rounds to 0
   * - Open check, reroute, second check
     - 1 min, 21 min, 1 min
     - ``clock_trunk_0_clock`` and ``clock_branch_0_clock`` open again after the ECO route (as in runs 010 and 011); routed again; 0 open nets after it
   * - ECO report, finish, GDS
     - 1 min, 10 s, 13 min
     - 63,976 standard cells (1,162,738 um2); 59.38% utilization

.. image:: img/final_012.png
   :width: 600

Sign-off
--------

``signoff run signoff/prinia_tdc.toml -D flow=build/r12 --only`` every check but drc, beside ``--only drc`` in a run of its own, on the final database and GDS, at commit bfdb72e (the flow files equal those of ee5850c).

Result of the first run: SIGNOFF FAIL, 23 passed (lock, design, size, bench 16 of 16, structure, placement, antenna, equiv 6 of 6, crossings 18 of 18, coverage, corners, grid, macros, constrained, exceptions, sdc 39 of 39, power, gatesim 24 of 24, mutants, rtl 6 of 6, ir, goals, faults 9 of 9); open on their pending rows: slack, electrical, clocks and routing (only its ``tool:`` item top_layer); failed: parasitics and lvs, each only because a pending row had nothing left under it (both rows are removed), and record, whose figures moved (renewed by a later ``--record`` run of size, placement, exceptions, slack and bench); not applicable: frozen, rebuilt, levels. Times: routing 65 min, lvs 55 min, faults 10 min, the rest under 32 min.

.. list-table:: Worst slack (ns), run 012 (run 011 in brackets)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - -0.121 / +1.492 / +1.391 (-2.192 / +1.554 / +1.442)
     - +0.207 / +0.048 / -0.010 (-0.948 / -0.582 / -0.386)
   * - shift, capture
     - +16.560 / +16.492 / +16.391
     - -0.083 / -0.094 / -0.105 (-0.043 / -0.056 / -0.066)
   * - removal
     - met at every corner
     -

- Setup: 14 endpoints at the slow corner, 0.798 ns in all, all in the merger: a head word of group 0 in the lower logic channel to ``group_time`` in the upper one (picture below, 46 cells). The ECO had read +0.051 ns in its own view before legalization and the new route.
- Hold in func and bist: one SRAM data input at the fast corner (``write_word[0]`` into A_DIN[0] of SRAM 0), -0.010 ns. The time-base scan inputs, -0.948 ns in run 011, now pass with their delay cells held.
- Hold in shift and capture: scan inputs of channel capture banks, whose clock comes through their clock muxes (12 endpoints slow and typical, 21 fast). The ECO's shift pass never saw them: ``read_sdc`` adds to the constraints in force, the functional file cuts the clk input of every clock mux and the shift file the other input, so the registers behind the muxes had no clock in that pass. A session with the functional constraints and the cut lifted, then the shift file, reads -0.105 ns on the worst endpoint, as sign-off does. Fixed in commit f152b60.
- Electrical: capacitance on SRAM read-data outputs (5 pins slow, worst B_DOUT[27] of SRAM 6 at 78.5 fF against the SRAM's 64 fF; 1 typical) and slew on 4 pins at the slow corner (worst ``place18662/A``, 2.763 ns against 2.507 ns); the ECO's own report after the new route shows the same pins.
- Clocks: clock-pin slew 215.4 ps at typical (at most 150 ps) on 11 spare flops in the south band, which the tree builder feeds straight from an upper net. Since commit 4800981 each spare flop farther than the cluster diameter from its clock driver gets a buffer of its own; on run 012's placement that took the worst spare clock pin from 525 ps to 55 ps (placement estimate), not yet routed.
- Parasitics: every loaded net extracted whole; routing: no open, short or rule miss (the min-area misses of run 011 were on the broken trunk nets), top_layer counts the bond pads as in run 008; LVS: all 24 items.
- Power on the workload 115.04 mW (39.16 mW clock, 43.85 mW pads, 0.15 mW leakage); static IR drop 0.71% on VDD (8.52 mV) and 0.59% on VSS (7.09 mV), limit 1.6%.

DRC: sign-off's drc on this GDS, started beside the other checks, had not finished after 2 h 17 min and was stopped. It was run again alone the next day (``signoff run signoff/prinia_tdc.toml -D flow=build/r12 --only drc``, signoff 1.6d, at commit 39c54a8, 6,304 s beside run 014's flow): PASS, 3 of 3 items, 863 KLayout rules and density, 0 violations; 0 database shapes missing from the GDS and 0 cells differing. The kit's cells (SRAM, pads, bond pads, corner and filler cells) are black boxes, and 1,354 markers inside them where a bond pad meets its I/O cell are not counted (sign-off's notes).

Our own checks and simulations on the final netlist and database (SPEF from sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow / typical / fast
     - insertion 2.922 / 1.945 / 1.385 ns, skew 0.724 / 0.510 / 0.385 ns, all pass (run 011: skew 1.045 ns slow); earliest sinks the SRAM clock pins, latest merger and FIFO registers
   * - Utilization
     - 59.38% final, 52.11% at floorplan
   * - Current density
     - 47.1% of the DC limit on a 0.44 um Metal1 rail of VDD, 0 of 2,711,813 segments unmatched (PASS)
   * - TM2.bR, decap, spare distance
     - pass; 132.0 um over the cells, 467.5 um over the whole core (pending row)
   * - Each layout check on its broken input
     - clock tree, clock slew, current density, TM2.bR, spare distance and decap each fail as expected
   * - Floorplan check on the final database
     - first run stopped: its routing-layer item called a method that the Tcl API lacks, so it had never run on a routed database, and the scan-out gate check did not follow the buffers on ``test_mode``. Both fixed in commit 3aeb6ff; on the same database it then passes (62,131 routed signal nets read, none on TopMetal1 or TopMetal2), and fails on a copy with a 10 um signal wire on TopMetal1 (``tests/cases/signal_on_topmetal.tcl``, also a fault entry)
   * - Scan shift at 25 MHz, four chains of 2,083 flops
     - pass; stuck and swapped scan inputs fail as expected
   * - Four-state reset, RTL and netlist
     - pass; ``bist_done`` without reset fails as expected
   * - BIST on the netlist
     - pass (10,254 cycles, no flag); the stuck SRAM cell is caught (SRAM 5's flag)
   * - Falling edge to SRAM write, half-wrap assertion
     - pass (worst 69.856 ns); the broken copy trips the assertion

The netlist simulations run at zero delay with 0.1 ns on every flop and latch output, not with an SDF: the kit's cell models use edge paths with ``ifnone`` in their specify blocks, which Icarus does not support.

.. image:: img/units_012.png
   :width: 600

The hand-off views (``make lef lib spef sdc lvs-netlist``) were written from this database: abstract LEF, Liberty at three corners each on its corner's scaled extraction, nominal and corner SPEF, the SDC of the four modes, LVS netlist and CDL.
