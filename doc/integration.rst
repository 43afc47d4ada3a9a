Prinia-TDC integration notes
============================

Prinia-TDC is a 16-channel multi-hit time-and-charge digitizer in IHP SG13G2. It times both edges of each hit pulse against a 100 MHz core clock, keeps the hit words in eight 1024x32 two-port SRAMs and sends them in time order on a 16-bit source-synchronous port with backpressure. An SPI slave configures the chip, and a March C- controller tests the SRAMs. The chip is one flat level of standard cells and SRAMs inside a ring of 96 pads. What is seen at the pins is fixed by the Prinia-TDC interface, and these notes add what the chip and board teams need to bond, supply, clock, reset and test the die.

These notes go with release 2.0, commit 3875f61, checked by run 029 (Prinia-TDC run record of run 029). Release 2.0 keeps the pins, pads, floorplan and interface of release 1.1 and adds clock gating, repairs at the pins (backpressure, markers across the soft reset and the memory test, a memory-test start right after reset) and a duty correction of the tap line; it is a new layout. Run 028, the sign-off of commit 77ffb51, came first and missed two of the project's own checks, which the scan stitching and the closing ECO of run 029 mend. Sign-off's verdict on it is SIGNOFF OPEN, not SIGNOFF PASS: 29 checks passed, DRC (0 violations), LVS (24 of 24), slack and electrical among them, and only the routing check's item that counts the bond pads of the ports as signal wires above Metal5 is open, which the project holds to be a fault of the check for a padded chip. The project's own layout checks pass on it. Figures come from run 029 unless another run is named.

Release 1.1 (commit 9d7e88d, run 022) is a metal-only ECO of release 1.0 (commit 2cc1aa4, run 020): 24 spare gates near the ``scan_en`` pad are wired in as a delay between the pad and the scan-enable tree, and no cell is added, removed, resized or moved. Sign-off's verdict on both is SIGNOFF OPEN on the same routing item. Where a figure below names runs 016 to 023, it is one of release 1.0 or 1.1.

Die and pad ring
----------------

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Lower left corner (um)
   * - Die
     - 3058.56
     - 3061.80
     - (0, 0)
   * - Core
     - 2348.16
     - 2351.16
     - (355.20, 355.32)

Coordinates in these notes are in um from the lower left corner of the die, with north at the top.

- The I/O cells are 80 um wide and 180 um deep and stand 140 um inside the die edge. The outer 140 um holds the bond pads and the seal ring.
- Each side holds 24 I/O cells between two 180 um ``sg13g2_Corner`` cells. The north and south pads stand at a pitch of 99 um and the east and west pads at 100 um.
- Each I/O cell has a 70 x 70 um bond pad (``bondpad_70x70``) on TopMetal2 outside it. The bond pad centres lie on y = 2956 (north), y = 105 (south), x = 2953 (east) and x = 105 (west).
- I/O filler cells (``sg13g2_Filler200`` to ``sg13g2_Filler4000``) close the ring between the pads.

.. list-table:: Pad ring
   :header-rows: 1

   * - Cell
     - Use
     - Count
   * - ``sg13g2_IOPadIn``
     - inputs
     - 30
   * - ``sg13g2_IOPadOut30mA``
     - ``out_data``, ``out_valid``, ``out_clk``
     - 18
   * - ``sg13g2_IOPadOut4mA``
     - ``spi_miso``, ``scan_out``, ``bist_done``, ``bist_fail``
     - 7
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply
     - 6 and 6
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply
     - 13 and 16
   * - ``sg13g2_Corner``
     - corners
     - 4
   * - ``bondpad_70x70``
     - one per I/O cell
     - 96

Pads
----

Slots are counted from the west on the north and south sides and from the south on the east and west sides. The tables follow the flow's pad table (``flow/pads.tcl``), with the bond pad centres read from the final database of run 008. The function of each pin is given in the Prinia-TDC interface, section Ports.

North, bond pads at y = 2956 um:

