Prinia-TDC interface
====================

Prinia-TDC times both edges of 16 hit inputs and of a time-zero input, and sends every hit in time order over a 16-bit source-synchronous output port. It is configured and read over an SPI slave port. This note gives what is seen at the pins, fully enough to verify the chip from them. The internal organisation is in the Prinia-TDC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pad side
     - Pad cell
     - Function
   * - ``hit[15:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Hit pulses, asynchronous, active high. Both edges are timed.
   * - ``t0``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Time-zero pulse, asynchronous. Its rising edge is timed.
   * - ``out_data[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - Output beat, three beats per packet.
   * - ``out_valid``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - High with each beat.
   * - ``out_clk``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - Forwarded clock. The receiver captures on its rising edge.
   * - ``out_ready``
     - in
     - east
     - ``sg13g2_IOPadIn``
     - Receiver can take beats. Synchronous to ``clk``.
   * - ``spi_sck``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI clock, mode 0, up to 10 MHz.
   * - ``spi_cs_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI data in.
   * - ``spi_miso``
     - out
     - south
     - ``sg13g2_IOPadOut4mA``
     - SPI data out.
   * - ``rst_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Chip reset, asynchronous, active low.
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Scan test. Static, low in use.
   * - ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Scan shift enable. Static, low in use.
   * - ``scan_in[3:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - south
     - ``sg13g2_IOPadOut4mA``
     - Scan chain outputs.
   * - ``bist_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - A rising edge starts the memory test.
   * - ``bist_done``
     - out
     - south
     - ``sg13g2_IOPadOut4mA``
     - Memory test finished.
   * - ``bist_fail``
     - out
     - south
     - ``sg13g2_IOPadOut4mA``
     - Memory test found a fault.
   * - ``clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - Core clock, 100 MHz. Second slot from the south.

That is 55 signal pads. The ring also holds six ``VDD`` and six ``VSS`` core supply pads and 29 ``IOVDD`` and ``IOVSS`` pads.

Board loads and drivers
~~~~~~~~~~~~~~~~~~~~~~~

The outputs ``out_data``, ``out_valid`` and ``out_clk`` drive 10 pF each. The other outputs (``spi_miso``, ``scan_out``, ``bist_done``, ``bist_fail``) are specified into 5 pF. Every input is driven with a transition time of 1 ns at the pad.

Time and hit words
------------------

Times are counted in bins. The coarse count advances once per ``clk`` period (10 ns), and each period is split into 16 fine bins of about 0.625 ns, so a time is ``coarse * 16 + fine``. Arrival times are 20 bits wide and wrap every 2^20 bins, which is 655.36 us. This interval is an epoch. The chip counts epochs from reset (16 bits) and marks each wrap with an epoch marker in the output stream.

The fine bins are not all of equal width at any corner. The Prinia-TDC specification gives their widths at each corner, and the receiver calibrates them by code density.

A hit word is formed when a pulse ends:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - time
     - 20
     - Arrival time of the rising edge, in bins.
   * - width
     - 12
     - Time of the falling edge minus the time of the rising edge, modulo 2^20, in bins, saturated at 4095.

Hit input rules
~~~~~~~~~~~~~~~

These hold for each ``hit[i]`` and for ``t0``:

- The high time and the low time of a pulse must each be at least 4 ns.
- Two rising edges, or two falling edges, must be at least 40 ns apart.
- A pulse whose falling edge comes 4224 bins (264 ``clk`` cycles, 2.64 us) or more after its rising edge, by the times of the two edges, is closed at the width limit. Its width is 4095, its end is the time of its rising edge plus 4224 bins, and its falling edge has no other effect. Every other pulse ends at the time of its falling edge.
- A rising edge whose time is less than ``DEAD_TIME`` x 16 bins (``DEAD_TIME`` cycles) after the end of the last accepted pulse on that channel is dropped with its falling edge, and ``DEAD_DROPS`` of the channel counts it. A dropped pulse does not restart the dead time. ``DEAD_TIME`` = 0 turns the rule off.
- A channel that is disabled in ``CHANNEL_ENABLE`` ignores its input. A pulse whose rising edge was accepted is completed even if the channel is disabled before its falling edge. A falling edge seen while no pulse is open is ignored, so a channel enabled while its input is high starts with the next rising edge.

Pulses that break the spacing rules are outside the specification. The channel then never stops working, but a word may carry the time of the later edge, or a pulse may be lost. A falling edge with no open pulse is ignored, and a rising edge while a pulse is open starts a new pulse in place of the old one.

The falling edge of a pulse reaches the channel's FIFO in the SRAM at most eight ``clk`` cycles after it, unless the other channel of the pair writes in the same cycle.

Buffering and drops
~~~~~~~~~~~~~~~~~~~

Each channel buffers its words in order: 512 in its half of an SRAM, one in its prefetch register and one in its head in the merger, 514 in all. A word that finds the SRAM half full is dropped, and ``FULL_DROPS`` of the channel counts it. Words are also dropped and counted there while the memory test runs.

Channels 2k and 2k+1 share SRAM k. When both have a word for it in the same cycle, they alternate, starting after reset with the even channel. The word that waits is written in the next cycle and is not lost.

Output stream
-------------

Order
~~~~~

The output carries hits, epoch markers and T0 markers in order of their time, with the wrap of the 20-bit time taken into account (of two times a and b, a is earlier when bit 19 of (a - b) modulo 2^20 is set). Ties are broken as follows:

- a marker goes before a hit of the same time;
- an epoch marker goes before a T0 marker of the same time;
- of two hits with the same time, the lower channel goes first.

An item is sent only when the current time is at least 300 ``clk`` cycles (3.00 us) past its time. This hold-off lets every pulse that began earlier finish and reach the merger first. With ``out_ready`` high and no other item waiting, its first beat leaves at most 309 ``clk`` cycles after its time: 301 for the hold-off as the merger counts it, up to 3 more to reach the decision of the merger's three-cycle loop from the period that holds the time, and 5 from the decision through the output port. The ordering is therefore exact for pulses that follow the hit input rules.

A hit whose head is older than 300 us (30,000 ``clk`` cycles) when it could be sent is dropped, and ``AGE_DROPS`` counts it. The merger decides once every three cycles, and in each of these loops every channel drops its own expired head, in parallel. The exception is the loop after both heads of a pair (channels 2k and 2k+1) were loaded together, in which the odd channel's head is held and is neither sent nor dropped. While both channels of a pair drop expired heads, the odd one therefore drops once every six cycles. This keeps every head below half an epoch of age during a long stall of ``out_ready`` (Prinia-TDC specification, section Age rule). Markers are never dropped. A marker that has waited 300 us or more is sent ahead of every hit, since every hit that may still be sent is younger.

Epoch markers
~~~~~~~~~~~~~

At each wrap of the time the chip queues an epoch marker with time 0 and the number of the new epoch. The first wrap after reset gives epoch 1. If a marker is still waiting when the next wrap comes, the later one is queued behind it and is sent once the earlier one has gone. Up to 255 markers can wait, and ``MARKERS_WAITING`` reads how many do. Only ``rst_n`` clears them. The soft reset and the memory test keep them, as they keep the time base.

T0 markers
~~~~~~~~~~

A rising edge of ``t0`` is timed like a hit and sent as a T0 marker with that time, when ``T0_ENABLE`` is set. Up to four T0 markers can wait, counting one whose packet has not yet been sent whole. An edge that finds four waiting is dropped and ``T0_DROPS`` counts it. The T0 queue is cleared by ``rst_n`` only.

Packets
~~~~~~~

A packet P is 48 bits. It is sent as three beats, ``P[47:32]``, ``P[31:16]`` and ``P[15:0]``. Bit 15 of a beat is 1 in the first beat of a packet and 0 in the other two. The other 45 bits form the payload ``{P[46:32], P[31:16] without bit 31, P[14:0]}``, numbered 44 down to 0:

.. list-table:: Hit payload
   :header-rows: 1

   * - Payload bits
     - Field
   * - 44:43
     - type = 0
   * - 42:39
     - channel
   * - 38:19
     - time
   * - 18:7
     - width
   * - 6:0
     - epoch bits 6:0

.. list-table:: Marker payload
   :header-rows: 1

   * - Payload bits
     - Field
   * - 44:43
     - type = 1 (epoch marker) or 2 (T0 marker)
   * - 42:39
     - 0
   * - 38:19
     - time (0 for an epoch marker, the time of the ``t0`` edge for a T0 marker)
   * - 18:16
     - 0
   * - 15:0
     - epoch

An epoch marker carries the number of the epoch that it opens. The epoch of a hit or T0 marker is that of the last epoch marker sent before it (0 before the first), so the receiver can check that it has missed no marker. Type 3 is never sent.

Beats and ready
~~~~~~~~~~~~~~~

``out_data`` and ``out_valid`` change after rising edges of ``clk``. ``out_clk`` is the core clock inverted and delayed, so its rising edge falls near the middle of the data eye. Every rising edge of ``out_clk`` with ``out_valid`` high transfers one new beat. ``out_data`` is 0 while ``out_valid`` is low.

``out_ready`` is sampled at every rising edge of ``clk``. When it is sampled low at edge k, ``out_valid`` is low from edge k+1 on, until ``out_ready`` has been sampled high at some edge j, after which ``out_valid`` may rise at edge j+1. Any pattern of ``out_ready`` is served: the chip takes a new item from its buffers every three cycles while ``out_ready`` was high at one or more of the last three edges, and it stops taking items once ``out_ready`` has been low at three edges in a row. The receiver must therefore take one more beat after the first edge at which it holds ``out_ready`` low, and two more after the edge at which it lowers it if its own delay is taken into account. The beats of one packet may be separated by such a stall. At full rate a packet leaves every three cycles, 33.3 million packets per second.

SPI port
--------

The port is an SPI slave in mode 0 (sampled on the rising edge of ``spi_sck``, changed after the falling edge), most significant bit first. A frame starts when ``spi_cs_n`` falls. Its first byte is ``{rw, address[6:0]}``, with ``rw`` = 1 for a read.

- Write: 16 data bits follow. The write takes effect within 10 ``clk`` cycles after the 24th rising edge. A frame that ends before the 24th edge writes nothing. Further edges are ignored.
- Read: 8 dummy bits follow, then the 16 data bits on ``spi_miso``. Bit 15 is driven after the 16th falling edge, so it is sampled at the 17th rising edge. The value is sampled from the register within 10 ``clk`` cycles after the 8th rising edge.
- ``spi_miso`` is 0 while ``spi_cs_n`` is high and outside the data bits of a read.
- Between frames ``spi_cs_n`` is high for at least 200 ns. The first rising edge of ``spi_sck`` comes at least 50 ns after ``spi_cs_n`` falls, and ``spi_cs_n`` rises at least 50 ns after the last falling edge. ``spi_sck`` is low while ``spi_cs_n`` is high.

Registers
~~~~~~~~~

All registers are 16 bits. Bits that the table does not name read 0, and writes to them are ignored. Unlisted addresses read 0, and writes to them or to read-only registers are ignored. Counters saturate at 65535 and are cleared by ``rst_n`` and by the soft reset. ``EPOCH`` and ``MARKERS_WAITING`` are not counters of this kind: they follow the time base and the marker queue, which only ``rst_n`` clears, and ``EPOCH`` wraps.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x7DC1
     - Chip identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0002
     - Bit 0 ``SOFT_RESET``: writing 1 starts a soft reset (reads 0). Bit 1 ``T0_ENABLE``.
   * - 0x02
     - ``CHANNEL_ENABLE``
     - RW
     - 0xFFFF
     - Bit i enables channel i.
   * - 0x03
     - ``DEAD_TIME``
     - RW
     - 0x0000
     - Bits 7:0, dead time in ``clk`` cycles.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0000
     - Bit 0 ``BIST_DONE``, bit 1 ``BIST_FAIL``, bit 2 ``BIST_RUNNING``, bits 15:8 fail flag of SRAM 7 to 0.
   * - 0x05
     - ``EPOCH``
     - RO
     - 0x0000
     - Epochs counted by the time base since reset.
   * - 0x06
     - ``AGE_DROPS``
     - RO
     - 0x0000
     - Heads dropped by the age rule, all channels.
   * - 0x07
     - ``T0_DROPS``
     - RO
     - 0x0000
     - ``t0`` edges dropped because four T0 markers were waiting.
   * - 0x08
     - ``MARKERS_WAITING``
     - RO
     - 0x0000
     - Epoch markers queued and not yet sent whole (0 to 255). A marker counts until the last beat of its packet has left, so one whose packet waits in the chip for ``out_ready`` is counted.
   * - 0x10 + i
     - ``FIFO_LEVEL[i]``
     - RO
     - 0x0000
     - Bits 9:0, words of channel i held in the SRAM (0 to 512).
   * - 0x20 + i
     - ``FULL_DROPS[i]``
     - RO
     - 0x0000
     - Words of channel i dropped because its FIFO was full or the memory test was running.
   * - 0x30 + i
     - ``DEAD_DROPS[i]``
     - RO
     - 0x0000
     - Pulses of channel i dropped by the dead-time rule.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 5 ``clk`` cycles with ``clk`` running
     - everything
     -
   * - Soft reset (``CONTROL`` bit 0)
     - fixed at 16 ``clk`` cycles inside the chip
     - channels and their dead-time reference, FIFOs, heads, the packet in progress and the drop counters
     - time base, ``EPOCH``, epoch and T0 markers and their queues, SPI registers, memory test result
   * - ``spi_cs_n`` high
     - 200 ns
     - the SPI frame in progress
     - the registers

``rst_n`` is asserted asynchronously. Its release is synchronized to ``clk``, and reset ends at the second rising edge of ``clk`` after ``rst_n`` rises. In the period that this edge begins the coarse count is 0, or 1 when ``rst_n`` rose just after a rising edge of ``clk``, before that period's ``tap_clock`` edge. A hit or ``t0`` edge after that is timed, an SPI frame that starts after it is served, and ``out_ready`` is obeyed from then on. Edges and frames during reset are ignored. While ``rst_n`` is low, ``out_valid``, ``out_data``, ``spi_miso``, ``bist_done`` and ``bist_fail`` are 0, and ``out_clk`` keeps running.

A soft reset takes effect within 10 ``clk`` cycles of the write. While it lasts, ``out_valid`` and ``out_data`` are 0 and hit edges are not timed, except that an edge in its last three cycles may be, because the channel's synchronizer is not part of the soft reset. ``t0`` edges are timed and queued throughout. A packet that was being sent is cut off, and the receiver drops a packet with fewer than three beats when the next first beat comes. A marker in a cut packet, or in a packet not yet begun, is sent again whole after the soft reset, so the receiver gets every marker once whole. A pulse whose rising edge came during the soft reset is ignored with its falling edge. No hit edge makes a word from before the soft reset. The SPI port keeps working, and a register access during the soft reset is served.

Memory test
-----------

A rising edge of ``bist_en`` starts a March C- test of all eight SRAMs, unless one is running. This includes an edge just after the end of a reset, while a ``bist_en`` held high through the end of a reset starts nothing. A rising edge of ``bist_en`` first sampled two or more ``clk`` edges before the edge at which ``bist_done`` rises is ignored, and a later one starts a new test. While it runs, the FIFOs are held empty and every hit word is dropped and counted in ``FULL_DROPS``. Words stored before the start, in the SRAMs, prefetch registers and heads, are lost, and a packet in progress is cut off. The channels keep timing edges, so no pulse is split by the test. No packet is sent while it runs. Markers wait and are sent afterwards, each once whole, including a marker whose packet the start cut off.

When the test ends, ``bist_done`` rises and stays high until the next start or ``rst_n``. ``bist_fail`` is high with it if any word read back wrong, and ``STATUS`` gives the fail flag of each SRAM. The test takes about 10,300 ``clk`` cycles (103 us). Normal operation resumes by itself after it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two channels of one SRAM write in one cycle
     - They alternate, starting with the even channel after reset. Both words are kept.
   * - Equal times on two heads
     - Lower channel first.
   * - A head and a marker with equal times
     - Marker first.
   * - Expired heads on both channels of a pair
     - Both are dropped, the odd one once every six cycles (see Order).
   * - An epoch and a T0 marker with equal times
     - Epoch marker first.
   * - An SPI write during a hit
     - A changed enable or dead time applies to rising edges processed after the write takes effect. A pulse already open is completed.
   * - Soft reset in mid-packet
     - The packet is cut off (see Resets).
   * - Memory test start with stored hits
     - The stored hits are lost and not counted. Hits during the test are counted in ``FULL_DROPS``.
   * - Memory test start while one runs
     - Ignored.
   * - A read of a counter as it counts
     - The value before or after the event.
