Prinia-TDC specification
========================

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer in IHP SG13G2. Each hit input carries one pulse per hit from a charge-to-time front end. We time both edges of every pulse against a common 16-bit Gray count of the 100 MHz core clock (10 ns coarse bins) and a line of delayed clock phases (fine bins of about 0.6 ns at the typical corner). Each pulse becomes a 32-bit hit word, which waits in an SRAM FIFO until a sorting merger sends it in time order, together with epoch and T0 markers, over a 16-bit source-synchronous port.

The chip is one flat level of about 34,000 standard cells and eight 1024x32 two-port SRAMs inside a 96-pad ring. What is seen at the pins is fixed by the Prinia-TDC interface, and this specification does not repeat its rules. It gives the units, the internal rules behind the pin behaviour, the sizes and margins, and the floorplan as placed.

Figures marked (estimate) rest on scaled cell delays, on cell counts or, at the fast corner, on the SRAM's -55 C view (see Clocks and modes). Figures marked (STA, light load) come from OpenSTA on the kit Liberty before placement. Both are replaced by placed and routed STA as those become available.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Cells
   * - ``time_base``
     - ``u_time_base``
     - Gray count, its half-period copy, the count's own reset synchronizer, ``now_coarse``, wrap pulse, epoch count
     - 200
   * - ``tap_line``
     - ``u_tap_line``
     - Root clock mux, taps 0 to 7 of kit delay gates, matched repeaters of the tap and count bundle
     - 255
   * - ``hit_channel``
     - ``channel_gen[i].u_channel``
     - Two capture banks, synchronization, encoding, edge order, hit word, dead time, enable
     - 1,268 each
   * - ``t0_capture``
     - ``u_t0``
     - Leading-edge bank for ``t0``, encoded like a channel
     - 243
   * - ``fifo_pair``
     - ``fifo_gen[k].u_fifo_pair``
     - One SRAM for channels 2k and 2k+1, write arbiter, pointers, read schedule, prefetch registers
     - 727 each
   * - ``merger``
     - ``u_merger``
     - 16 heads, compare tree, pair hold, marker state and candidate, hold-off and age rules, packets
     - about 6,400
   * - ``out_port``
     - ``u_out_port``
     - Two-packet buffer, beat serializer, ready rule, forwarded clock
     - 384
   * - ``spi_regs``
     - ``u_spi``
     - SPI slave, register file, crossings into ``clk``
     - 760
   * - ``mbist``
     - ``u_mbist``
     - March C- on all eight SRAMs through their BIST ports
     - 510
   * - ``reset_ctrl``
     - ``u_reset``
     - ``rst_core_n``, ``rst_chan_n`` and ``rst_data_n``
     - 27

``tdc_core`` instantiates every unit, and ``prinia_tdc`` holds ``tdc_core`` (``u_core``) and the pad cells. The wrappers (``sync_2ff``, ``reset_sync``, ``clock_mux``, ``clock_gate``, ``clock_inverter``, ``delay_cell``, ``bundle_repeater``, ``sram_2p_1024x32``) are counted inside the units that use them. All sizes are in ``prinia_pkg``. Every signal below is in the ``clk`` domain unless it is named otherwise.

Size
~~~~

The cell counts above come from Yosys synthesis of each unit alone, mapped at the slow corner. The ``tap_line`` figure is the part that survives in the chip (see Tap line). Synthesis of the flat chip gives 33,862 cells with ``TAPS`` = 16 and 33,530 with ``TAPS`` = 12, before buffer removal. The unit counts add up to more than the flat count because flat synthesis removes logic across unit boundaries.

The excess over the plan's 31,000 is in the merger (about 6,400 cells against 4,700, mostly the 512 head flops and the 16 age subtractors) and in the channels (1,268 against 1,100 each). The channel figure includes the saturation close and the edge pairing of DR-18 and DR-19 (Prinia-TDC design review), which added 25 cells per channel. The flat counts above were taken before that change and are about 400 cells low.

We keep ``TAPS`` = 16. The encoder reads only taps 0 to 7, so ``TAPS`` changes the chip by 332 cells (1%). With 12 taps each half period has 6 positions, which costs a quarter of the bin resolution and leaves a fine code that is no longer 16 bins per period. Neither value comes near 31,000.

Data flow
~~~~~~~~~

A hit edge clocks a capture bank of its channel, which latches taps 0 to 7 and both count copies. The channel copies the bank into ``clk``, encodes it, and forms the word when the pulse ends. The word is written to the channel's half of its SRAM, read back into a prefetch register, and loaded into the channel's head in the merger. The merger sends the earliest head or marker once the hold-off has passed. ``out_port`` cuts each 48-bit packet into three beats.

Time base and tap line
----------------------

Tap line
~~~~~~~~

The tap line is driven from its own branch at the clock root through a ``clock_mux`` (``u_root``). Tap i is tap 0 delayed by i stages, and each stage is one ``sg13g2_buf_1``, one ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd2_1`` (``delay_cell`` with ``SIZE`` 0, 3 and 2), about 0.65 ns at the typical corner. A single ``sg13g2_dlygate4sd3_1`` gives only about 0.4 ns there, and the buffer takes the stage from about 0.58 ns to 0.65 ns, so that seven stages span most of each half period.

The clock pad delays the falling edge of ``clk`` more than the rising one, by about 1.1 ns at the slow corner and 0.9 ns at the fast corner with the 1 ns input transition of the port constraints, so with a 50% clock at the pin the clock reaches the line high for about 6 of its 10 ns. Tap 0 is therefore the AND (``clock_and``, ``u_duty``) of the root and a copy of it delayed by seven ``sg13g2_dlygate4sd1_1`` gates (``DUTY_CELLS``). Tap 0 rises with the delayed copy and falls with the root, which takes about 0.9 ns out of the high phase at the typical corner, 1.4 ns at slow and 0.6 ns at fast. The pads and the sd1 and buffer gates have no delay in simulation, where the line sees a 50% clock.

The RTL describes 16 taps, but the encoder reads taps 0 to 7 only. Its position saturates at 7 (DR-2 in the Prinia-TDC design review table), so no tap beyond 7 can change the code. Synthesis therefore removes stages 8 to 15 together with their repeaters and bank flops, and the line as laid out is tap 0 and seven stages, about half a period long.

Taps 0 to 7, ``count_gray`` and ``count_gray_half`` travel together as one bundle of 40 lines to 17 destinations (channels 0 to 15, then ``t0_capture`` at index 16). Every line passes one root repeater (``sg13g2_buf_8``) beside the line and one trunk repeater (``sg13g2_buf_4``) for each group of four destinations, which is five trunks. Tap 0 reaches its root repeater through one ``sg13g2_dlygate4sd1_1`` (``u_tap0_match``), as every other tap does through its stage's last delay gate, so that all root repeaters see the same kind of edge. A trunk repeater drives at most eight bank flops, so each bank sees the same relation between taps and count as the line. CTS must not buffer the bundle. ``tap_clock`` (tap ``TIME_BASE_TAP`` = 1) is returned to ``time_base``, whose clock mux, half-period inverter and mux and count reset synchronizer the flow places beside tap 1.

In ``shift`` and ``capture`` modes ``u_root`` holds the line at 0. Every bank is then clocked by ``clk`` and captures a constant, and no path from the line is timed at the shift clock.

Encoder
~~~~~~~

The fine code is 4 bits, ``{polarity, position}``. The polarity is the inverse of tap 0, so it is 0 in the half period after tap 0 rises. The position is the index of the first tap from 1 to 7 that differs from tap 0, minus 1. A word in which none of taps 1 to 7 differs from tap 0 gives 7. Bits beyond the first transition are ignored, which removes bubbles.

With a phase p after the start of a half period and a stage delay d, the position is floor(p / d), saturated at 7. In the first half the rising edge runs down the line and d is the rising delay. In the second half it is the falling delay. The code is monotonic at every corner, and only the last reached bin of each half changes width.

The widest bin at the typical corner, with a 50% clock at the pin, must stay under 10/12 ns (0.833 ns), the bin of the 12 taps a period that the requirements accept. ``make count-windows`` measures the arrival of every tap at the D pins of every bank, reads the half periods and every bin of each half, and fails when that bin is wider. The stage delays spread from tap to tap, because each tap drives its own root repeater and wire, and code-density calibration takes the spread out.