====  ===========  =================  ======
Slot  Signal       Cell               x (um)
====  ===========  =================  ======
1     ``hit[0]``   sg13g2_IOPadIn     379
2     ``hit[1]``   sg13g2_IOPadIn     478
3     ``hit[2]``   sg13g2_IOPadIn     577
4     ``hit[3]``   sg13g2_IOPadIn     676
5     VDD          sg13g2_IOPadVdd    775
6     VSS          sg13g2_IOPadVss    874
7     ``hit[4]``   sg13g2_IOPadIn     973
8     ``hit[5]``   sg13g2_IOPadIn     1072
9     ``hit[6]``   sg13g2_IOPadIn     1171
10    ``hit[7]``   sg13g2_IOPadIn     1270
11    IOVDD        sg13g2_IOPadIOVdd  1369
12    IOVSS        sg13g2_IOPadIOVss  1468
13    ``hit[8]``   sg13g2_IOPadIn     1567
14    ``hit[9]``   sg13g2_IOPadIn     1666
15    ``hit[10]``  sg13g2_IOPadIn     1765
16    ``hit[11]``  sg13g2_IOPadIn     1864
17    VDD          sg13g2_IOPadVdd    1963
18    VSS          sg13g2_IOPadVss    2062
19    ``hit[12]``  sg13g2_IOPadIn     2161
20    ``hit[13]``  sg13g2_IOPadIn     2260
21    ``hit[14]``  sg13g2_IOPadIn     2359
22    ``hit[15]``  sg13g2_IOPadIn     2458
23    ``t0``       sg13g2_IOPadIn     2557
24    IOVSS        sg13g2_IOPadIOVss  2656
====  ===========  =================  ======

East, bond pads at x = 2953 um:

====  ================  ===================  ======
Slot  Signal            Cell                 y (um)
====  ================  ===================  ======
1     ``out_ready``     sg13g2_IOPadIn       380
2     ``out_valid``     sg13g2_IOPadOut30mA  480
3     ``out_data[0]``   sg13g2_IOPadOut30mA  580
4     ``out_data[1]``   sg13g2_IOPadOut30mA  680
5     IOVSS             sg13g2_IOPadIOVss    780
6     ``out_data[2]``   sg13g2_IOPadOut30mA  880
7     ``out_data[3]``   sg13g2_IOPadOut30mA  980
8     ``out_data[4]``   sg13g2_IOPadOut30mA  1080
9     IOVDD             sg13g2_IOPadIOVdd    1180
10    ``out_data[5]``   sg13g2_IOPadOut30mA  1280
11    ``out_data[6]``   sg13g2_IOPadOut30mA  1380
12    ``out_clk``       sg13g2_IOPadOut30mA  1480
13    ``out_data[7]``   sg13g2_IOPadOut30mA  1580
14    IOVSS             sg13g2_IOPadIOVss    1680
15    ``out_data[8]``   sg13g2_IOPadOut30mA  1780
16    ``out_data[9]``   sg13g2_IOPadOut30mA  1880
17    ``out_data[10]``  sg13g2_IOPadOut30mA  1980
18    IOVDD             sg13g2_IOPadIOVdd    2080
19    ``out_data[11]``  sg13g2_IOPadOut30mA  2180
20    ``out_data[12]``  sg13g2_IOPadOut30mA  2280
21    ``out_data[13]``  sg13g2_IOPadOut30mA  2380
22    IOVSS             sg13g2_IOPadIOVss    2480
23    ``out_data[14]``  sg13g2_IOPadOut30mA  2580
24    ``out_data[15]``  sg13g2_IOPadOut30mA  2680
====  ================  ===================  ======

South, bond pads at y = 105 um:

