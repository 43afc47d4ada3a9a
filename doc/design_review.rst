Prinia-TDC design review
========================

The plan was reviewed twice before design work, each time from the requirements and the plan alone. Every finding came with a failing case and is fixed in the Prinia-TDC specification. DR-1 to DR-11 are from the first review and DR-12 to DR-17 from the second. DR-18 to DR-20 were found when the RTL was checked against the Prinia-TDC interface, and stood as open points of the specification until they were fixed. DR-21 was found when the count-copy windows were first measured at every capture bank of a built tree. R2-1 to R2-5 are from the review of revision 2.0 (clock gating), made in the same way before its RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 400 ns pulse on channel 3 at 0 ns is overtaken by a 30 ns pulse on channel 6 at 100 ns, whose word reaches the merger first. A 100 ns pulse 50 ns before a wrap goes out after the epoch marker, 655.36 us late at the receiver.
     - serious
     - An item is sent only when its age on the merger's time is 300 cycles, which is 301 cycles or more after its time and covers the saturated close and the path to the head. A pulse open at saturation is closed then.
     - ``test=order``, ``make model``
   * - DR-2
     - A first-transition code of 8 positions needs 12 at the fast corner, and the pad's duty error gives position 8 at typical. Position 8 wraps to 0 and the hit is 5 ns early.
     - serious
     - Each tap is an ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_dlygate4sd2_1`` (0.594 and 0.623 ns rising and falling at typical), and the position saturates at 7 in each half, so only taps 0 to 7 are built. The last reached bin of each half changes width instead. A line sized for the fast corner was not taken, because its bins would be 0.96 ns at typical.
     - ``tap_encoder_tb``, ``test=phase``, STA of the tap delays at every corner
   * - DR-3
     - With ``time_base`` as an ordinary tree sink, a -0.3 ns offset lies within the skew budget, and a hit 0.2 ns before a rising edge takes a count that has moved, 10 ns late.
     - serious
     - ``time_base`` is clocked from the tap line, with the offset and its window stated and checked as a generated clock (tap 2 after DR-12, tap 1 since DR-21).
     - ``test=phase``, placed STA of the tap-to-count relation, slow and fast
   * - DR-4
     - A ``t0`` restart of the count at 0x3000 makes a post-T0 hit at 0x00030 compare as earlier than a pre-T0 hit at 0x2FFD0, and no marker shows the new frame.
     - serious
     - ``t0`` no longer restarts the count. It is timed like a leading edge and sent as a T0 marker in time order. The time base runs through the soft reset.
     - ``test=t0``
   * - DR-5
     - ``out_ready`` low from 0 to 400 us with 512 hits on channel 0 from the first 20 us. A hit on channel 1 at 405 us is more than half a wrap newer and is sent first. A stall over 655 us spans two wraps with one marker candidate.
     - serious
     - A head older than 300 us is dropped and counted. Markers are never dropped, and waiting markers are counted.
     - ``test=stall400``, ``test=stall700``
   * - DR-6
     - A ``reset_sync`` on ``spi_sck`` loses the first two bits after ``rst_n``. In a hit domain the first pulses are lost. A soft reset leaves the toggles out of step and makes a phantom hit on every channel with an odd pulse count.
     - serious
     - The SPI shifter is reset asynchronously by the core reset and by ``spi_cs_n`` high, and a frame that began before reset ended is ignored until ``spi_cs_n`` has been high. The toggles take the core reset only, and each edge-detect register is cleared with its synchronizer and follows it through the soft reset. The time base count has its own reset synchronizer on the tap clock, so it runs when the ``clk`` side leaves reset.
     - ``test=resets``, ``test=soft_reset``, ``test=spi``
   * - DR-7
     - A prefetch read in the cycle that ``BIST_EN`` rises is a forbidden access. A hit during the march moves a write pointer, and after March C- FIFO 2 shows 41 words sent as hits with time 0.
     - serious
     - ``mbist`` holds the datapath in reset, keeps every enable low at the edges around each ``BIST_EN`` change, and hit words during the test are counted as drops. An RTL assertion checks the SRAM rule.
     - ``test=bist``, RTL assertion in every bench run
   * - DR-8
     - 16 heads and a marker need a fifth compare level, which adds a third 20-bit compare to the 1.7 mm crossing of cycle 2 (8.2 to 9.0 ns at slow).
     - minor
     - Cycle 3 compares the registered winner with the marker candidate. Levels 1 and 2 sit in both logic channels.
     - ``make model``, placed STA of the select-and-refill loop at slow
   * - DR-9
     - With a 210 um spare grid, points at the top of the south band and above SRAM row 1 are 171 to 175 um from any group. Points inside an SRAM are at least 193 um from a site.
     - serious
     - Pitch and origin are set from the floorplan (170 um). The whole-core figure cannot be met and stays pending with that reason.
     - spare-distance check on the placed design, over the cell area and the whole core, seen to fail once on a sparse grid
   * - DR-10
     - 18,150 cells in a 250 um north band is 66%, above the 0.65 placement density, while the south band sits at 13%.
     - minor
     - North band 330 um or more, south band 120 um.
     - density map of the first placement
   * - DR-11
     - In the southmost west slot the ``clk`` pad has the corner cell on one side, so only one ``IOVSS`` pad can flank it.
     - minor
     - ``clk`` takes the second slot from the south, between two ``IOVSS`` pads.
     - floorplan check of pad order and sides
   * - DR-12
     - With ``time_base`` on a quarter-period tap, count_a changes 4.0 + 1.1 ns after tap 0 at the slow corner, inside the second half where channels trust it.
     - serious
     - ``time_base`` is clocked from tap 2 (tap 1 since DR-21). STA checks at every corner that each count copy changes inside its own half period.
     - ``test=phase``, placed STA of the tap-to-count relation at slow, typical and fast
   * - DR-13
     - After a long stall, an epoch marker with time 0 has waited 350 us, and a hit at 350 us compares as earlier because they are more than half a wrap apart.
     - serious
     - A marker that has waited 300 us is flagged and wins without the time compare.
     - ``test=stall400``, ``make model``
   * - DR-14
     - The plan had two ``out_ready`` rules that disagreed on whether a beat moves with ``out_ready`` low.
     - serious
     - One rule. Every rising edge of ``out_clk`` with ``out_valid`` high transfers a new beat, and after ``out_ready`` is sampled low the chip stops as the interface states.
     - ``test=backpressure``
   * - DR-15
     - A ``t0`` edge just before a wrap reaches the merger after the wrap pulse, while the single marker candidate already holds the epoch marker, so the T0 marker is sent after it.
     - serious
     - T0 markers have their own candidate, fed by a 4-deep queue. The rate and stall it covers are stated.
     - ``test=t0``, ``make model``
   * - DR-16
     - A soft reset or a memory test deletes a waiting epoch marker while the time base runs on, so the receiver misses an epoch.
     - serious
     - Marker candidates, the T0 queue and the waiting count are kept through the soft reset and the memory test. Only ``rst_n`` clears them.
     - ``test=soft_reset``, ``test=bist``
   * - DR-17
     - Expired heads are dropped one per loop for the whole chip, so 16 full channels take 246 us to drain and their heads stay beyond half a wrap.
     - serious
     - Every channel drops its own expired head in parallel in cycle 3 of every loop, except an odd channel held for one loop after both heads of its pair were loaded. Its drops then come every 60 ns at worst, and heads stay below about 310 us old.
     - ``test=stall400``, ``make model``
   * - DR-18
     - A pulse on channel 2 rises at {1000, 0} and falls at {1263, 8}, 4216 bins later, with ``DEAD_TIME`` = 20. The close at the limit was decided when ``now_coarse`` reached 1264, before that falling edge had left the synchronizer, so the pulse ended at {1264, 0}. A rising edge at {1283, 12} is 324 bins after the falling edge and is accepted by the interface, but was 316 bins after the close and was dropped.
     - serious
     - A pulse of 4224 bins or more ends at its rising edge plus 4224 bins, and any shorter one at its falling edge. A falling edge processed while the pulse is open closes it by that rule. Without one, the close is decided at ``now_coarse`` - L = 272, after every falling edge from before the limit has been processed. The hold-off margin drops from 24 to 16 cycles.
     - ``test=fifo_full,saturation``, ``make check-model``
   * - DR-19
     - A 6 ns pulse on channel 5 whose two edges reach the channel in one cycle. The rising edge went first and the falling edge waited a cycle, so ``word_valid`` rose 5 cycles after the synchronizer took the falling edge, and the word was written up to 8 cycles plus the pad delay after the clock edge before the falling edge. The eight-cycle budget then held only because the falling edge comes at least the 4 ns high time after that clock edge (75.7 ns measured by ``make fifo-latency-sim`` on the old RTL, 69.9 ns after the fix).
     - serious
     - In state ``IDLE`` both edges are processed in one cycle, and the word takes the leading time directly. The ``hit_channel`` assertion now checks exactly 4 cycles for every falling edge that closes a pulse, at the limit or not.
     - ``test=phase,short_pulses``, ``make fifo-latency-sim``, ``hit_channel`` assertion in every bench run
   * - DR-20
     - During a stall, channels 6 and 7 both hold expired heads. After both heads are loaded in one loop, head 7 is held for the next loop, so channel 7 drops once every six cycles, not every three as the interface stated. Its head age then grows by up to 2 cycles per word.
     - minor
     - No change to the merger. The interface states the hold and the odd channel's drop rate. The specification bounds the age at 31,031 cycles over 514 words, below the half wrap of 32,768, and a ``merger`` assertion fires on any valid head whose age reaches 32,768 cycles.
     - ``test=stall400``, ``test=stall700``, ``make half-wrap-sim-fails``
   * - DR-21
     - With a 50% clock at the pin, the ``clk`` pad's slower falling edge leaves a second half period of 3.83 ns at the banks at the slow corner, not the 4.6 ns estimated. On tap 2, ``count_gray_half`` changes up to 3.32 ns after tap 0 falls, and with the bank flop's 0.43 ns setup at its pin's slew, 0.3 ns skew and 5% variation it settles 0.415 ns too late (tree database, placement parasitics). A hit late in that half takes a moving copy and can be 10 ns off.
     - serious
     - ``time_base`` is clocked from tap 1. The half periods, both copies and their margins are measured at every bank and corner on the final layout with sign-off's parasitics, and the specification gives the measured figures and the duty-cycle range at the pin.
     - ``make count-windows`` (run by ``make signoff``), ``make -f flow/checks.mk count-windows-fails``
   * - R2-1
     - Revision 2.0. CTS takes each clock gate's clock pin as an ordinary sink, so gate pins and ungated flops end at one latency. A gated flop of channel 15 is then clocked 0.3 to 0.6 ns after the channel's never-gated synchronizer, which leaves about 0.2 ns of the 0.8 ns skew for the upper tree, and channel 15 and the merger heads go past 3.5 ns of insertion.
     - serious
     - Each gate drives a tree of its own, built before the register tree, and its clock pin is hung one level above that tree's depth, so the gate and its tree stand in for the stages of the register tree that they replace. The enable budget is the period less the uncertainty, the gate's delay and its tree, and the gate's setup, timed at the slow corner on the placed and the routed tree.
     - our clock-tree script over every flop through the gates at every corner, and its broken input ``unbalanced_gate``; sign-off's clock-gating checks in every mode
   * - R2-2
     - Revision 2.0. The read-data register beside each SRAM loads per FIFO read and is gated. During BIST no functional read is issued, the register keeps 0, March C-'s first r1 reads 0, and ``bist_fail`` rises for every SRAM.
     - serious
     - No register that ``mbist`` writes or reads through is gated. BIST writes through the macro's own BIST port, and reads through ``prefetch_word_even`` of each FIFO, which stays on the free clock.
     - ``test=bist`` on RTL and on the final netlist (``gatesim``), ``make bist-sim`` on the final netlist
   * - R2-3
     - Revision 2.0. A copy and its valid bit share the gate opened by the toggle edge. The encoder takes the copy in the next cycle, but the gate is closed then, so the valid bit stays 1 and the same hit word is written twice. An SRAM enable in the write staging fails in the same way.
     - serious
     - Only flops that load exactly on a gate's enable stand behind it. Valid bits, strobes and SRAM enables, which one event sets and another clears, keep their own logic on the free clock.
     - the testbench, which matches every hit word once against the reference model, and its mutants on the gated RTL
   * - R2-4
     - Revision 2.0. Hits that arrive during BIST are counted as drops while ``mbist`` holds the datapath. A rule that no gated register loads during a hold leaves the 16-bit drop count at 0 after about 210 hits per channel in the 102 us of March C-.
     - minor
     - A gate's enable holds every event that loads its group, in every mode, so the drop counters' gates open on a drop during BIST.
     - ``make bist-drops-sim`` (hits on every channel during BIST, every drop count read over SPI after it), and its broken input
   * - R2-5
     - Revision 2.0. Leaf clusters set from slew alone let a gate drive its 16-flop group directly, which fails the fanout check.
     - minor
     - A gate counts as a driver. Its flops are split into clusters of at most eight behind buffers, and the buffers again while there are more than eight.
     - sign-off's electrical (fanout, slew) and clocks checks on the release run