.. list-table:: Fine bins at the capture banks, ranges over the 33 banks (run 029, sign-off's extraction, 50% clock at the pin)
   :header-rows: 1

   * - Corner
     - Half periods, tap 0 high / low
     - Bins
     - Last reached position
     - Widest bin
   * - slow
     - 4.677 to 4.721 / 5.279 to 5.323 ns
     - 0.013 to 1.179 ns
     - 4 / 5
     - 1.179 ns
   * - typical
     - 5.102 to 5.131 / 4.869 to 4.898 ns
     - 0.186 to 0.766 ns
     - 7 in both halves
     - 0.766 ns (limit 0.833 ns)
   * - fast
     - 5.297 to 5.307 / 4.693 to 4.703 ns
     - 0.353 to 2.280 ns
     - 7 in both halves
     - 2.280 ns

In run 029 the widest bin at the typical corner is at the T0 capture bank, in the second half (0.766 ns; run 028: 0.791 ns at channel 14). ``u_tap0_match`` gives tap 0 the edge of a delay gate like the other taps; without it, in the routed layout of run 026, the first bin of each half at channel 15 was the widest (0.828 ns). At the slow corner the line is longer than each half, and at the fast corner shorter, so the last bin there widens to over 2 ns. Only the typical corner is bound. With the clock at 55% the longer first half reaches a wider last bin at typical (1.128 ns at the T0 bank in run 029); the bound is stated for a 50% clock.

Count copies
~~~~~~~~~~~~

``time_base`` counts periods at the rising edge of ``tap_clock``. Let B be the count of the current period. The binary register holds B + 1, so that the half-period copy needs only the Gray code of a register in the high phase of the tap clock, which the duty correction shortens to about 4.5 ns at the slow corner. It drives two Gray copies into the bundle:

- ``count_gray`` (count_a) is Gray(B), registered at the rising edge of tap 1.
- ``count_gray_half`` (count_b) is Gray(B + 1), registered at the falling edge of tap 1 through ``clock_inverter`` and ``clock_mux``.

Take tap 0 rising at time 0 at a capture bank, and let period N begin there. count_a moves to Gray(N) at time t_a, which lies in the first half period. count_b moves to Gray(N + 1) at time H + t_b, which lies in the second half, H being the length of the first half. So count_a holds N for the whole second half, and count_b holds N for the whole first half.

A bank that sees tap 0 high (polarity 0) takes count_b, and one that sees tap 0 low takes count_a. The chosen copy is always the one that is not changing. A sample on the edge of tap 0 resolves to either side, and both give adjacent bins (period N - 1 with fine 15, or period N with fine 0). The coarse time is the Gray-to-binary value of the chosen copy, decoded in ``clk`` after the bank is copied.

t_a is one rising stage plus the clock mux, the time base's clock buffers and clock-to-Q, and t_b is one falling stage plus the inverter, the mux, the buffers and clock-to-Q. Both are measured at each bank from tap 0 at that bank, over every bit of the copy and both directions. Each copy must change at least a hold time plus skew after the start of its half period, and settle a setup time plus skew before its end. We take 0.05 ns for hold, the bank flop's setup at its pin's slew as the library gives it (up to 0.43 ns at the slow corner), 0.3 ns of skew for the spread of the hit net across a bank, and 5% of the copy's delay on each side for on-chip variation.

The board's clock may have a duty cycle from 45% to 55% at the pin. A duty cycle D moves the falling edge of ``clk``, and with it tap 0's falling edge and count_b, by (D - 50%) of 10 ns, so count_a gains that time before the end of its half and count_b loses it. ``make count-windows`` runs at 45%, 50% and 55% at every corner, with the clock of that duty cycle in the constraints, and fails when any margin at any bank is negative.

.. list-table:: Count-copy windows, worst over the 33 banks (run 029, sign-off's extraction, 50% clock at the pin, ns)
   :header-rows: 1

   * - Corner
     - t_a
     - count_a margin after tap 0 rises
     - count_a margin before tap 0 falls
     - t_b
     - count_b margin after tap 0 falls
     - count_b margin before tap 0 rises
   * - slow
     - 1.59 to 2.08
     - 1.16
     - 1.73
     - 1.73 to 2.13
     - 1.29
     - 2.33
   * - typical
     - 1.00 to 1.30
     - 0.60
     - 3.18
     - 1.07 to 1.33
     - 0.66
     - 2.94
   * - fast
     - 0.67 to 0.86
     - 0.28
     - 3.93
     - 0.70 to 0.87
     - 0.31
     - 3.33

At the ends of the range the smallest margin before the end of a half is 1.23 ns (count_a at 45%, slow) and 1.83 ns (count_b at 55%, slow), and the margins after the start are those of the table. Every window holds from 32.7% to 73.3% at the slow corner, which bounds the range (18.2% to 79.4% at typical, 10.7% to 83.3% at fast).

Tap 1 is the tap that balances the two ends. On tap 2, the tree database of the first layout gave count_b 0.415 ns too little before the end of the short half at the slow corner (DR-21 in the Prinia-TDC design review), which would put a hit late in that half a whole period off.

STA checks the count against the taps with ``tap_clock`` as a generated clock of ``clk`` at the output of tap 1. Our window check reads rising edges with the undelayed input of ``u_duty`` cut and falling edges with the delayed input cut, because the timer runs either edge through both inputs.

Time base outputs
~~~~~~~~~~~~~~~~~

``now_coarse`` is the binary register (B + 1) sampled at the rising edge of ``clk``. B changes at tap 1 of the previous period, so the path has nearly a full period, and ``now_coarse`` is the index of the period that the ``clk`` edge begins, which is the coarse count that a hit in that period receives. We first sampled the half-period copy here, which left half a period less the tap delay and failed by 2.09 ns after a trial tree.

``wrap`` is a one-cycle pulse in the cycle in which ``now_coarse`` is 0, found from ``now_coarse`` so that only a flop-to-flop path crosses from the tap clock. ``epoch`` counts wraps since ``rst_core_n``. The time base runs through the soft reset and the memory test, so the time frame never jumps.

The count and both copies are reset from ``rst_n`` through their own ``reset_sync`` (``u_count_reset``) on the count clock. They leave reset at the second ``tap_clock`` edge after ``rst_n`` rises, so the count already runs when the ``clk`` side leaves reset, and a hit in the first cycle after reset gets a count that advances with the next period. ``now_coarse``, ``wrap`` and ``epoch`` are on ``rst_core_n``.

In ``shift`` and ``capture`` modes ``clock_mux`` gives the count, its copy and every bank the plain ``clk``, after any inverter or tap, and the count takes ``rst_n`` directly.

Channel
-------

Capture banks
~~~~~~~~~~~~~

Each ``hit_channel`` has a leading bank clocked by the rising edge of its hit and a trailing bank clocked by the falling edge. The library has no falling-edge flip-flop, so the trailing bank uses rising-edge flops behind ``clock_inverter`` and ``clock_mux``. Each bank latches taps 0 to 7, count_a and count_b, and flips its own toggle flop. The toggles are reset by ``rst_core_n`` only.

Each toggle crosses into ``clk`` through ``sync_2ff``. Let c be the ``clk`` edge at which the first stage takes the new toggle value. The second stage differs from the edge-detect register (``toggle_seen_q``) after c + 1, the bank is copied into ``clk`` registers at c + 2, and the decoded time is valid after c + 3. The bank holds for 40 ns after its edge, longer than this takes, and its data paths are bounded by ``set_max_delay`` of one ``clk`` period.

The edge-detect register follows its synchronizer on ``rst_core_n`` and runs through the soft reset, so no reset makes an edge out of an old toggle value. The copy and decode registers are on ``rst_chan_n``.

Pulse rules
~~~~~~~~~~~

The input rules are those of the Prinia-TDC interface, section Hit input rules. The reasons behind their numbers are:

- Two edges of one kind at least 40 ns apart. A bank must stay unchanged until it is copied, at most about 30 ns after its edge. The remaining 10 ns covers the synchronizer's metastability window and the bundle delays.
- High and low time at least 4 ns. The two banks are separate, and the channel orders a leading and a trailing edge that reach it in one cycle (see Edge order). The 4 ns covers pulse shrinkage through the input pad and the hit net of about 40 flops (below 1 ns at the slow corner, estimate).

A pulse that breaks these rules gives one of the following, and the channel keeps working:

- A second edge of one kind within about 30 ns overwrites the bank before it is copied, so the word takes the later edge's time.
- If the toggle flips twice before the synchronizer samples it, the edge is not seen. An unmatched edge is then treated by the interface rules (a falling edge with no open pulse is ignored, and a rising edge while a pulse is open starts a new pulse).
- An edge that finds another already waiting waits in turn, and a third edge in that cycle is lost.
- A pulse narrower than the pad can pass is lost.

Edge order
~~~~~~~~~~

When the leading time L and the trailing time T are both valid in one cycle, the channel orders them by their times, using the wrap-aware compare (bit 19 of T - L):

- If T is not before L, the falling edge belongs to that rising edge, and both are processed in that cycle as one pulse, in every state. Its rising edge is judged by ``enable`` and by the dead time against the previous end, and if it is accepted the word is closed in that cycle (see Word formation). If the rising edge is dropped, or the channel is disabled, its falling edge goes with it. The state goes to ``IDLE`` either way. A pulse in progress is replaced without a word, as for any rising edge while a pulse is open.
- If T is before L and a pulse is in progress (states ``OPEN``, ``SATURATED`` or ``IGNORED``), the falling edge is processed first. The rising edge waits one cycle in a waiting register and is processed in the next cycle.
- If T is before L in state ``IDLE``, the falling edge is ignored and the rising edge is processed alone in that cycle.

Within the input rules, T before L means that the falling edge belongs to an earlier pulse, and the next edge comes at least 3 cycles later because two falling edges are 40 ns apart. A falling edge therefore never waits. T not before L with a pulse in progress happens only after pulses outside the rules have hidden a falling edge, which leaves the channel in ``OPEN``, ``SATURATED`` or ``IGNORED``. Ordering by the times then gives the next pulse its own time and width. A pulse left in ``OPEN`` that way is closed at the limit only in a cycle after which no falling edge arrives (see Word formation), so the word of a pulse whose two edges arrive in the cycle after that close is never refused by a word register that still holds the limit word.

Word formation
~~~~~~~~~~~~~~

The leading time L and the trailing time T are ``{coarse, fine}`` in bins, and W = (T - L) mod 2^20. The word is ``{time[19:0], width[11:0]}`` with time = L. The word register takes L from the open rising edge (``open_time_q``), or straight from the leading time for the two edges of a pulse processed together. The width limit is 4224 bins (264 cycles), and E = L + 4224 bins is the end of a pulse closed at the limit (``{L coarse + 264, L fine}``).

A falling edge processed in state ``OPEN``, or together with its accepted rising edge, acts by W:

- W of 2^19 or more. T lies before L, so the edge belongs to a pulse that was never seen (as when the input was high at reset) and leaves the open pulse alone.
- W below 4224. The pulse closes with width min(W, 4095) and ends at T.
- W of 4224 or more. The pulse closes at the limit with width 4095 and ends at E. The state goes to ``IDLE``, since the falling edge is used up.

A pulse with no falling edge processed is closed at the limit in the first cycle in which (``now_coarse`` - L coarse) mod 2^16 is at least 264 + D, with D = 8 (``CLOSE_WAIT_CYCLES``). It closes with width 4095 and ends at E, and the state goes to ``SATURATED``, in which its falling edge is ignored when it arrives. The close waits for a cycle in which no edge is processed, no word waits and no falling edge arrives in the next cycle (the trailing copy register, ``time_next``, is empty). A falling edge that arrives in the next cycle closes the pulse itself. Within the input rules it is the pulse's own late edge, and the pulse closes at the limit one cycle later with the same word and end. After pulses outside the rules have hidden a falling edge, it can belong to a new pulse whose two edges arrive together, which then replaces the open pulse (see Edge order), and the limit word is not sent. Both ways give the same word and the same end, so D changes only the cycle in which the word is formed.

No close follows a close at the limit in the next cycle, for any input, and two falling edges within the input rules close at least 3 cycles apart. A word is accepted within two cycles, since a refused word wins the next contention, so within the input rules every close finds the word register free. A close that found it full would lose its word.

D must let every falling edge with T < E be processed before the close is decided. Such an edge has a coarse count N of at most L coarse + 264. Its bank takes it in period N, and its toggle reaches the synchronizer at most the hit-pad delay p later (about 2 ns at the slow corner, estimate, which also covers the path from the bank to the synchronizer). The first synchronizer stage takes it at edge c of at most N + 2, because edge N + 1 ends period N and edge N + 2 comes one period later, so long as p plus the lag of tap 0 at the bank behind ``clk`` at the channel stays below about 9.8 ns (10 ns less setup). The edge is processed in the cycle after edge c + 3 (see Capture banks), in which ``now_coarse`` is c + 3 because ``now_coarse`` is the index of the period that a ``clk`` edge begins (see Time base outputs). That is at most L coarse + 269, so D = 5 is the least that works, and a ``now_coarse`` held back by hold repair only makes the close later. We take D = 8, which keeps the rule for a sum of p and that lag of up to about 39.8 ns, since the tree's offset at the banks is not known before CTS. The close is then decided 8 cycles later than before, which takes 8 of the 24 cycles of hold-off margin (see the hold-off table).

Dead time and enable:

- A leading edge with (L - T_last) mod 2^20 < ``DEAD_TIME`` x 16 bins is dropped with its falling edge and counted in ``dead_drops``. T_last is the end of the last accepted pulse, T or E as above. A dropped pulse leaves T_last as it is. T_last is forgotten 512 cycles after it, long after the longest dead time (255 cycles) and long before the 20-bit difference could wrap into a false drop.
- ``enable`` is sampled when the leading edge is processed. An accepted pulse is completed even if the channel is disabled before it ends. A rising edge on a disabled channel is not counted as a dead-time drop.

The channel holds ``word_valid`` with a stable word until ``word_accept``. For a falling edge that closes a pulse, at the limit or not, ``word_valid`` rises exactly 4 cycles after its c, since that edge never waits. ``fifo_pair`` then needs 2 cycles to the SRAM write (accept, write register, write), and 1 more when the other channel of the pair offers a word in the same cycle. An RTL assertion in ``hit_channel`` checks the 4 cycles for every such falling edge in every bench run, and assertions in ``fifo_pair`` check that a lone word is written in the next cycle and a waiting word in the one after.

From the falling edge to c is at most one cycle plus the hit-pad delay p. The falling edge therefore reaches the SRAM within 7 cycles plus p, and within 8 cycles plus p when the other channel of the pair writes first.

.. list-table:: ``hit_channel`` signals
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``hit``
     - in
     - 1
     - pad input, clocks the banks
   * - ``taps``, ``count_a``, ``count_b``
     - in
     - 16, 16, 16
     - the channel's slice of the bundle (taps 8 to 15 unread)
   * - ``enable``, ``dead_time``
     - in
     - 1, 8
     - from ``spi_regs``
   * - ``now_coarse``
     - in
     - 16
     - for the saturation close and the dead-time memory
   * - ``word_valid``, ``word``
     - out
     - 1, 32
     - finished hit word, held until accepted
   * - ``word_accept``
     - in
     - 1
     - ``fifo_pair`` took the word (written or dropped)
   * - ``dead_drops``
     - out
     - 16
     - saturating, cleared by ``rst_chan_n``

T0 capture
----------

``t0_capture`` is a leading bank with its own toggle, synchronizer and encoder, the same ``edge_capture`` as a channel's leading path. It gives a one-cycle ``t0_valid`` and the 20-bit ``t0_time``. Its ``clk`` side is on ``rst_core_n``, so T0 edges are timed through the soft reset. The same input rules apply to ``t0``.

FIFOs
-----

FIFO k holds channels 2k and 2k+1 in one ``sram_2p_1024x32``, at addresses 0 to 511 and 512 to 1023. Port A writes and port B reads. ``A_DLY`` and ``B_DLY`` are tied high, as the datasheet requires.

- Write arbitration. ``fifo_write_arbiter`` (``u_write_arbiter``) accepts a lone word in the cycle it is offered. When both channels offer a word in one cycle they alternate, starting with the even channel after ``rst_chan_n``, and the waiting word is accepted in the next cycle. The accepted word is registered and written in the following cycle.
- Full. A word that finds its half holding 512 words is accepted and dropped, and ``full_drops`` counts it. The same happens while ``bist_hold`` is high or ``rst_data_n`` is low, and in the first cycle after ``rst_data_n`` is released. The arbiter and the drop counters are on ``rst_chan_n``, and the pointers, levels, read schedule and prefetch registers on ``rst_data_n``.
- Prefetch. Each channel keeps its next word in a prefetch register beside the SRAM. The SRAM's clock-to-output is 7.48 ns at the slow corner, so ``B_DOUT`` goes straight into that register with only its load enable before it. A read issued in cycle r gives data on ``B_DOUT`` in r + 1, and the prefetch register is valid in r + 2.
- Read schedule. Port B makes at most one read per cycle, for a channel whose prefetch register is empty, with no read landing and words in the SRAM. A channel taken in the previous cycle goes first, and the even channel goes first when both or neither were taken.
- No read of the address being written in the same cycle, because the macro has no conflict handling. A word counts in ``level`` only after its write, so a first fill of a word written in the current cycle waits one cycle, and a full half takes no write.
- ``level`` is the number of words of the channel in the SRAM (0 to 512). With the prefetch register and the head a channel holds 514 words.

A refill after a single ``take`` in cycle 3 is read in the next cycle and the prefetch register is valid again at the next cycle 3. When both channels of a pair are taken in the same cycle 3, the even refill is read first and the odd one a cycle later, and the odd prefetch register is valid one cycle after the next cycle 3. The merger allows for this with the pair hold. Assertions in ``fifo_pair`` check that every refill is in time except the odd one of a pair taken together.

Merger
------

The merger holds one head per channel, an epoch marker candidate and a T0 marker queue. The order of the output stream, its compare, its ties, the hold-off and the age rule at the pins are given in the Prinia-TDC interface, section Order.

The merger's time is ``now_coarse`` delayed by one cycle (``now_q``), so that it changes frame in the same cycle as the wrap-counted marker state. An item with time t = ``{c, f}`` has the age now_q - c, less 1 when f is not 0, in whole cycles modulo 2^16. This equals (``{now_q, 4'b0}`` - t) mod 2^20 in bins divided by 16 and rounded down.