====  ===============  ==================  ======
Slot  Signal           Cell                x (um)
====  ===============  ==================  ======
1     IOVDD            sg13g2_IOPadIOVdd   379
2     ``rst_n``        sg13g2_IOPadIn      478
3     ``test_mode``    sg13g2_IOPadIn      577
4     ``scan_en``      sg13g2_IOPadIn      676
5     ``scan_in[0]``   sg13g2_IOPadIn      775
6     ``scan_in[1]``   sg13g2_IOPadIn      874
7     VDD              sg13g2_IOPadVdd     973
8     VSS              sg13g2_IOPadVss     1072
9     ``scan_in[2]``   sg13g2_IOPadIn      1171
10    ``scan_in[3]``   sg13g2_IOPadIn      1270
11    ``scan_out[0]``  sg13g2_IOPadOut4mA  1369
12    ``scan_out[1]``  sg13g2_IOPadOut4mA  1468
13    ``scan_out[2]``  sg13g2_IOPadOut4mA  1567
14    ``scan_out[3]``  sg13g2_IOPadOut4mA  1666
15    IOVSS            sg13g2_IOPadIOVss   1765
16    ``spi_sck``      sg13g2_IOPadIn      1864
17    ``spi_cs_n``     sg13g2_IOPadIn      1963
18    VDD              sg13g2_IOPadVdd     2062
19    VSS              sg13g2_IOPadVss     2161
20    ``spi_mosi``     sg13g2_IOPadIn      2260
21    ``spi_miso``     sg13g2_IOPadOut4mA  2359
22    ``bist_en``      sg13g2_IOPadIn      2458
23    ``bist_done``    sg13g2_IOPadOut4mA  2557
24    ``bist_fail``    sg13g2_IOPadOut4mA  2656
====  ===============  ==================  ======

West, bond pads at x = 105 um:

====  =======  =================  ======
Slot  Signal   Cell               y (um)
====  =======  =================  ======
1     IOVSS    sg13g2_IOPadIOVss  380
2     ``clk``  sg13g2_IOPadIn     480
3     IOVSS    sg13g2_IOPadIOVss  580
4     IOVDD    sg13g2_IOPadIOVdd  680
5     IOVSS    sg13g2_IOPadIOVss  780
6     IOVDD    sg13g2_IOPadIOVdd  880
7     IOVSS    sg13g2_IOPadIOVss  980
8     VDD      sg13g2_IOPadVdd    1080
9     VSS      sg13g2_IOPadVss    1180
10    IOVDD    sg13g2_IOPadIOVdd  1280
11    IOVSS    sg13g2_IOPadIOVss  1380
12    IOVDD    sg13g2_IOPadIOVdd  1480
13    IOVSS    sg13g2_IOPadIOVss  1580
14    IOVDD    sg13g2_IOPadIOVdd  1680
15    IOVSS    sg13g2_IOPadIOVss  1780
16    VDD      sg13g2_IOPadVdd    1880
17    VSS      sg13g2_IOPadVss    1980
18    IOVDD    sg13g2_IOPadIOVdd  2080
19    IOVSS    sg13g2_IOPadIOVss  2180
20    IOVDD    sg13g2_IOPadIOVdd  2280
21    IOVSS    sg13g2_IOPadIOVss  2380
22    IOVDD    sg13g2_IOPadIOVdd  2480
23    IOVSS    sg13g2_IOPadIOVss  2580
24    IOVDD    sg13g2_IOPadIOVdd  2680
====  =======  =================  ======

Supplies
--------

The core runs from ``VDD`` at 1.2 V (1.08 V to 1.32 V over the sign-off corners) and the pad drivers from ``IOVDD`` at 3.3 V (3.0 V to 3.6 V). The inputs take 3.3 V levels, and the outputs swing to ``IOVDD``. The input cell has no pull resistor, so the board must drive all inputs, including ``test_mode``, ``scan_en``, ``scan_in`` and ``bist_en`` in the application.

The six ``VDD`` and six ``VSS`` pads feed a core ring on TopMetal1 and TopMetal2. They stand in pairs, two pairs on each of the north, south and west sides. The east side has no core supply pad, and its five I/O supply pads sit between the outputs, because eighteen outputs switch 10 pF together.

.. list-table:: Core supply current from the power of run 016
   :header-rows: 1

   * - Case
     - Power
     - ``VDD`` current at 1.2 V
     - Per ``VDD`` pad and per ``VSS`` pad
   * - Burst workload at full output rate
     - 115.46 mW
     - 96.2 mA
     - 16.0 mA
   * - 1.25 times the workload, where the IR-drop limit is set
     - 144.33 mW
     - 120.3 mA
     - 20.0 mA

