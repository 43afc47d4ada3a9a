Run 014: setup met, electrical buffers on extracted wires, buffered spare clocks
================================================================================

The synthesized RTL of commit eb04e5f (unchanged since run 011) was taken through the whole flow in an empty folder by ``make final`` at twelve threads, started at commit 39c54a8. The ECO script was changed once more at commit 23dadb8, before the ECO stage began (the stages before it read the same files at both commits); the run is that of the flow of commit 23dadb8. Changes since run 012, each from a cause found in run 012's reports:

- A spare flop farther than the cluster diameter from its clock driver gets a clock buffer of its own (commit 4800981): 59 on this placement.
- The ECO's shift-mode hold pass lifts the functional clock-mux cut first (commit f152b60), since the functional and shift constraints together had cut both inputs of every clock mux. It leaves every data input to the functional pass (commit 23dadb8), since run 013 had put hold buffers on data inputs whose functional setup that pass does not time.
- ECO margins of 0.2 ns for setup and 0.1 ns for hold, from what run 012 lost between the ECO's view and sign-off.
- After its design repair, the ECO puts one buffer on each net that repair_design left over a slew or capacitance limit on the extracted wires, at the driver for capacitance and at the load for slew (``flow/electrical_fix.tcl``, commit 39c54a8): run 012's SRAM read-data outputs and long nets of weak drivers stayed over because repair_design buffers along its own estimate of the net and not along the routed wire.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 65 s
     - the netlist of run 011 again
   * - Floorplan to placement
     - 7 min
     - 52.11% utilization on the frozen core
   * - Clock tree
     - 4 min
     - 1,520 register tree buffers, 1,228 leaves; 59 spare flops given a clock buffer each; 95 chained rebuffer cells removed; 486 hold buffers
   * - Global route
     - 7 min
     - no overflow; design repair 46 buffers; 252 diodes; setup -0.098 ns and hold -0.169 ns in the flow's two-corner view (the flow's report, tap clock and output port paths left out)
   * - Detailed route
     - 39 min
     - 0 violations
   * - ECO (``flow/eco.tcl``)
     - 76 min
     - before: setup -1.148 ns, hold -0.040 ns on the extracted wires; design repair 71 buffers and 12 resized cells, then 18 buffers on nets still over a limit (11 SRAM data pins, 2 write-arbiter registers, 5 long nets); setup repair 43 resized cells and 3 pin swaps; hold repair 142 buffers (func) and 815 (shift, data inputs left out); 1,101 cells new, resized or moved, 2,218 nets routed again; 51 antenna violations, two rounds to 0
   * - Open check, reroute, second check
     - 1 min, 24 min, 1 min
     - ``clock_trunk_0_clock``, ``clock_branch_0_clock`` and ``clock_branch_2_clock`` open after the ECO route (as in runs 010 to 012); routed again; 0 open nets after it
   * - ECO report, finish, GDS
     - 1 min, 11 s, 13 min
     - 64,697 standard cells (1,174,218 um2)

The ECO's own report after the new route reads -0.247 ns of setup, all on ``scan_en`` into scan-enable pins at the functional period: the flow's constraints leave ``scan_en`` free so that repair sees those paths, which sign-off times in shift and capture only.

.. image:: img/final_014.png
   :width: 600

Sign-off
--------

``signoff run signoff/prinia_tdc.toml -D flow=build/r14 --only`` every check but drc ``--record``, beside ``--only drc`` in a run of its own, on the final database and GDS, at commit e0f187a (signoff 1.6d; the flow files of that commit equal those of 23dadb8).