- An item is eligible when its age is at least ``HOLD_OFF_CYCLES`` = 300. Because ``now_q`` is one cycle behind, an item leaves 301 cycles or more after its time.
- A head is expired when its age is at least ``AGE_LIMIT_CYCLES`` = 30,000.

Select-and-refill loop
~~~~~~~~~~~~~~~~~~~~~~

The loop repeats every three cycles and runs whatever ``packet_ready`` does. Only the pop waits for ``packet_ready``, so age drops go on during backpressure.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
     - Registers at its end
   * - 1
     - logic channels A and B
     - Tree levels 1 and 2 over four groups of four heads (channels 0 to 3 and 8 to 11 in channel A, 4 to 7 and 12 to 15 in channel B). An empty head loses. Of equal times the lower channel wins.
     - four group winners (valid, time, hold flag, channel, width)
   * - 2
     - east region
     - Levels 3 and 4 over the group winners.
     - winner W
   * - 3
     - east region
     - Compare W with the pre-selected marker M, apply the hold-off and the age limit, pop, drop the expired heads, load every popped, dropped or empty head from its prefetch register.
     - heads, pair hold, packet to ``out_port``

Heads change only at the end of cycle 3, so W always describes a head that is still in place, and the next cycle 1 sees the new heads. Expired heads take part in the tree. Cycle 3 decides as follows:

1. M wins when it is valid and is flagged, or W is empty, or M is not later than W (a marker goes first on a tie).
2. Otherwise W wins if it is valid.
3. A winning W that is expired or held sends nothing in that loop.
4. The winner is sent when it is eligible (a flagged marker always is) and ``packet_ready`` is high. A hit pops its head with ``take``, and a marker leaves its candidate.

Every expired head that is not held and not popped is dropped in cycle 3 of every loop, the winner included. The expiry flag of each head is registered a cycle ahead against the age limit less one, and is exact in cycle 3.

We also considered leaving expired heads out of the tree, so that a loop is never lost to a drop. The order model showed why that is wrong: the channel's next word is still behind its expired head and is not in the compare, so a later word of another channel goes out first. An expired winner therefore blocks its loop.

Pair hold
~~~~~~~~~

When both heads of a pair are loaded in one cycle 3, the odd refill is not in its prefetch register by the next cycle 3 (see FIFOs). The odd head is therefore held for the next loop. It takes part in the tree, but it is not popped, dropped or loaded, and if it wins, nothing is sent in that loop. Popping it would leave the channel out of the following compare while its next word is still on the way. The hold lasts one loop, because a held head is not loaded.

A hold can cost a loop only when the held head is the earliest item. When both channels of a pair are dropping expired heads, the odd one drops only every second loop. The Prinia-TDC interface states this in section Order, and the bound that it gives on the age of a head is derived under Age rule.

Hold-off
~~~~~~~~

A word exists only after its pulse ends, so no item may be sent while a pulse that began earlier can still reach its head. The longest path from a leading edge at coarse count L to the first cycle-3 decision that sees its word is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - saturated close, decided when ``now_coarse`` reaches L + 264 + D (D = 8)
     - 272
   * - ``now_coarse`` behind the true period (clock insertion at its flops)
     - 1
   * - close to ``word_valid``
     - 1
   * - other channel of the pair accepted first
     - 1
   * - write register to SRAM write
     - 1
   * - first read after the write
     - 1
   * - partner refill read first
     - 1
   * - read to prefetch register
     - 2
   * - wait for cycle 3, head loaded
     - 2
   * - loop up to its cycle-3 decision
     - 3
   * - total
     - 285

An item later than L is sent only at a decision in which ``now_q`` is at least its coarse count plus 300, which is L + 301 cycles or later. ``HOLD_OFF_CYCLES`` = 300 therefore leaves 16 cycles of margin. A pulse closed by its falling edge is no later, since every falling edge that closes a pulse is processed by the cycle in which the close without one would be decided (see Word formation). The same rule applies to markers, so a hit from just before a wrap goes out ahead of its epoch marker.

Age rule
~~~~~~~~

The wrap-aware compare is correct while all candidates lie within half a wrap (2^19 bins, 327.68 us) of each other. A head older than 300 us is dropped and counted in ``age_drops``. Words of one channel are at least 40 ns apart and a loop takes 30 ns, so a channel that drops its expired head in every loop keeps up with its words as they expire.

With the pair hold, the odd channel of a pair whose even channel is also dropping drops one head every 6 cycles. We bound its oldest head as follows:

- An expired head is seen at a cycle 3 with an age of 30,000 to 30,002 cycles, and it is dropped there or, if held, one loop later. The first head of a run of drops therefore goes at an age of at most 30,005 cycles.
- Two words of a channel are at least 4 cycles apart in time (two rising edges 40 ns apart). Each drop comes at most 6 cycles after the last and finds a head at least 4 cycles younger, so the age at a drop grows by at most 2 cycles per word.
- A run of drops covers at most the 514 words that the channel held when it began. A word that enters later is less than 285 cycles old when it is written (see Hold-off) and reaches the head within 514 x 6 = 3,084 cycles more, far short of the limit.

The oldest head of any channel is therefore at most 30,005 + 2 x 513 = 31,031 cycles (310.3 us) old, and every head lies within that age of ``now_q``. That is below half the wrap (32,768 cycles, 327.68 us) by 1,737 cycles (17.4 us), so the spread of the candidates stays inside the range of the compare. An even channel, or an odd one whose partner is not dropping, drops every 3 cycles and only gains on its words. An RTL assertion in ``merger`` checks in every bench run that no valid head reaches an age of 32,768 cycles (bit 15 of its age, computed as for the expiry flag).

Dropping one head per loop for the whole chip would take 8192 x 30 ns = 246 us for 16 full channels and break the rule.

While expired heads drain they can win the tree and block hit output (rule 3 above). After a long stall hit output can therefore pause for up to 514 x 60 ns = 30.8 us. The pause always ends, because every channel's next head is younger than the one just dropped. We accept the pause, because it happens only while old data is thrown away.

With ``out_ready`` high and no loop lost to a held head, no word reaches the age limit. The chip holds at most 16 x 514 words and a few markers, and it sends one item per loop, so a word waits at most 8228 x 30 ns = 247 us. Under sustained overload the port carries about 97% of the beats that the ready edges allow (0.973 to 0.975 in ``make ready-pattern-sim`` with ``out_ready`` low at 15% of the edges at random), because a loop is lost only when ``out_ready`` was low at all three of its edges or the port runs empty. Age drops therefore start only when ``out_ready`` is low for more than about 15% of the time (1 - 247/300/0.97).

Markers are never dropped. A marker that has waited 300 us or more is flagged, and a flagged marker wins without the time compare, since every hit that can still be sent is younger.

Epoch markers
~~~~~~~~~~~~~

``merger_markers`` counts wraps since ``rst_core_n`` (``frame_q``, 8 bits), the epoch markers not yet sent whole (``markers_waiting``, 0 to 255), the markers of each kind decided and not yet sent whole (0 to 2 each) and the number of the last epoch marker decided. At ``wrap`` the count of waiting markers rises by one, and it falls when the last beat of an epoch marker leaves ``out_port``. The epoch candidate is valid while a waiting marker is not yet decided, and it is always the marker after the last one decided, with time 0. A wrap that finds 255 waiting, after 167 s of stall, is outside the specification.

Markers decided but not yet sent whole are left out of the counts below. The epoch candidate is eligible when more than one marker waits or ``now_q`` is at least 300. It is flagged when more than one marker waits or ``now_q`` is at least 30,000. While it is the only one waiting its age is ``now_q``, and once a second marker waits it is older than a wrap. The flag therefore stays until the marker is sent.

T0 markers
~~~~~~~~~~

A ``t0_valid`` with ``t0_enable`` set writes a T0 marker into a 4-entry queue (``T0_QUEUE_DEPTH``). An entry is freed when the last beat of its marker leaves ``out_port``, so a decided marker waiting in the port keeps its entry. A ``t0_valid`` that finds four entries is dropped and counted in ``t0_drops``. Each entry holds:

- its time, ``t0_time``;
- its frame tag, the wrap count (modulo 256) of the frame in which its time lies. It is ``frame_q``, less 1 when bit 19 of ``t0_time`` is set and bit 15 of ``now_q`` is clear (the edge came just before a wrap whose pulse came first).

The flag of the oldest entry is computed from its frame tag and time. It is set when two or more wraps have passed since its frame, when one has passed and ``now_q`` has reached its time again, or when its age is at least 30,000 cycles. It gives the same flag as an entry flag that is set once and kept, even after a wait longer than an epoch, so no flag is stored.

A T0 marker waits at least the hold-off, so with ``out_ready`` high the queue takes a ``t0`` edge every 0.8 us or slower without a drop, as long as the output keeps up with the hits. A T0 marker also waits behind every earlier hit, so behind a backlog of hits (640 hits in 400 cycles, for example) edges 0.8 us apart are dropped and counted. During a stall it holds four edges. At a ``t0`` period P, a stall shorter than 4P - 3 us loses no T0 marker (37 us at 100 kHz, 397 us at 10 kHz).