- The power comes from the sign-off power analysis of run 016 at the typical corner (1.2 V, 25 C), with the activity of the bench run ``test=workload``, a sustained burst on all channels at full output rate. Glitch power is left out, because the activity comes from a simulation without cell delays.
- Of the 115.46 mW, 39.6 mW is in the clock network, 43.8 mW in the pad cells and 0.15 mW is leakage. The analysis does not divide the pad power between ``VDD`` and ``IOVDD``, so the table charges it all to ``VDD`` and is an upper bound for the core pads. Without the pad cells the core takes 71.6 mW, or 9.9 mA per pad.
- The grid analysis feeds all six pads of a net at one ideal voltage and reports no share per pad, so the table assumes equal shares.
- Release 2.0 draws less: 63.74 mW on the same workload (run 029), of which 44.09 mW in the pad cells and 19.96 mW in the core by the project's breakdown, so the table is an upper bound for it too.
- At the workload's power the static drop was 0.79% (9.48 mV) on ``VDD`` and 0.58% (6.98 mV) on ``VSS``, within the 1.6% that the 2% limit at 1.25 times the power allows. The analysis leaves out the current of the pad cells. ``IOVDD`` and ``IOVSS`` feed no logic cell and were not analysed.

Clocks and port timing
----------------------

``clk`` enters at west slot 2. It runs at 100 MHz in functional use and during the memory test, and at 25 MHz for scan. The fine time uses both halves of the clock period, and each hit bank takes the count copy that is not changing in its half. The clock pad delays the falling edge by about 1 ns more than the rising one, and the tap line's duty correction takes that back out, so with a 50% clock at the pin the halves are about 5.1 and 4.9 ns long at the banks (typical corner). The board must keep the clock at the pin between 45% and 55% duty, with the 1 ns edges that the constraints assume. The count-copy windows and the output port are checked at both ends of that range at every corner (``make count-windows`` and ``make duty-timing``; run 029: smallest window margin 0.28 ns, output setup slack 0.954 ns and hold slack 0.790 ns). The bin widths at each corner are in the Prinia-TDC specification, section Encoder, and code-density calibration takes them out.

.. list-table:: Port budgets at the pins
   :header-rows: 1

   * - Ports
     - Timed against
     - Budget
     - Load
   * - ``out_data[15:0]``, ``out_valid``
     - rising edge of ``out_clk`` at its pad
     - valid from 4.0 ns before to 1.0 ns after the edge
     - 10 pF
   * - ``out_clk``
     - generated from ``clk`` inside the chip
     -
     - 10 pF
   * - ``out_ready``
     - rising edge of ``clk`` at its pad
     - arrives 0 to 5.0 ns after the edge
     -
   * - ``spi_mosi``, ``spi_cs_n``
     - rising edge of ``spi_sck`` at its pad
     - arrive 0 to 40 ns after the edge
     -
   * - ``spi_miso``
     - ``spi_sck`` at its pad
     - changes after the falling edge and is valid 40 ns before the next rising edge
     - 5 pF
   * - ``hit[15:0]``, ``t0``, ``rst_n``, ``bist_en``
     - asynchronous
     -
     -
   * - ``test_mode``
     - static
     -
     -
   * - ``scan_en``
     - rising edge of ``clk`` at its pad, in the scan modes; static otherwise
     - moved by the tester between shift and capture, 0 to 10 ns after the edge (releases 1.1 and 2.0; on release 1.0 no earlier than 2 ns after it, see Open items)
     -
   * - ``bist_done``, ``bist_fail``
     - levels
     - read by the tester after they have settled
     - 5 pF
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - rising edge of ``clk`` at its pad, in the scan modes
     - driven and strobed by the tester 10 ns after the edge
     - 5 pF on ``scan_out``

The constraints take a transition time of 1 ns at the input pads.

The receiver captures ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``. Inside the chip ``out_clk`` is ``clk`` inverted at the output registers and delayed by two delay cells, so that its rising edge falls near the middle of the 10 ns data eye. Data and clock leave through the same pad cell into the same 10 pF, so the pad delays cancel to first order. The board should route ``out_clk`` with the data lines and match their lengths, because any skew between them comes out of the receiver's window. In run 008 the output budget was met at all three corners, with at least 1.360 ns of setup slack (fast corner; 1.486 ns at the slow corner) and 1.242 ns of hold slack (slow corner) at the output pins.