Result: SIGNOFF FAIL, 25 passed (lock, design, size, bench 16 of 16, structure, placement, antenna, equiv 6 of 6, coverage, macros, grid, parasitics, crossings 18 of 18, corners, constrained, exceptions, sdc 39 of 39, gatesim 24 of 24, power, mutants, rtl 6 of 6, ir, lvs 24 of 24, goals, faults 10 of 10); open on their pending rows: electrical, clocks, routing (only its ``tool:`` item top_layer); failed: slack and record, each only because a pending row had nothing left under it (setup, and the record's wire length, which this ``--record`` run renewed; both rows are removed), with slack's hold misses on their row; not applicable: frozen, rebuilt, levels. Times: routing 49 min, lvs 44 min, ir 28 min, the rest under 21 min.

.. list-table:: Worst slack (ns), run 014 (run 012 in brackets)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, bist
     - +0.017 / +1.777 / +2.560 (-0.121 / +1.492 / +1.391)
     - +0.317 / +0.108 / +0.024 (+0.207 / +0.048 / -0.010)
   * - shift, capture
     - +25.086 / +26.623 / +27.488 (+16.560 / +16.492 / +16.391)
     - -0.080 / -0.183 / -0.220 (-0.083 / -0.094 / -0.105)
   * - removal, recovery
     - met at every corner
     -

- Setup: met at every corner in every mode; TNS 0. The worst path is still in the merger (a head word of group 0 into ``group_time`` of group 1, +0.017 ns at the slow corner).
- Hold in func and bist: met at every corner (worst ``write_word[0]`` into A_DIN[0] of SRAM 0, +0.024 ns fast).
- Hold in shift and capture: one endpoint, ``spi_cs_n`` into the data input of its synchronizer's first flop (``u_spi.u_select_sync.stage1_q``), 0.080 / 0.183 / 0.220 ns in all at the three corners. The scan inputs of the capture banks, run 012's misses, now pass. The cause is the new cut of the shift pass: it left every data input out, this one too, which is reached from an input port and not from a register. A session with the shift constraints on this run's routed database reads -0.22 ns there, as sign-off does, and still does with the cut narrowed to register-to-register paths (commit 935501f), so the next ECO sees it.
- Electrical: no slew and no fanout miss at any corner (run 012: 4 slew pins). Capacitance over on 2 pins at the slow corner in every mode: ``group_payload[3]`` of merger group 0 at 307.5 fF against its flop's 300 fF (one load 890 um away; the net was not over in the ECO's list before its repair, and is over in the ECO's own report after the new route), and B_DOUT[1] of SRAM 0 at 66.4 fF against 64 fF (run 012: 5 SRAM outputs up to 78.5 fF).
- Clocks: the spare flops pass. Clock-pin slew 192.9 ps at typical (at most 150 ps) on 2 of 8,484 pins, worst ``prefetch_word_odd[5]`` of FIFO 2, which the tree builder hung on a level-8 net 988 um from that net's driver, beside the leaf buffers it drives. Since commit 19a65ce a flop on an upper net farther than 400 um from its driver gets a buffer of its own as the spare flops do (4 flops on this placement besides the 59 spares), not yet routed. Port skew passes (0.293 ns on the output port at the slow corner, at most 0.5).
- Parasitics: every loaded net extracted whole; routing: 0 of 63,163 signal nets open, no short and no rule miss; top_layer counts the bond pads as in runs 008 to 012; LVS: all 24 items.
- Power on the workload 115.18 mW; static IR drop 0.739% on VDD (8.87 mV) and 0.590% on VSS (7.08 mV), limit 1.6%.
- Cells: 56,601 synthesized (sign-off's count); 43,079 cells without buffers and ties (at most 93,000). Die 9,364,700 um2 (goal 9,365,000).

DRC: sign-off's drc check on this GDS in a run of its own beside the other checks (``--only drc``, at commit e0f187a): PASS, 3 of 3 items, 863 KLayout rules and density, 0 violations; 0 database shapes missing from the GDS and 0 cells differing; 6,597 s. The kit's cells (SRAM, pads, bond pads, corner and filler cells) are black boxes, and 1,354 markers inside them where a bond pad meets its I/O cell are not counted (sign-off's notes). With drc, 26 checks pass on run 014; slack and record failed only on the two rows that had nothing left under them.

Own checks and simulations on the final netlist and database (SPEF from sign-off). The layout checks ran twice: the first time, the timestamps of the final database had been renewed after sign-off's extraction (so that ``make`` would not rebuild the run for later flow commits), the clock-tree check therefore took sign-off's SPEF for stale and fell back to the placement estimate (and failed at the slow corner on that estimate, 3.543 ns and 0.926 ns), and it was stopped; the SPEF files were then given a newer timestamp, with their content unchanged, and the checks ran again on them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, slow / typical / fast
     - insertion 2.973 / 2.005 / 1.443 ns, skew 0.767 / 0.563 / 0.436 ns, all pass (run 012: 2.922 / 0.724 ns slow)
   * - Utilization
     - 59.59% final, 52.11% at floorplan
   * - Current density
     - 46.9% of the DC limit on a 0.44 um Metal1 rail of VDD, 0 of 2,702,049 segments unmatched (PASS)
   * - TM2.bR, decap, spare distance
     - pass; 132.3 um over the cells, 467.5 um over the whole core (pending row)
   * - Each layout check on its broken input
     - clock tree, clock slew, current density, TM2.bR, spare distance and decap each fail as expected
   * - Floorplan check on the final database
     - pass (62,852 routed signal nets read, none on TopMetal1 or TopMetal2; four chains of 2,083 scan flops)
   * - Scan shift at 25 MHz, four chains of 2,083 flops
     - pass; stuck and swapped scan inputs fail as expected
   * - Four-state reset, RTL and netlist
     - pass; ``bist_done`` without reset fails as expected
   * - BIST on the netlist
     - pass; the stuck SRAM cell is caught
   * - Falling edge to SRAM write, half-wrap assertion
     - pass (worst 69.856 ns); the broken copy trips the assertion

The netlist simulations run at zero delay with 0.1 ns on every flop and latch output, not with an SDF (see run 012's record for the reason).

.. image:: img/units_014.png
   :width: 600

The worst setup path (50 cells, +0.017 ns) lies in the merger's strip between the SRAMs of FIFO 2 and FIFO 3.

The hand-off views (``make views`` with the final database and the floorplan database held as they are, ``-o``) were written from this database: abstract LEF, Liberty at three corners each on its corner's scaled extraction, nominal and corner SPEF, the SDC of the four modes, LVS netlist and CDL.