Marker pre-select
~~~~~~~~~~~~~~~~~

A register off the loop holds M, the earlier of the two candidates, with its eligibility and flag, and is updated every cycle. The T0 candidate goes first when no epoch marker waits or its frame tag equals the number of the last epoch marker sent. Otherwise the epoch candidate goes first, which also puts the epoch marker ahead on a tie at time 0. The pre-select uses no time compare, so it is exact after a stall of any length.

Marker state, the T0 queue and ``now_q`` are reset by ``rst_core_n`` only. They are kept through the soft reset and the memory test, which do not stop the time base. ``t0_drops`` and ``age_drops`` are on ``rst_chan_n``. Heads, the pair hold, the loop, the packet register and the buffer of ``out_port`` are on ``rst_data_n``, so the soft reset and the memory test clear the packets on their way. In every cycle in which ``rst_data_n`` is low, the decided markers that were not sent whole return to their queues: the read pointer of the T0 queue and the number of the last epoch marker decided step back by the counts on their way, which then clear. The markers are decided again after the reset, in order, and a marker whose packet was cut is sent again whole. ``out_port`` reports the last beat of each marker with ``epoch_sent`` or ``t0_sent``, from the type field of its packet.

Packets
~~~~~~~

Packet fields and beats are given in the Prinia-TDC interface, section Packets. A hit carries bits 6:0 of the number of the last epoch marker sent, a T0 marker all 16 bits of it, and an epoch marker its own number.

Output port
-----------

``out_port`` holds up to two packets. ``ready_q`` keeps ``out_ready`` from the last three edges. ``packet_ready`` is high when ``out_ready`` was high at one or more of these edges and the port holds no packet, or holds one and none is on its way from the merger. Two packets cover the three cycles from a cycle-3 decision to the buffer, so the loop never waits at full rate, where three beats per three cycles exactly fill the port. The three edges are those of one loop, so a receiver whose ``out_ready`` is low at one edge of every loop is still served at every decision. Once the receiver has held ``out_ready`` low for three edges, no word leaves its FIFO, and a channel holds exactly 514 words during a stall.

A beat is sent in every cycle in which ``out_ready`` was high at the last edge and a packet is held, and ``out_valid`` and ``out_data`` are registered from it. These two registers are on ``rst_core_n``, so a beat launched at the edge at which the soft reset or the memory test begins still reaches the pins whole, as the marker accounting above assumes. Beat and ready behaviour at the pins is the rule of the Prinia-TDC interface, section Beats and ready.

``out_clk`` is ``clk`` inverted at the port and delayed by two ``delay_cell`` instances, so its rising edge sits near the middle of the window that the port budget allows. With four cells ``out_data`` hold was 0.24 ns short at the slow corner, where the output pad rises 0.7 ns slower than it falls. Data and clock leave through the same pad type into 10 pF, so the pad delays cancel to first order. The output budget is checked in STA against ``out_clk`` at its pad.

Output timing
~~~~~~~~~~~~~

``out_data`` and ``out_valid`` must be valid from 4.0 ns before to 1.0 ns after the rising edge of ``out_clk`` at the pins, with 10 pF on each of them and on ``out_clk``. The port constraints set this as an output delay of 4.0 ns (max) and -1.0 ns (min) against ``out_clk``, a clock generated on the ``out_clk`` port from ``clk`` and inverted. A beat launched at a rising edge of ``clk`` is then captured at the ``out_clk`` edge that follows the next falling edge, half a period later, and no multicycle path is needed. Setup adds the 0.3 ns uncertainty to the 4.0 ns, and hold adds 50 ps to the 1.0 ns.

Both paths start at the ``clk`` pad and share the tree down to ``out_port``. The ``out_clk`` path then adds the falling delay of the input pad, the inverter and the two delay cells, and both leave through an ``sg13g2_IOPadOut30mA`` into 10 pF.

.. list-table:: Output port timing, from the ``clk`` edge at its pad (run 008, ns)
   :header-rows: 1

   * - Corner
     - Beat at its pad
     - ``out_clk`` edge at its pad
     - Beat ahead of the edge
     - Setup slack
     - Hold slack
   * - slow
     - 7.50
     - 13.19
     - 5.69
     - 1.486
     - 1.242
   * - typical
     - 4.73
     - 10.41
     - 5.68
     - 1.445
     - 1.740
   * - fast
     - 3.35
     - 8.97
     - 5.62
     - 1.360
     - 2.106

The times are those of the worst setup path, ``out_data[13]`` at every corner, and the worst hold is at ``out_data[5]``. ``make duty-timing`` times the port, and the whole functional mode, with the clock at 45% and at 55% duty at every corner. An early falling edge moves ``out_clk`` ahead of the beats and costs setup, and a late one costs hold. In run 029 the port kept 0.954 ns of setup (fast corner, 45%) and 0.790 ns of hold (slow corner, 55%), and the rest of the functional mode holds at both ends at every corner (worst setup +0.123 ns at slow). Run 028 had missed setup by 0.207 ns at 55% at the slow corner on a scan-chain hop from ``count_gray_half[7]``, on the half-period tap clock, into a channel's copy register; since then the scan stitching puts the tap line's flops together, those on the half-period clock first, so that a chain leaves them from a count-clock flop. The setup slack is the time by which the beat is ahead, less 4.3 ns, plus the credit for the common part of the two clock paths. The edge keeps its place within 0.07 ns over the corners, because the same kinds of cells and pads lie on both paths. Note that the input pad delays the falling edge of ``clk`` by 1.21 ns and the rising edge by 0.16 ns at the slow corner (1 ns input transition), and that difference is part of the delay of ``out_clk``.

SPI registers
-------------

The frame format, register map and timing are in the Prinia-TDC interface, sections SPI port and Registers. Inside the chip:

- The shifter and edge counter of ``spi_slave`` run on ``spi_sck`` (``clk`` in test modes, through ``clock_mux``) and are reset asynchronously by ``rst_core_n`` and by ``spi_cs_n`` high. ``spi_sck`` is low while ``spi_cs_n`` is high, so the release never meets an edge.
- The address, the read bit and the request toggles are registers on ``rst_core_n`` only, and they hold after the frame ends until the ``clk`` side has taken them.
- Each request toggle crosses into ``clk`` through ``sync_2ff``. The ``clk`` side takes the address (and the write data) one edge after the toggle leaves the synchronizer, and acts one edge later.
- ``CONTROL``, ``CHANNEL_ENABLE`` and ``DEAD_TIME`` are in ``clk`` and are reset by ``rst_core_n`` only. Status is read from its ``clk`` sources.
- ``soft_reset_request`` is a one-cycle pulse to ``reset_ctrl``.

With a the ``clk`` edge at which the first synchronizer stage takes a toggle:

.. list-table::
   :header-rows: 1

   * - SPI edge
     - SPI side
     - ``clk`` side
   * - 8th rising
     - read bit and address registered, read toggle flips
     - register sampled into the response register at a + 3
   * - 16th falling
     - response loaded into the shifter, bit 15 on ``spi_miso``
     -
   * - 24th rising, write frame
     - write data registered, write toggle flips
     - register written at a + 3, soft reset from a + 4

Edge a comes at most about one ``clk`` cycle after the SPI edge, so a write takes effect and a read is sampled within 4 cycles, and the soft reset starts within 5. The response register is stable at least 700 ns before the 16th falling edge at 10 MHz. The crossings are bounded by ``set_max_delay`` of one ``clk`` period with this reason.

Frames across reset. ``spi_cs_n`` reaches ``clk`` through its own ``sync_2ff`` (``u_select_sync``), which runs through reset. After ``rst_core_n`` is released, frames stay blocked until the synchronized ``spi_cs_n`` is high, at the second edge after the release at the earliest. A frame whose ``spi_cs_n`` fell before the edge that ends the reset is therefore ignored until ``spi_cs_n`` has been high. A frame whose ``spi_cs_n`` falls at or after that edge is served whole, because its first ``spi_sck`` edge comes at least 50 ns after ``spi_cs_n`` falls, when the shifter is already out of reset. An ignored frame writes nothing and a read in it returns 0. Its toggles still update the ``clk`` side, so both sides stay in step.

Memory test
-----------

``mbist`` runs March C- on all eight SRAMs together, writing through the A BIST port and reading through the B BIST port on one common bus, with a comparator per SRAM. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), one operation per cycle on one port, 10,240 cycles. Read data reach the comparators through the even prefetch register of each ``fifo_pair``, which loads ``B_DOUT`` while ``bist_enable`` is high, so ``READ_LATENCY`` is 3 from the command register to the compare. The ``mbist`` clock goes through ``clock_gate``, enabled while a test starts or runs and always in test mode.

The SRAM allows no access at the clock edge before or after ``BIST_EN`` changes, and its Liberty has no arc to check it. ``bist_en`` is synchronized by ``sync_2ff``, which runs through reset, so at the release it holds the pin and an edge in the first cycle after reset starts a test. The edge-detect register is reset to 1, so a pin held high through reset starts nothing. Let E be the edge at which the first stage takes ``bist_en`` high. The start is seen at edge S = E + 2, and a start while a test runs is ignored. Edges are numbered from S:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``bist_hold``
     - ``rst_data_n``
     - ``bist_enable``
     - Access sampled by the SRAM
   * - S
     - rises
     - 1
     - 0
     - last functional access possible
   * - S+1
     - 1
     - falls
     - 0
     - none
   * - S+2, S+3
     - 1
     - 0
     - 0 (rises after S+3)
     - none
   * - S+4 to S+6
     - 1
     - 0
     - 1
     - none
   * - S+7 to S+10246
     - 1
     - 0
     - 1
     - march
   * - S+10247, S+10248
     - 1
     - 0
     - 1 (falls after S+10248)
     - none
   * - S+10249
     - 1
     - 0
     - 0
     - none
   * - S+10250
     - falls
     - 0
     - 0
     - none
   * - S+10251, S+10252
     - 0
     - rises after S+10251
     - 0
     - none
   * - S+10253 on
     - 0
     - 1
     - 0
     - functional

``bist_hold`` is high for 10,250 cycles. ``bist_done``, ``bist_fail`` and ``bist_fail_sram`` are cleared at S and set at S+10250, which is E + 10,252. The FIFOs take no write until S+10253, so hit words are dropped and counted in ``full_drops`` from S up to two cycles after ``bist_done`` rises. Assertions in ``mbist`` and ``sram_2p_1024x32`` check that every enable is low at the edges on each side of a ``BIST_EN`` change. They leave out a change forced by ``rst_core_n`` (see Resets) and check every change that ``mbist`` makes itself.

While ``bist_hold`` is high, FIFO control, heads and ``out_port`` are in reset, so stored words are lost without a count and a packet in progress is cut off as under the soft reset. Channels keep timing edges. Markers wait and are sent after the test.

Resets
------

``reset_ctrl`` produces three resets, each asserted asynchronously and released at a ``clk`` edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
   * - ``rst_core_n``
     - ``rst_n`` through ``reset_sync``
     - everything on ``clk``, including hit toggles, marker state, T0 queue, SPI registers and ``mbist``
   * - ``rst_chan_n``
     - flop, low while ``rst_core_n`` is low and for the 16-cycle soft reset
     - channels' ``clk`` logic, write arbiters, drop counters, ``age_drops``, ``t0_drops``
   * - ``rst_data_n``
     - flop, as ``rst_chan_n`` and also low while ``bist_hold`` is high
     - FIFO pointers, levels, read schedule and prefetch, merger heads, pair hold and loop, ``out_port``

``rst_core_n`` is released at the second rising edge of ``clk`` after ``rst_n`` rises, and ``rst_chan_n`` and ``rst_data_n`` one edge later. The time base count has its own synchronizer (see Time base outputs). In ``shift`` and ``capture`` modes all three resets and the count reset are taken straight from ``rst_n``, so that shifting the reset flops never clears the chains that they drive.