``out_ready`` is sampled at the rising edge of ``clk``. How many beats the receiver must still take after it lowers ``out_ready`` is given in the Prinia-TDC interface, section Beats and ready.

The SPI port runs in mode 0 at up to 10 MHz, asynchronous to ``clk``, with the frame timing of the Prinia-TDC interface, section SPI port. The hit inputs and ``t0`` follow the pulse rules of its section Hit input rules. ``rst_n`` and ``bist_en`` are synchronized inside the chip.

Reset
-----

``rst_n`` is asserted asynchronously and must stay low for at least 5 ``clk`` cycles with ``clk`` running. Its release is synchronized to ``clk``, and reset ends at the second rising edge of ``clk`` after ``rst_n`` rises. At power-up ``clk`` must therefore be running before ``rst_n`` is released. While ``rst_n`` is low, ``out_valid``, ``out_data``, ``spi_miso``, ``bist_done`` and ``bist_fail`` are 0, and ``out_clk`` keeps running.

- Hit and ``t0`` edges and SPI frames during reset are ignored. A frame whose ``spi_cs_n`` fell before the release is ignored until ``spi_cs_n`` has been high, and ``spi_cs_n`` stays high for at least 200 ns between frames.
- The soft reset (``CONTROL`` bit 0, written over SPI) lasts 16 ``clk`` cycles inside the chip. It clears the channels, the FIFOs and the packet in progress, and keeps the time base, the markers and the SPI registers.
- Both synchronizer stages of ``bist_en`` reset to 1, so a pin held high through reset starts no test. A test starts only on a rising edge after reset.
- In the scan modes ``rst_n`` drives the core resets directly, so it must stay high while the tester shifts and captures. ``spi_cs_n`` high clears the SPI shifter in all modes, so it must stay low for as long.

What each port does during and after each reset is given in the Prinia-TDC interface, section Resets.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - ``clk``
   * - functional
     - 0
     - 0
     - 0
     - 100 MHz
   * - scan shift
     - 1
     - 1
     - 0
     - 25 MHz
   * - scan capture
     - 1
     - 0
     - 0
     - 25 MHz
   * - memory test
     - 0
     - 0
     - rising edge starts it
     - 100 MHz

Scan
~~~~

The scan flops form four chains, from ``scan_in[i]`` to ``scan_out[i]``. In run 029 (release 2.0) the chains hold 2,084, 2,085, 2,084 and 2,085 flops, 8,338 in all, as the scan stitching reported them (runs 016 and 020: 2,083 each, 8,332 in all). The lengths change with the layout, so a tester takes them from the stitching report of the run that it tests. The 152 spare flops are not on the chains. The flops of the time base, on the tap line's two clocks, stand together in one chain, those on the half-period clock first, and the chain enters them through five delay cells and leaves them from a flop on the count clock.

- With ``test_mode`` high, every hit bank, ``t0_capture``, the time base and the SPI shifter take ``clk`` through a clock mux, and all scan flops shift on the rising edge of ``clk``. The chains need no lockup latch. The tap line is held at 0, and ``hit``, ``t0`` and ``spi_sck`` clock nothing.
- ``clk`` carries the 25 MHz test clock in shift and in capture. Capture runs at the shift clock, which gives a stuck-at test.
- The constraints time ``scan_in``, ``scan_out``, ``spi_mosi``, ``spi_cs_n`` and ``spi_miso`` against ``clk`` at its pad, with the tester driving and strobing a quarter period (10 ns) after the rising edge. Our shift simulation of the final netlist drives the inputs and reads ``scan_out`` at the falling edge of ``clk``.
- Outside the scan modes each ``scan_out`` is held at 0 by a gate with ``test_mode`` in front of its pad.

We deliver no ATPG pattern set. Run 008 checked the shift of a pattern through all four chains on the final netlist at 25 MHz, and no capture cycle was simulated.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all eight SRAMs together through their BIST ports, at the functional clock. The sequence at the pins is:

1. Keep ``test_mode`` and ``scan_en`` low, run ``clk`` at 100 MHz and complete a reset.
2. Raise ``bist_en``. It may stay high, and a rising edge while a test runs is ignored.
3. Wait for ``bist_done``. It rises 10,252 ``clk`` cycles (about 103 us) after the first ``clk`` edge that samples ``bist_en`` high (Prinia-TDC specification, section Memory test). In run 008 the simulation of the final netlist saw it at the 10,254th rising edge after the pin rose.
4. Read ``bist_fail`` while ``bist_done`` is high. It is high when any word read back wrong, and ``STATUS`` (SPI address 0x04) gives the fail flag of each SRAM in bits 15:8.

``bist_done`` stays high until the next start or ``rst_n``, and normal operation resumes by itself. While the test runs, the FIFOs are held empty and no packet is sent (Prinia-TDC interface, section Memory test). ``bist_done`` and ``bist_fail`` have no output budget. The constraints bound each to one ``clk`` period from its register, and the tester reads them as levels.

Hand-off views
--------------

``make views`` writes the views from the final database of a flow folder (``FLOW_DIR``, ``build/flow`` by default). The views of release 2.0 come from ``make views`` on run 029's final database, with the flow files of commit 3875f61; all three models passed the read-back check at their first write (on run 028's database the fast model had failed it at its first write, 6 entries INF, and passed at the second). At release 1.1's commit, ``make eco-views`` writes the same views of release 1.1 from the ECO's database into ``build/eco/views``, with ``6_1_eco.gds`` and ``6_1_eco.v`` in ``build/eco``, and its capture SDC is the ECO's capture mode, in which ``scan_en`` is free. The views of release 1.1 were written by ``make eco-views`` at commit 614ae04 (which differs from release 1.1, commit 9d7e88d, in the models' read-back check, the picture of the ECO and documents only) from the ECO's database of run 023, which repeated run 022 from an empty build folder with the same sign-off figures and sign-off's verdict open on one ``tool:`` item only. The views of release 1.0 come from ``make views`` at commit 2cc1aa4 (run 020).

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File in ``FLOW_DIR``
     - Corner and mode
   * - GDS with pad ring, seal ring and density fill
     - ``make gds``
     - ``6_final.gds``
     -
   * - Netlist, without fill and decap cells
     - ``make netlist``
     - ``6_final.v``
     -
   * - Abstract LEF (``CLASS BLOCK``, die size, pins on the bond pads)
     - ``make lef``
     - ``views/prinia_tdc.lef``
     -
   * - Liberty timing models
     - ``make lib``
     - ``views/prinia_tdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, functional mode
   * - SPEF
     - ``make spef``; ``make lib``
     - ``views/prinia_tdc.spef``; ``views/prinia_tdc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - nominal RC; each corner's RC as sign-off scales it
   * - SDC
     - ``make sdc``
     - ``views/prinia_tdc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - one file per mode
   * - LVS netlist and CDL
     - ``make lvs-netlist``
     - ``views/prinia_tdc_lvs.v``, ``views/prinia_tdc.cdl``, ``views/bondpad_70x70.cdl``
     -

- The Liberty models are timing models of the ports, written by OpenSTA with one corner loaded in each session, from the functional constraints with propagated clocks and extracted parasitics. Paths inside the chip do not show in them, so the merger's internal paths, the closest to their setup limit, are not visible in the slow model.
- Each model is written on its corner's parasitics: the kit's nominal OpenRCX extraction with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it, and that SPEF is kept beside the model. ``views/prinia_tdc.spef`` holds the nominal extraction.
- The fast model uses the kit's SRAM view at -55 C, because the kit has no SRAM view at -40 C.
- Each model is read back before hand-off (``flow/check_lib.py``): every table entry must be finite and at most 1000 in size, and a model that fails is written once more. In run 022 a first write of the fast model, before this check, gave the falling-edge table of ``out_clk`` as 6.2e25 ns; with the check, in run 023, the first write of the fast model failed it again (6 entries of the ``out_clk`` tables not finite) and the second passed; the slow and typical models passed at their first write. The cause lies in the model writer and was not traced: a trial that deleted the ``out_clk`` generated clock before the write (so that its arcs are related to ``clk``) gave the same fault in one write of three. The ``out_clk`` arcs of the models relate ``out_clk`` to itself, a trace of the generated clock that the SDC defines on that port; a top that times the forwarded clock should take it from the SDC views, not from these arcs.
- Each SDC view is written by OpenSTA from its mode file, with the tap clocks created and all clocks propagated, and it stands alone without the mode files.
- The LVS netlist carries the supply pins and leaves out the fill cells. The CDL joins the kit's cell, I/O and SRAM subcircuits with an empty subcircuit for ``bondpad_70x70``, which is metal only. LVS of run 022 passed all 24 items.
- The GDS of run 022 (``6_1_eco.gds``) passes DRC and LVS; sign-off's verdict is SIGNOFF OPEN (Open items).