Lengths
~~~~~~~

``rst_n`` must be low for at least 5 ``clk`` cycles with ``clk`` running. Every flop is cleared asynchronously, which takes well under one cycle through the reset tree. The length is set by the SRAM, because a reset in mid-test drops ``BIST_EN`` asynchronously and the SRAM then needs two edges with every enable low. The access at the last edge before such a reset comes next to the change and may corrupt its word. That does no harm, because the FIFOs are cleared, so the access-rule assertions are disabled while ``rst_core_n`` is low and ``BIST_EN`` is not held through the reset. We add one cycle for the reset tree and two of margin.

The soft reset lasts 16 cycles. It starts at the edge after ``soft_reset_request`` and must outlast the longest pipeline it clears: a toggle in the synchronizer (3 cycles), the channel's path to ``word_valid`` (5), the FIFO write (2) and a merger loop (3), 13 cycles in all.

A reset of ``rst_n`` in mid-test may corrupt the SRAM word being accessed, since its assertion is asynchronous. The FIFO contents are cleared anyway, so this does no harm.

Each domain alone
~~~~~~~~~~~~~~~~~

- ``clk`` domain. ``rst_core_n`` clears it all. No transfer is accepted during it. ``out_port`` and the channels leave reset one edge after it, and no packet can be eligible for 300 cycles.
- Tap clock. The count is held at 0 while ``rst_n`` is low and runs from the second ``tap_clock`` edge after ``rst_n`` rises. ``tap_clock`` runs during reset because it is ``clk`` delayed.
- Hit domains. The hit clocks do not run in reset and have no reset of their own. Their toggles take ``rst_core_n`` and the bank data has no reset. The first edge after the release is timed, because the edge-detect register was cleared with its synchronizer.
- ``spi_sck`` domain. It is reset by ``rst_core_n`` and, between frames, by ``spi_cs_n`` high. A frame that starts after reset ends is served, and one that started before is ignored (see SPI registers). A frame cut by ``spi_cs_n`` rising leaves the registers as they are.
- Soft reset. It takes ``rst_chan_n`` and ``rst_data_n`` low and leaves ``rst_core_n`` high. The toggles run on, and the edge-detect registers follow their synchronizers during it, so an edge during the soft reset is absorbed. An edge whose toggle reaches the first synchronizer stage at the edge before the release, or later, is timed.
- Memory test. It takes ``rst_data_n`` low only (see Memory test).

Ports during and after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - During ``rst_n``
     - First cycle after ``rst_n``
     - During soft reset
     - During memory test
   * - ``out_valid``, ``out_data``
     - 0
     - 0 (no packet can be eligible yet)
     - 0, a packet in progress is cut off
     - 0
   * - ``out_clk``
     - runs
     - runs
     - runs
     - runs
   * - ``out_ready``
     - ignored
     - obeyed (no packet is held)
     - ignored
     - ignored
   * - ``hit``, ``t0``
     - ignored
     - timed
     - not timed (``t0`` still timed)
     - timed, hit words dropped and counted
   * - SPI
     - ``spi_miso`` 0, frames ignored
     - a frame starting now is served, one already running is ignored
     - served
     - served
   * - ``bist_done``, ``bist_fail``
     - 0
     - 0
     - kept
     - 0 until the test ends
   * - ``scan_out``
     - 0 in functional mode
     - 0
     - 0
     - 0

The soft reset leaves ``t0_capture`` running because it is on ``rst_core_n``, and a T0 marker formed during the soft reset is queued like any other.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - ``capture``
     - ``bist``
   * - ``clk``
     - ``clk`` pad
     - 10 ns
     - 40 ns
     - 40 ns
     - 10 ns
   * - ``spi_sck``
     - ``spi_sck`` pad
     - 100 ns
     - ``clk``
     - ``clk``
     - 100 ns
   * - ``hit0`` to ``hit15``, ``t0``
     - ``hit[i]`` and ``t0`` pads
     - asynchronous
     - ``clk``
     - ``clk``
     - asynchronous
   * - ``tap_clock``
     - tap 1 of ``clk``
     - generated
     - line held at 0
     - line held at 0
     - generated
   * - ``out_clk``
     - generated on the port
     - from ``clk``
     -
     -
     -

Setup is judged at the slow corner with maximum RC, and hold at the fast corner with minimum RC as well, with 5% derates and 0.3 ns setup and 50 ps hold uncertainty. Capture runs at the shift clock, and the tap line is held at 0 in test, so the line is never in a 10 ns check in test. ``tap_clock`` and its inverted copy are created only once the clock tree is built. Created earlier, they are balanced against ``clk`` by the tree builder with delay buffers inside the line.

The kit has no SRAM Liberty at -40 C, so the fast corner joins the cell and pad libraries at 1.32 V and -40 C with the SRAM's fast view, which is characterized at 1.32 V and -55 C. The SRAM is expected to be a little faster at -55 C, so its clock-to-output at the fast corner is a lower bound, which is pessimistic for hold at the prefetch registers. Its setup and hold requirements at -40 C are not known. Figures that rest on this view are marked (estimate) where they appear:

- hold at every SRAM input at the fast corner (see Clock tree);
- the SRAM clock-to-output at the fast corner and the read-path slack that follows from it (same table).

The clock-tree figures at the fast corner use the view only for the load of the SRAM clock pins and are not marked.

The crossings are the hit and ``t0`` toggles and their bank data into ``clk`` (one-period ``set_max_delay``), the taps and counts sampled by the hit clocks (``set_max_delay`` of 19.0 ns, which covers the full 16-tap line at the slow corner, its repeaters and the root's place in the tree), the SPI toggles and response register, ``spi_cs_n`` into ``clk``, ``rst_n`` and ``bist_en``. No blanket false path is used.

Clock gating
~~~~~~~~~~~~

Revision 2.0 adds clock gates to take power off the clock pins of registers that hold their value. In release 1.1 the flops' clock pins and the clock tree take most of the core's 71.6 mW on the bench's workload (run 024), while the registers of a channel load in about 1% of its cycles there. Every register group of eight or more flops that loads on one enable stands behind its own ``clock_gate`` (``sg13g2_slgcp_1``), whose enable is that load condition, and the group's enable mux is gone. Groups under eight flops keep their enable mux.

The rules of the gating are:

- Only flops that load exactly when the enable is 1 stand behind a gate. Valid bits, strobes and SRAM enables, which one event sets and another clears, stay on the free clock with their own logic.
- An enable holds every event that loads the group, in every mode. The FIFOs' full-drop counters count words dropped while ``mbist`` holds the FIFOs, and the dead-time drop counters count during the memory test too.
- Each enable comes from ``clk`` flops within one cycle, never from a synchronizer's first stage.
- The test enable of every new gate is ``scan_en``. In ``shift`` every gate is open and the chains shift as in release 1.1. In ``capture`` the gates follow their functional enables at the 40 ns scan clock, so ``scan_en`` is timed into every gate's test enable and every scan-enable pin there.
- A group with an asynchronous reset keeps it, and its gate is also open while that reset is asserted. After a reset every enable is 0 until its first event. The open gate during reset lets simulators apply the reset at clock edges when the reset never toggles (all flops start at 0 in the testbench's simulator); in silicon the reset acts without a clock.
- Never gated: the synchronizers, toggles, valid bits and state of the channels, ``time_base``, the tap line and its bundle, the hit-clocked banks, the SRAM clock pins, ``prefetch_word_even`` (through which ``mbist`` reads every SRAM), the ``spi_sck`` side of ``spi_regs``, ``out_port`` and the existing gate of ``mbist``, whose test enable stays ``test_mode``. ``mbist`` writes through the macros' own BIST ports, so no write register is in its path.

.. list-table:: Gated register groups (open is the share of the bench's workload in which the enable is 1, from sign-off's activity on the trial netlist of run 024)
   :header-rows: 1

   * - Unit (copies)
     - Gate
     - Flops
     - Enable
     - Open
   * - ``edge_capture`` (33)
     - ``u_copy_gate``
     - 40
     - ``bank_changed``
     - 1.2%
   * - ``edge_capture`` (33)
     - ``u_time_gate``
     - 20
     - ``copy_valid_q``
     - 1.2%
   * - ``hit_channel`` (16)
     - ``u_waiting_gate``
     - 21
     - ``hold``
     - 0.1%
   * - ``hit_channel`` (16)
     - ``u_open_gate``
     - 20
     - ``rising``
     - 1.2%
   * - ``hit_channel`` (16)
     - ``u_fall_gate``
     - 20
     - ``close_word``
     - 1.2%
   * - ``hit_channel`` (16)
     - ``u_word_gate``
     - 32
     - ``word_load`` (the word now loads only when a pulse closes into a free register)
     - 1.2%
   * - ``hit_channel`` (16)
     - ``u_dead_drop_gate``
     - 16
     - ``dead_drop_q`` and the count not saturated
     - 0.1%
   * - ``fifo_write_arbiter`` (8)
     - ``u_write_word_gate``
     - 32
     - a word offered by either channel
     - 2.1%
   * - ``fifo_pair`` (8)
     - ``u_write_pointer_even_gate``, ``u_write_pointer_odd_gate``
     - 9 each
     - a write of that channel
     - 1.2%
   * - ``fifo_pair`` (8)
     - ``u_read_pointer_even_gate``, ``u_read_pointer_odd_gate``
     - 9 each
     - ``read_issue`` of that channel
     - 1.2%
   * - ``fifo_pair`` (8)
     - ``u_level_even_gate``, ``u_level_odd_gate``
     - 10 each
     - a write or a read of that channel, not both
     - 2.2%
   * - ``fifo_pair`` (8)
     - ``u_full_drops_even_gate``, ``u_full_drops_odd_gate``
     - 16 each
     - a dropped word of that channel, the count not saturated
     - 0.1%
   * - ``fifo_pair`` (8)
     - ``u_prefetch_odd_gate``
     - 32
     - ``read_landing_q[1]``
     - 1.0%
   * - ``merger``
     - ``head_gen[i].u_head_gate`` (16)
     - 32 each
     - ``take[i]``
     - 1.0%
   * - ``merger``
     - ``u_packet_gate``
     - 45
     - a packet sent
     - 16.6%
   * - ``merger``
     - ``u_age_drop_gate``
     - 16
     - any age drop
     - 0.1%
   * - ``merger``
     - ``u_late_gate``
     - 8
     - ``loop_three``
     - 33.4%
   * - ``merger_markers``
     - ``u_frame_gate``, ``u_waiting_gate``, ``u_epoch_gate``, ``u_t0_drop_gate``
     - 8, 8, 16, 16
     - wrap, a change of the waiting count, an epoch marker sent, a T0 drop
     - 0.1%
   * - ``merger_markers``
     - ``entry_gen[i].u_entry_gate`` (4)
     - 28 each
     - a T0 written to that entry
     - 0.0%
   * - ``spi_regs``
     - ``u_write_gate``, ``u_channel_enable_gate``, ``u_dead_time_gate``, ``u_response_gate``
     - 23, 16, 8, 16
     - a write request, a write of that register, a read request
     - 0.1 to 0.2%

The figures of 0.1% are the reset at the start of the run. The synthesized netlist has 257 new gates with 5,744 flops behind them, 69% of the 8,332 flops, and ``mbist``'s gate keeps its 57. The 1,067 flops left on the free clock are the valid and state bits, the synchronizers, registers that load in every cycle (the merger's compare pipeline, ``now_coarse``), ``prefetch_word_even`` and ``out_port``.

Clock tree of revision 2.0. Every flop sits below the register tree behind the same stages: its gate, a strong buffer and a leaf buffer, or a small buffer of about a gate's delay, the same strong buffer and a leaf buffer. The gate and the small buffer stand at the same place in the tree, which gives every gate its insertion offset (its own delay and its tree's) when the stages below match, and the tree builder sees only the gates' and the small buffers' inputs as sinks. Each gate stands at the centre of its leaf buffers, with its strong buffers (one for each part of its leaves within 300 um) beside it. Leaf clusters hold at most eight flops and a gate drives at most eight pins, since it counts as a driver. The tree builder clusters none of its sinks and stops its H-tree at regions of at most eight of them, with its own buffering. Three balancing passes then measure the flops behind every tree sink (gates, small buffers and the SRAM clock buffers) on the placement estimate: a sink whose latest flop lies more than 0.3 ns after the mean of all flops moves one level up the tree, and one whose earliest flop or SRAM pin lies more than 0.3 ns before it gets a buffer in front. Our clock-tree script measures insertion and skew on every flop, behind a gate or not, and fails when a gate's flops are missing or a gate is unbalanced (``unbalanced_gate``, a copy whose largest gate takes its clock from the pad). Run 025 (Prinia-TDC run record of run 025) gives 3.313 / 0.589 ns of insertion and skew at the slow corner at the tree stage on the placement estimate, and 3.065 / 0.718 ns on the flow's extraction of the detailed routes; the trials and the final figures are in that record. On run 028's layout it read 3.152 / 1.026 ns at the slow corner, over the skew limit: the flops behind one leaf of the merger's late gate lay 0.51 ns before the ungated flops' mean and those behind the head gates of channels 6, 7 and 12 up to 0.52 ns after it. The placement estimate that the balancing passes read had put the late gate three levels up for its far parts. The closing ECO now measures every ``clk`` register pin on the routed wires at the slow corner and puts an ``sg13g2_buf_4`` in front of each leaf buffer, gate or group buffer whose earliest pin lies more than 0.72 ns before the latest one, up to three a driver, and one in front of an SRAM clock buffer, so that an SRAM keeps most of its lead. In run 029 it placed 7 buffers (two late-gate leaves and three leaves of free-running flops), and the layout of release 2.0 reads 3.143 / 0.727 ns at slow, 2.079 / 0.505 ns at typical and 1.459 / 0.366 ns at fast (sign-off's extraction). In run 031 it read 0.798 ns before, between FIFO 1's SRAM clock and the merger's ``late_q``, and placed one buffer in front of each of the SRAM clock buffers of FIFOs 0 and 1; the layout of release 2.1 reads 2.932 / 0.717 ns at slow, 2.007 / 0.579 ns at typical and 1.443 / 0.460 ns at fast, from a flop of FIFO 0 to the merger's ``late_q``.