Note that ``make`` brings the flow stages up to date before it writes a view, and a stage whose scripts or settings have changed since the run is rerun with all later stages. The views of an older run must therefore come from the commit that built it, or from the view script called directly, which reads the final database and nothing else:

::

   env -u SCAN_EN_FREE VIEW=sdc MODE=func FLOW_DIR=build/flow FLOW_SETTINGS=flow/settings.tcl \
     FLOW_SDC=constraints/func.sdc openroad -no_init -exit flow/views.tcl

``VIEW`` is ``lef``, ``lib`` (with ``CORNER`` set to ``slow``, ``typ`` or ``fast``), ``spef``, ``sdc`` (with ``MODE``) or ``lvs``. ``SCAN_EN_FREE`` must be unset, so that ``scan_en`` is held as sign-off holds it.

Spare cells
-----------

The layout holds 152 spare groups on a grid of 170.0 um across and 152.42 um up, each group moved onto the nearest free row. Each group contains one each of ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1`` and ``sg13g2_dfrbpq_1``, with two ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The inputs are tied low, except the flop reset, which is tied high, and the flop clock is on the core clock. Each cell is named ``spare_rRR_cCC_`` and its cell name without ``sg13g2_`` (``tie_low0``, ``tie_low1`` and ``tie_high`` for the ties), with RR and CC the grid row and column.

In run 029 (release 2.0, no spare cell taken) the nearest free spare of every kind lies within 135.9 um of every point of the standard-cell area, against the limit of 150 um (runs 020 and 022: 132.3 um from a group). Over the whole core the worst point is 468.7 um from a free spare of one kind, at (355, 1390) um between the SRAMs (467.5 um from a group, at (520, 1390) um, in runs 020 and 022). Points inside or between SRAMs cannot meet the limit.

The spare-cell map is written by the command below. It holds a table of the groups with their centres, cells and nearest neighbours, as CSV (``spare_groups.csv``) and as RST (``spare_groups.rst``), and a picture of the groups over the floorplan (``spare_map.png``). Its figures follow the definitions of the spare-distance check and agree with it.

A spare cell counts as taken once a metal change has wired it in: an input other than the clock is off the tie nets, or its output drives a load. The map lists taken cells with the nets on their pins and marks them in the picture, and both the map and the spare-distance check measure from the free cells only. A group with no free cell left is no group. The ECO of release 1.1 takes spare cells for the scan-enable tree (Prinia-TDC run record of run 022): the six gates of each of the four groups nearest the ``scan_en`` pad (``spare_r00_c01``, ``spare_r00_c02``, ``spare_r01_c01`` and ``spare_r01_c02``) as a delay for hold, which leaves those groups with their spare flop only. In run 022 the nearest free cell of each taken kind then lies within 261.7 to 263.2 um of every standard-cell point, the worst near (700, 410) um beside those groups. The spare-distance check now judges every kind on its free cells, and on release 1.1's database it fails at 263.2 um for ``inv_2`` and ``nor2_1`` (run 024), so release 1.1 misses the 150 um rule for those six kinds near the ``scan_en`` pad. Release 2.0 takes no spare cell.

::

   make -f flow/checks.mk spare-map LAYOUT_DB=build/eco/final.odb SPARE_MAP_DIR=build/ownlayout/spare_map