Floorplan
---------

The figures below are those of the floorplan as built since run 008, with SRAM rows 2 and 3 one row apart (Prinia-TDC run record of run 008).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the sources of commit 601bf4a, changed since for design review findings DR-18 to DR-21 and, in revision 2.0, for clock gating. Synthesis of the frozen RTL, as the flow runs it from a clean build (run 007), gives 753,087 um2 of standard cells without the synthesis buffers, the same as the first placement. The outline below is derived from that netlist under Die and core, and it has stayed fixed since the freeze:

.. list-table::
   :header-rows: 1

   * - 
     - Width
     - Height
     - Area
   * - Core
     - 2348.16 um
     - 2351.16 um
     - 5.521 mm2
   * - Die
     - 3058.56 um
     - 3061.80 um
     - 9.365 mm2

Later netlists are measured against the frozen core. Utilization is counted as standard cells plus SRAMs over the core, without the cells that placement, the clock tree and repair add.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - SRAMs
     - Utilization
   * - RTL freeze
     - 753,087 um2
     - 2,113,338 um2
     - 51.92%
   * - after the last RTL change
     - 763,632 um2
     - 2,113,338 um2
     - 52.11%

The last RTL change (the saturation close at L + 264 cycles and both edges of a short pulse in one cycle) added 10,545 um2 of cells. The floorplan check accepts 52% +/- 1 point.

Die and core
~~~~~~~~~~~~

The core is fixed from 52% utilization of the netlist at the freeze:

- standard cells 0.753 mm2 (the synthesized netlist after removal of the synthesis buffers);
- SRAMs 8 x 685.49 x 385.37 um = 2.113 mm2;
- core side sqrt((0.753 + 2.113) / 0.52) = 2.348 mm, rounded up to the site width (0.48 um) and the row height (3.78 um), which gives 2348.16 x 2351.16 um.

The pad row sits 140 um inside the die edge (70 um bond pad and 70 um seal ring offset), the pads are 180 um deep, and 35 um is left for the core ring, so the core starts 355 um from the die edge (355.2 and 355.3 um on the grid). The ring takes 29 um of the 35 um (see Power grid) and leaves 6 um to the pad cells. The die is 3058.56 x 3061.80 um. Between the 180 um corner cells each side has 3.06 - 2 x (0.14 + 0.18) = 2.42 mm for 24 pads, a pitch of about 100.8 um.

In run 008, 56,553 cells were placed, and the final layout holds 62,092 standard-cell instances of 1,118,269 um2, which with the SRAMs gives 58.53% of the core.

Pads
~~~~

- North: ``hit[15:0]`` and ``t0``, two ``VDD`` and ``VSS`` pairs.
- East: ``out_data``, ``out_valid``, ``out_clk``, ``out_ready``, with the five free slots as ``IOVDD`` and ``IOVSS`` between the outputs, because eighteen outputs switch 10 pF together.
- South: SPI, ``rst_n``, test and BIST pins, two ``VDD`` and ``VSS`` pairs.
- West: ``clk`` in the second slot from the south, between two ``IOVSS`` pads, and two ``VDD`` and ``VSS`` pairs.

Regions
~~~~~~~

The SRAM pins lie on one long edge on Metal2, on the south edge in R0, and the macro blocks Metal1 to Metal4. Metal5 is horizontal, so no signal crosses an SRAM from north to south. The SRAMs stand in two columns flush with the west core edge (x = 0 and x = 835.49 um), with a 150 um vertical channel between them, and keep a 10 um halo. The field is 1521 um wide, and the 827 um east of it holds the merger's levels 3 and 4, cycle 3 and ``out_port`` against the east pads.

.. list-table:: Rows from the south (core coordinates)
   :header-rows: 1

   * - Region
     - y from (um)
     - Height (um)
     - Contents
   * - south band
     - 0
     - 120.96
     - ``spi_regs``, ``mbist``, ``reset_ctrl``, test control, clock root beside the ``clk`` pad
   * - SRAM row 4, MX (pins north)
     - 120.96
     - 385.37
     - FIFO 3 (west), FIFO 7 (east)
   * - logic channel B
     - 506.33
     - 140
     - control and prefetch of FIFOs 2, 3, 6, 7, tree levels 1 and 2 for channels 4 to 7 and 12 to 15
   * - SRAM row 3, R0 (pins south)
     - 646.33
     - 385.37
     - FIFO 2, FIFO 6
   * - gap between rows 3 and 2
     - 1031.70
     - 3.78
     - nothing (see below)
   * - SRAM row 2, MX (pins north)
     - 1035.48
     - 385.37
     - FIFO 1, FIFO 5, back to back with row 3
   * - logic channel A
     - 1420.85
     - 140
     - control and prefetch of FIFOs 0, 1, 4, 5, tree levels 1 and 2 for channels 0 to 3 and 8 to 11
   * - SRAM row 1, R0 (pins south)
     - 1560.85
     - 385.37
     - FIFO 0, FIFO 4
   * - north band
     - 1946.22
     - 404.94
     - channels 0 to 15 west to east under their pads, ``time_base`` and ``tap_line`` at the middle, the bundle along the band

Every SRAM faces a logic channel with its pins. Rows 2 and 3 stand back to back, one row height (3.78 um) apart. The SRAM's n-well reaches to 5 nm inside its outline, so two abutted SRAMs leave a p-well sliver of 10 nm between their n-wells, which breaks NW.b1 (1.8 um). Sign-off's DRC, run on a GDS streamed from the unrouted database of the global-route stage, found eight such NW.b1 markers and 2,070 Metal2 spacing markers (M2.b) along the abutted edges. A gap of 1.79 um would meet NW.b1, and one row height leaves 3.79 um between the wells.

The heights are set as follows:

- The south band is 120 um, rounded up to 32 rows. The ``clk`` pad stands level with the bottom of row 4, and the band carries the clock trunk and the tap-line branch from it to the central channel with the first two buffers of each, because an SRAM row has no sites for them.
- Each logic channel is 140 um tall. It holds the control and prefetch registers of four FIFOs and tree levels 1 and 2 of eight channels, and it takes the pins of the two SRAM rows that face it.
- The north band takes what is left of the core height, 2351.16 - (120.96 + 4 x 385.37 + 2 x 140 + 3.78) = 404.94 um. The flow stops if it falls below 280 um. At that height the channels' 0.41 mm2 (from their unit synthesis) would fill the band to about 62%, the global placement density. The bundle repeaters are placed 60 um below the top core edge.
- The central channel is 150 um wide and is kept for north-south wiring and the clock trunk by a soft placement blockage beside each SRAM row. At the 0.48 um pitch it has 312 tracks on each of Metal2 and Metal4, 374 in all after the global router's layer adjustments (35% of Metal2 and 85% of Metal4 kept). Each channel pair's write arbiter stays in the north band, so one 34-bit write stream per FIFO runs south through the channel. Beside row 1 the eight streams (272 lines) take about 73% of those tracks (estimate), besides the trunk and the tap-line branch. Run 008 routed it without overflow.

Heads go east on Metal5 over the SRAMs or along the logic channels. Global placement has no region constraints, and the table below gives the cells that run 008 placed in each region (final database, cells other than fill and decap). Placement put the registers of ``spi_regs`` and ``reset_ctrl`` in the east region and those of ``mbist`` in logic channel B and the east region, which left the south band nearly empty.

.. list-table:: Placed cells by region (run 008)
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Region area (mm2)
     - Density
   * - north band
     - 22,700
     - 460,057
     - 0.951
     - 48.4%
   * - logic channel A
     - 5,697
     - 83,530
     - 0.213
     - 39.2%
   * - logic channel B
     - 6,228
     - 92,897
     - 0.213
     - 43.6%
   * - east region
     - 26,843
     - 472,604
     - 1.510
     - 31.3%
   * - central channel beside the SRAMs
     - 334
     - 5,325
     - 0.232
     - 2.3%
   * - south band
     - 290
     - 3,856
     - 0.284
     - 1.4%

The logic channels are 1521 um long (the width of the field), and the central channel is counted in them where it crosses them.

Clock tree
~~~~~~~~~~

Insertion delay must stay within 3.5 ns from the ``clk`` pad and skew within 0.8 ns at every corner. Our clock-tree script measures both on the final layout with extracted parasitics, over every register and SRAM clock pin on ``clk``, from the late arrival at each pin so that the 5% derate does not count as skew. The time base, which runs on ``tap_clock``, is not a ``clk`` sink. The farthest sinks (channel 15 and the north-east corner) are about 4.4 mm of Manhattan wire from the pad, which makes insertion delay the binding budget.