``LAYOUT_DB=build/flow/final.odb`` gives the map of release 1.0. A picture of the placed cells coloured by unit, with the SRAMs and pads outlined, comes from ``make -f flow/checks.mk unit-image`` with the same ``LAYOUT_DB``.

Open items
----------

The full list, with what has been done about each item since, is in the Prinia-TDC README, section Open items. For integration the following matter:

- Setup at 100 MHz passes at every corner in every mode with a 50% clock: +0.124 ns at the slow corner in the functional and memory test modes in run 029, from the merger's group time into its final time register (release 1.1: +0.046 ns at the slow corner in the functional and memory test modes in runs 020 and 022, from the memory test's hold register into a FIFO write pointer; run 019: +0.105 ns).
- Hold, removal and recovery pass at every corner in every mode (hold +0.052 ns at the fast corner in every mode in run 029, into an SRAM data input; +0.022 ns at the typical corner in runs 019, 020 and 022; run 016: +0.098 ns at fast). The input budgets count from the clock pin.
- Release 2.0: the count-copy windows hold at every capture bank and corner at 45%, 50% and 55% duty at the ``clk`` pin, and so do the output port and the whole functional mode, in run 029's layout on sign-off's extraction (see Clocks and port timing). Release 1.1 held its windows from 20.9% to 55.7% (runs 020 and 022) but did not time the output port away from 50%.
- Clock insertion and skew meet the plan's 3.5 ns and 0.8 ns at every corner in run 029 (slow 3.143 and 0.727 ns, typical 2.079 and 0.505 ns, fast 1.459 and 0.366 ns); run 028 read 1.026 ns of skew at the slow corner before the closing ECO balanced the early leaves. Both met at every corner in runs 019, 020 and 022 (slow 2.874 and 0.656 ns in run 022; run 016 read 0.953 ns of skew at the slow corner).
- No pin misses a slew, capacitance or fanout limit at any corner in any mode in run 029 (37 of 37 items), nor in runs 020 and 022 (run 019 had three pins a few percent over at the slow corner, which the setup ECO stage now buffers). No clock pin's slew is over 150 ps (81.2 ps at most at the typical corner in run 029, 67.3 ps in run 022; run 020: 66.8 ps). Sign-off holds ``scan_en`` constant in every mode of release 1.0, so its tree is not judged there. With it free and moving as early as the ``clk`` edge at the pin, its tree has no slew, capacitance or fanout miss on run 020's database, but hold into the scan-enable pins fails by up to 1.63 ns at the slow corner: on release 1.0 the tester must move ``scan_en`` no earlier than 1.63 ns after the ``clk`` edge at the pin (the worst miss, with the 0.05 ns of hold uncertainty in it), so 2 ns or later, for example at the quarter period of the scan clock as for the other test pins. Release 1.1 adds a delay at the pad that removes this condition: with ``scan_en`` free and moving anywhere from the ``clk`` edge to 10 ns after it, its hold into the scan-enable pins is +0.770, +0.397 and +0.181 ns at the slow, typical and fast corners, its setup +21.850 ns or more, and its tree has no slew, capacitance or fanout miss (run 022). On release 1.1 the tester may therefore move ``scan_en`` at the quarter period of the scan clock, as for the other test pins, or at any time up to 10 ns after the ``clk`` edge.
- The routing check counts the 55 signal ports on their bond pads on TopMetal2 as signal nets above the Metal5 limit; every signal wire of the core lies on Metal2 to Metal5 (floorplan check). Sign-off leaves this item open, so its verdict on releases 1.0, 1.1 and 2.0 is SIGNOFF OPEN.
- Current density on the grid reaches 44.0% of the DC limit on a 0.44 um Metal1 rail of ``VSS`` in run 029 (48.7% on ``VDD`` in runs 020 and 022), against 70%. The kit states its DC limits for 105 C and gives none at 125 C, so the check applies them as they stand.
- LVS passes on runs 020, 022, 028 and 029, and the kit's DRC deck finds nothing on any of their GDS files (863 rules and density; the kit's cells are black boxes). Static IR drop in run 029 is 0.315% on ``VDD`` and 0.260% on ``VSS``, against 1.6%.