- Trunk. A root buffer (``sg13g2_buf_16``) beside the ``clk`` pad drives a trunk on a double-width, double-spacing rule (Metal2 to Metal5) along the top row of the south band to the middle of the central channel (745 um), and up it for 1058 um to a tap point at the core centre, (760.5, 1175.6) um in core coordinates. The script spreads ``sg13g2_buf_16`` evenly along the path, at most 800 um apart, which puts the root and three buffers about 600 um apart over the 1.80 mm.
- Tap-line branch. A second chain from the root net runs beside the trunk, up the whole channel and along the north band to ``u_root``, with six ``sg13g2_buf_16`` about 650 um apart over 3.26 mm. Its delay is set by the script, not by the tree builder.
- Register tree. Below the tap point CTS builds the tree from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` on Metal3 to Metal5, with leaf clusters of at most 8 sinks within 60 um and at most 300 um between buffers, and one small tree behind each clock mux and clock gate. The seven nets of its first three levels below the tap point span up to about 780 um between buffers and take the trunk's rule, which halves their resistance. Without it, run 030 read 0.888 ns from one level-1 buffer's output to the output of a level-2 buffer 740 um away, against 0.419 ns on the other half, at the slow corner on the routed wires, and the registers below it were the late end of the tree (1.449 ns of spread). With it, run 031 read 0.342 ns against 0.284 ns on the same spans, and 2.167 to 2.983 ns at the registers, on the extraction of the detailed route.
- Held pins. The clock pins of muxes, gates, spare flops and SRAMs are kept off the tree while it is built, then hung on a tree net within 150 um at a level that lines their sinks up with the registers.

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1

   * - Part
     - Budget (estimate), ns
     - Run 008, ns
   * - input pad (rising edge)
     - 0.8
     - 0.16
   * - root and trunk, 1.8 mm, four buffers
     - 0.9
     - 0.65
   * - tree below the tap point, ten buffers
     - 1.5
     - 1.64
   * - total against 3.5
     - 3.2
     - 2.45

The run 008 column follows one path, to a register of ``reset_ctrl``. Each ``sg13g2_buf_16`` stage takes 0.14 to 0.19 ns at the slow corner.

SRAM clocks. Each SRAM gets an ``sg13g2_buf_4`` of its own beside its pins, hung two levels above a leaf buffer, which puts its clock about one buffer ahead of the registers. The read path needs that time. ``B_DOUT`` goes straight into the prefetch register, and at the slow corner it leaves 7.48 ns after ``B_CLK``, 7.85 ns with the 5% late derate. The 10 ns period less 0.3 ns of setup uncertainty then leaves 1.85 ns for the wire, the load enable and the register's setup, and the early clock adds about 0.2 ns to it. In run 008 the earliest ``clk`` sink at the slow corner was an SRAM clock pin, at 2.224 ns against a register mean of 2.47 ns, and the worst read path ran from ``B_DOUT[0]`` of FIFO 5 to ``prefetch_word_odd[0]``.

The early clock also counts against the 0.8 ns of skew, because the SRAM pins are sinks of the skew check. It helps hold at the SRAM inputs, but the SRAM's own hold requirement there is large, and hold repair must pad those inputs.

.. list-table:: SRAM timing by corner
   :header-rows: 1

   * - Corner
     - SRAM view
     - Clock-to-output
     - Hold at ``A_DIN``
     - Read path slack, run 008
     - Worst hold at an SRAM input, run 008
   * - slow
     - 1.08 V, 125 C
     - 7.48 ns
     - up to 1.03 ns
     - +0.080 ns
     - -0.145 ns
   * - typical
     - 1.20 V, 25 C
     - 4.47 ns
     - up to 0.62 ns
     - +3.900 ns
     - -0.146 ns
   * - fast
     - 1.32 V, -55 C
     - 2.74 ns (estimate)
     - up to 0.40 ns (estimate)
     - +6.080 ns (estimate)
     - -0.122 ns (estimate)

Clock-to-output is the rising ``B_DOUT`` delay at 10 fF and a clock slew of 0.07 to 0.11 ns. The worst hold at every corner is at ``A_DIN[25]`` of FIFO 0 behind its write register, with 7, 13 and 21 SRAM input pins below zero at the slow, typical and fast corners (run 008 sign-off). The misses at the slow and typical corners show that they do not come from the -55 C view.

.. list-table:: Clock tree on the final layout (run 008)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Latest sink
     - Earliest sink
   * - slow
     - 3.058 ns
     - 0.833 ns, over the limit
     - ``mbist`` register behind its clock gate
     - ``B_CLK`` of FIFO 7
   * - typical
     - 2.051 ns
     - 0.605 ns
     - FIFO 1 register
     - spare flop
   * - fast
     - 1.482 ns
     - 0.480 ns
     - FIFO 1 register
     - spare flop

At the slow corner both ends of the skew are held pins. The SRAM pins are early on purpose, and the memory-test registers behind the clock gate came out late. The gate has since been hung one level higher (three levels above a leaf instead of two), which is not yet measured on a routed layout. At the fast corner the -55 C view enters the tree only as the load of the SRAM clock pins, and neither extreme is an SRAM pin, so these figures are not marked.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 is fed by the six ``VDD`` and six ``VSS`` pads. TopMetal1 and TopMetal2 straps cross the core, Metal1 rails feed the rows, and Metal5 straps cross every SRAM over its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch for each net
   * - TopMetal1 and TopMetal2
     - core ring, ``VDD`` and ``VSS``
     - 10 um, 5 um apart, 4 um outside the core
     - 
   * - TopMetal1 (vertical)
     - straps over the core
     - 4.0 um
     - 75.6 um, ``VDD`` and ``VSS`` 37.8 um apart, the first 20 um from the core edge
   * - TopMetal2 (horizontal)
     - straps over the core
     - 4.0 um
     - as TopMetal1
   * - Metal5 (horizontal)
     - straps over every SRAM
     - 2.0 um
     - 20 um, ``VDD`` and ``VSS`` 10 um apart
   * - Metal1
     - rails
     - 0.44 um
     - one per row (3.78 um)

- The ring takes 4 + 10 + 5 + 10 = 29 um of the 35 um between the core and the pad cells.
- The rails reach TopMetal1 through via stacks where they cross a strap of their own net, so no point of a rail is more than 37.8 um from one. TopMetal1 and TopMetal2 straps of one net are joined where they cross.
- The Metal5 straps over an SRAM connect down to its Metal4 pins and up to TopMetal1. The 20 um pitch puts at least two straps of each net over the 47 um tall ``VDD!`` section at the periphery.
- TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um. Of the TopMetal2 power shapes only the ring lines are wider than 5 um, and they stand exactly 5 um apart. The 4 um straps are below the width at which the rule applies. The grid stage measures the rule on every ``VDD`` and ``VSS`` shape and stops on a violation, and our check on the final layout of run 008 passed.

Static drop must stay within 2% at 1.25 times the power of the burst workload. Static drop is linear in current, so the limit at the workload's own power is 2% / 1.25 = 1.6%, 19.2 mV of 1.2 V. The chip is one level, so the whole limit belongs to this grid.

Run 008's sign-off analysed the grid at the workload power of 115.17 mW (typical corner, activity of ``test=workload``). The grid carries the 71.2 mW of the core cells, and the pad cells are left out.

.. list-table:: Static IR drop (run 008)
   :header-rows: 1

   * - Net
     - At the workload
     - At 1.25 times, scaled
     - Limit at 1.25 times
   * - ``VDD``
     - 0.744% (8.93 mV)
     - 0.93%
     - 2%
   * - ``VSS``
     - 0.599% (7.19 mV)
     - 0.75%
     - 2%

Current density must stay under 70% of the technology DC limit at 125 C. Our current-density script takes the segment and via currents of the sign-off grid analysis, at the workload power above, and judges each shape against the ``DCCURRENTDENSITY AVERAGE`` of the kit's technology LEF, at its drawn width for wires and per cut for vias (1 mA per um of width on Metal1, for example). The kit's process specification states these limits for 105 C and gives no figure at 125 C, so the check applies the LEF values as the technology limit. This is an open point. A derating from 105 C to 125 C would lower the limit, and the worst figure below stays under 70% for a derating of up to 1.86 times (70 / 37.7).

.. list-table:: Current density (run 008 database, corrected check)
   :header-rows: 1

   * - Shapes
     - Worst share of the DC limit
   * - Metal1 rails
     - 37.7%, 0.166 mA on a 0.44 um rail of ``VDD`` in the north band
   * - vias, Via1 to TopVia2
     - 11.0%, a ``VSS`` TopVia2 array at the core ring
   * - Metal2 to Metal5
     - 6.0%
   * - TopMetal1 and TopMetal2
     - 4.8%

The first reading of run 008, 93.6% on a 0.16 um Metal1 segment, judged rail current that passes through the pin fingers of cells at the minimum Metal1 width. The check now follows that current along the rail, and it still fails on its high-current test input.

Spare cells
~~~~~~~~~~~

Spare groups are placed on a square grid after global placement and kept from optimization. The 150 um rule is judged for every kind of spare cell on its own, from every standard-cell point to the nearest free cell of that kind, so a group whose gates an ECO has taken no longer counts for those kinds. A grid point that falls on an SRAM gets no group. The logic channels are only 140 um tall and rows 2 and 3 form one 771 um block, so the pitch and origin are set from the rows rather than from the open-area figure (pitch times 0.71).

On the starting floorplan (north band 348.5 um) we computed the worst distance from the standard-cell area to the nearest group, scanning the origin in 10 um steps:

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Best origin (um)
     - Groups
     - Worst distance (um)
   * - 150
     - (40, 100)
     - 150
     - 122
   * - 170
     - (40, 80)
     - 132
     - 136
   * - 175
     - (10, 80)
     - 118
     - 147
   * - 180
     - (20, 20)
     - 105
     - 156

We take a pitch of 170 um, 14 um inside the rule on that floorplan. The row heights as placed differ by about 1 um below the north band, so the figure moves little, and the spare-distance script on the placed design is the check.

The rule cannot hold over the whole core. An SRAM's centre lies 193 um from its nearest edge, and where rows 2 and 3 meet at the west core edge a point is about 385 um from any placeable site. Our script reports the distance over the standard-cell area, which must meet 150 um, and over the whole core, which stays on the pending list with this reason.

Decap
~~~~~

Decap fills every row gap outside the spare groups before detailed routing, and plain fill cells take what remains. A gap is a run of free sites between two cells that are neither fill nor decap, or between such a cell and the end of a row. Every gap at least as wide as ``sg13g2_decap_4`` (1.92 um) must hold decap, unless it lies wholly inside the outline of a spare group. Narrower gaps are left to fill cells. The decap script checks this on the final database.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model of the pin behaviour is ``model/prinia_model.py`` (Python 3, standard library). It reads a scenario of pulses (channel, rising and falling time in ns), ``t0`` edges, ``out_ready`` low intervals, soft resets and memory-test starts, and prints the expected packets with their 48-bit values and the drop counters. Time 0 is the instant at which the coarse count is 0, so the bench calibrates its offset once per run.

The model applies the rules of this specification with nominal bins and nominal latencies (word written 6 cycles after its falling edge, head loaded 4 cycles later, one loop every 3 cycles). Its cycle timing is therefore approximate, and a bench scenario must keep at least 1 us between an item's age and the hold-off or age limit at the moment it could be sent.

``python3 model/prinia_model.py --self-test`` runs DR-1, DR-4, DR-5, DR-13, DR-15, DR-16 and DR-17, a stall past a wrap with T0 markers waiting, the tie rules and a full FIFO, and checks the packet order against the true time of every item. ``--mutate`` reverses the tie rule between channels, and the self-test must then fail.

Murphi models
~~~~~~~~~~~~~

``make model`` generates, compiles and runs both models with rumur (4 threads, ``-O2 -mcx16``). A run fails unless it ends with no error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
     - Run time
   * - ``merger_order.m``
     - 2 channels of 2 words, T0 queue of 2, 2 pending epoch markers, wrap of 8 ticks, hold-off 1, age limit 2
     - order at the receiver, epoch of every item (rebuilt from the markers seen), epoch numbering, heads within half a wrap, an eligible item is sent unless an expired winner blocks the loop
     - 2,617,569
     - about 105 s
   * - ``merger_pipeline.m``
     - 2 channels on one SRAM read port, 2 words each in the SRAM, 18 cycles, hold-off 8, age limit 10, one marker
     - every word in exactly one place and in sequence (ownership), the winner matches its head when popped (data), order, refill before the next cycle 3
     - 8,465,859
     - 190 to 220 s

One tick of the order model is one loop. Time in the pipeline model is counted in cycles and does not wrap, and the run stops at 18 cycles. The models leave out:

- more than two channels, deeper FIFOs and a T0 queue deeper than 2;
- in the order model, the loop pipeline (a decision sees the state of its own tick), late hits, and stalls long enough for a third epoch marker to wait. With an age limit only one tick above the hold-off it cannot show the hazard of leaving expired heads out of the tree, which was found at a wrap of 16 ticks;
- in the pipeline model, the wrap, epoch markers and the T0 queue (one marker candidate stands for both), the write arbitration of the pair (each channel writes its own word, at most one every 4 cycles), the two-cycle read latency of the SRAM and prefetch register, and the pair hold;
- a global liveness property. Deadlock is checked locally: an eligible item must leave in the loop in which the port is free, except behind an expired winner. A liveness check of the order model did not finish in 15 minutes and was taken out.

The order model with a wrap of 10 ticks (so that the age limit exceeds the hold-off by 2) passed 6.8 million states without an error before it was stopped at 290 s.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

- Leaving expired heads out of the tree is wrong. The order model, at a wrap of 16 ticks, found a channel whose expired head hid its next word, while another channel sent a word of the same time first. An expired winner blocks its loop instead.
- With the blocking rule and a hit on every channel in every loop, the order model found a run of blocked loops in which each dropped head was replaced by one just as old, so nothing was sent while that input lasted. In the chip, two words of a channel are 40 ns apart and a loop takes 30 ns, so a blocked spell ends, and with ``out_ready`` high no word waits beyond 247 us (see Age rule).
- Two channels of a pair can owe a refill after the same cycle 3. The pipeline model found the second refill one cycle late when the first had been allowed to wait, and it checks a port that reads both owed refills in the two cycles after cycle 3, with a read that fills the prefetch register in the same cycle. In the RTL a read takes two cycles to reach the prefetch register, so the odd refill of a pair taken together lands one cycle after the next cycle 3, and the merger holds the odd head for that loop instead (see Pair hold). The model checked the first rule, not the RTL's.
- The pre-select of the epoch and T0 candidates uses the T0 frame tag, not a time compare. With a time compare the order model placed a T0 marker in the wrong epoch after a stall.
- Every T0 queue entry must be flagged by its own age. With a flag on the T0 candidate alone, the order model found a loop that sent nothing although an item was eligible, and the Python model sent a hit ahead of a T0 marker whose age had passed a wrap while it queued. The order model stores a flag in every entry. The RTL derives the flag of the oldest entry from its frame tag and time, which gives the same value.
- Without the sticky flag the order model fails within 3,000 states, as in DR-13.
- ``packet_ready`` follows the sampled ``out_ready``. Otherwise two packets leave for ``out_port`` at the start of a stall and a channel holds 516 words, not 514.

Testbench
~~~~~~~~~

The top-level testbench is written from this specification and the Prinia-TDC interface. Its runs are listed against the review findings in the Prinia-TDC design review table. Each model counterexample above needs a bench case:

- an expired head with a younger word behind it, and another channel with a word of the same time, when ``out_ready`` returns (``test=stall400``);
- hits at the full rate of 40 ns on several channels, both channels of a pair among them, across the end of a stall past the age limit, with output resuming within 30.8 us;
- both channels of one pair full and expiring together, so that both drop in the same loop and the odd one is held, then checked for order;
- ``t0`` edges before a wrap, a stall past the wrap plus 300 us, and hits between them (``test=t0``);
- ``out_ready`` low before the words arrive, giving exactly 514 words (``test=fifo_full``).

The locked testbench cannot take new cases, so seven benches of our own check behaviour at the pins that it does not reach (``make pin-benches``, Verilator with the RTL's assertions live). Each of ``ready_pattern``, ``marker_reset``, ``bist_start``, ``bist_reset``, ``edge_order`` and ``limit_close`` also runs on a copy of the RTL with its repair taken back and must fail there for that reason, and ``dead_drops`` on copies with a counter fault (``make pin-benches-fail``):

- ``ready_pattern``: ``out_ready`` high at two edges in three at each of the three phases, with a pulse every 400 ns on channels 0 to 3, each phase carrying the offered hits; and all 16 channels at the full rate for 40,000 cycles with ``out_ready`` low at 15% of the edges at random, after which ``AGE_DROPS`` must read 0;
- ``marker_reset``: a T0 or epoch marker decided just before ``out_ready`` falls, waiting in the port or cut after one or two beats, then a soft reset or a memory-test start; every marker must come once whole, and ``MARKERS_WAITING`` must count a waiting epoch marker;
- ``bist_start``: ``bist_en`` rising 1 to 9 ns after the edge that ends a reset, or one cycle later, must start a test that ends at E + 10,252, and a ``bist_en`` held high through reset must start none. Six tests then follow a completed test without a reset between: three started well after it, and three whose edge is first sampled one edge before, at and one edge after the edge D at which ``bist_done`` rises. Each must clear ``bist_done`` at its start edge and end at E + 10,252 with ``bist_fail`` low, and an edge first sampled at D - 2 must leave ``bist_done`` high. The bench also runs on a copy of ``mbist`` whose start leaves the sequence counter as the test before left it, so that every test after a completed one ends at E + 10,255, and must fail there;
- ``bist_reset``: ``rst_n`` low for 5 cycles at 13 points of a test, after which no assertion may have failed and a new test must pass;
- ``dead_drops``: with ``DEAD_TIME`` = 255, groups of one accepted pulse and 63 pulses that rise inside its dead time, at one rise per 40 ns on all 16 channels, each rise at least 30 ns from the end of the dead time. After 67 groups (4,221 drops a channel) every ``DEAD_DROPS`` must read 4,221, and after 1,041 groups (65,583 drops) 65,535; ``FULL_DROPS`` and ``AGE_DROPS`` must read 0, and every channel must send one word per group, 2,600 ns after the last. The 67-group run must fail on a copy whose channel 8 counter has bit 12 stuck at 0 (it reads 125), and the 1,041-group run on a copy whose counters wrap (each reads 47). The 67-group run is also an extra bench of the sign-off configuration, so the coverage and mutants checks run it, but an extra bench does not count at a release.
- ``edge_order``: on every channel, with ``DEAD_TIME`` = 0, a pulse outside the input rules that hides its falling edge (rise 1 ns before a ``clk`` edge, fall 1 ns after it, rise 3 ns after it, fall 5 ns after it), then a 5 ns pulse rising 1.1 ns after a ``clk`` edge, so that both of its edges reach the channel in one cycle, and a 20 ns pulse 400 ns later. The 5 ns pulse comes 2,000 cycles after the first, in state ``SATURATED``, and in a second pass 100 cycles after it, in state ``OPEN``. Both later pulses must be sent with their own time and width (within 3 bins), in time order, and every ``DEAD_DROPS`` and ``FULL_DROPS`` must read 0; the words of the first pulse are only counted (at most two a channel). The bench must fail on a copy that orders the two edges by the state, where the 5 ns pulse is never sent (in state ``OPEN`` its falling edge closes the old pulse with a width of 1,605 bins). It is also an extra bench of the sign-off configuration.
- ``limit_close``: with ``DEAD_TIME`` = 0, after a soft reset, one channel of every pair hides a falling edge as in ``edge_order`` at a ``clk`` edge e, so that its pulse stays open until the close at the limit. The other channel then sends a 10 ns pulse rising 6.1 ns after edge e + k - 2, and the first channel a 5 ns pulse rising 1.1 ns after edge e + k, whose two edges reach it in one cycle, for every k from 262 to 285. At k = 269 that pulse reaches the channel in the cycle after the close at the limit while the other channel's word wins the pair's SRAM. The sweep runs with the odd channel as the first channel, and again with the even one after a pulse on both channels in one cycle has turned the write arbiter to the odd channel. Every pulse within the rules must be sent once with its own time (within 3 bins) and width (within 1 bin), hit words must come in time order, and the drop counters read must be 0; the words of the open pulse are only counted (at most two a channel). The bench must fail on a copy whose close at the limit does not wait for an arriving falling edge, where the 5 ns pulse is lost at k = 269 on all 16 channels. It is also an extra bench of the sign-off configuration.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutants check on release 1.1 (86.7% of all mutants and 95.0% of the control mutants caught, against 85% and 70%) left five survivors. Each was run beside the unmutated RTL in a comparison bench that drove random traffic within the input rules, close pulse pairs, about 190 ``rst_n`` pulses and 120 soft resets (swept cycle by cycle across a waiting edge and placed just before a time-base wrap) and memory tests, and compared every output at both clock edges. No output differed, and the same bench caught five other mutants. We hold all five equivalent.

On the RTL of revision 2.1 (the edge-order repair and the width-limit mend) the check draws 30 mutants over all modules and 20 in control logic. By the locked testbench alone, with its ``pair_bits`` and ``dead_count`` tests, it catches 26 of 30 (86.7%) and 19 of 20 (95.0%), which meets the bars that bind at a release (a function check on a copy of the configuration without the extra benches, ``--only lock,design,bench,mutants``). ``pair_bits`` catches bit 9 of ``trailing_time`` stuck at 0 in the pair's subtractor on channel 14, and ``dead_count`` bit 12 of channel 8's ``dead_drops`` stuck at 0. The mend draws no mutant of its own. The four survivors are the ``sync_2ff`` and ``waiting_q`` resets and ``falling_closes`` stuck at 1 in ``limit_end``, which we hold equivalent (below), and ``!pair_width[19]`` stuck at 0 in ``pair_order`` on channel 6. That mutant orders the two edges of one cycle by the state again, which differs only after pulses outside the input rules have hidden a falling edge, so no run of the locked testbench reaches it, and the ``edge_order`` bench (an extra bench) catches it. The ``mbist`` compare mutant was proved equivalent in this run and replaced; when the machine is loaded its proof may not finish within the check's processor time, and it then stands as a survivor. In control logic the one survivor is ``!word_valid`` stuck at 1 in ``close_at_limit`` (below).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output can differ
   * - ``mbist``: bit 2 of ``element`` stuck at 0 in ``element == 3'd3``
     - The compare differs only at ``element`` = 7. ``element`` counts up only during the march, which ends after element 5, and is cleared when idle, so it never exceeds 6.
   * - ``time_base``: ``now_coarse`` never reset
     - The count behind it is held at 0 by its own reset, so ``now_coarse`` differs for one cycle after release (1 against 0). Its readers are then still in reset or idle (no marker, no T0 entry, no head), and a wrap needs 0xFFFF.
   * - ``sync_2ff``: second stage never reset (channel 14, leading)
     - The first stage is held at 0 during ``rst_core_n``, so the second clears at the first edge of the reset, while every reader is still in reset.
   * - ``hit_channel``: ``waiting_q`` never reset (channel 6)
     - Both edge-valid flops are held at 0 during ``rst_chan_n``, so ``waiting_q`` clears at the first edge of the reset, and its readers share that reset.
   * - ``hit_channel``: ``falling_closes`` stuck at 1 in ``limit_end`` (revision 2.0)
     - ``limit_end`` only selects the value that ``fall_time_q`` loads, and the register loads only on ``close_word``. When the close comes from a falling edge, ``falling_closes`` is 1 anyway, and when it comes at the limit, ``close_at_limit`` makes ``limit_end`` 1 either way.
   * - ``hit_channel``: ``!word_valid`` stuck at 1 in ``close_at_limit``
     - A word is accepted within two cycles, since a refused word wins the next contention, while a close at the limit comes at least 272 cycles after the pulse opened. ``word_valid`` is therefore never high when the close is due.

Open points
~~~~~~~~~~~

- The pair hold and the two-cycle refill read are not in the pipeline model. The order of the pair hold rests on the argument under Pair hold, the RTL assertions in ``fifo_pair`` and the bench.
- The derived T0 flag is argued to equal a stored per-entry flag but is not model-checked in that form.
- ``now_coarse`` samples a count launched at tap 1. If the tree's insertion at those flops exceeds the tap-1 offset, hold repair will delay that path. Sign-off times that path, and ``make count-windows`` measures the tap-to-count windows at the banks of the final layout.
- The current-density limit at 125 C. The kit gives its DC limits for 105 C only, and the check applies them as they stand (see Power grid).
- A loop lost to a held head sends nothing. The 247 us bound and the full output rate assume none is lost, and the workload run (``FIGURE cycles_per_packet``) is the measure.
