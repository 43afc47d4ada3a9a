run,date,commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,notes
001,2026-12-25,791086e (channel assertion fix of 67b7922 applied),3_place,-14.785,-3122.8,,0.10 (placer),,985729,first placement of the full design; register-to-register -0.026; wns from the unbuffered clock pad net before the tree
002,2026-12-25,67b7922,3_place,-14.785,-3122.8,,0.10 (placer),,992665,time base reset from rst_n; register-to-register -0.014; 56959 cells; 56.3% placed utilization
003,2026-12-25,f223e1a,4_cts (stopped in hold repair),-2.934,-126.3,,,,,first tree; slow latency 2.72 to 3.99 ns and skew 1.27 ns; gate and mux pins on a shallow tree of their own; out_data wns is a two-corner artefact (+1.95 ns at slow alone)
004,2026-12-25,bf33bb2,4_cts,-0.755,-12.6,0.100,,,,held pins hung on the register tree; test_mode slew fixed; tap clock hold and rebuffer chains kept out of repair; every setup miss on SCE; skew 1.05 ns slow 0.80 ns fast
005,2026-12-25,bf33bb2,5_1_grt,-0.407,-7.7,-0.190,0,,,global route Metal2 to Metal5 without overflow (17% used); clk registers -0.107 and count copy -0.368 at global route parasitics; 272 diodes and no antenna left; decap in every gap of four sites or more
006,2026-12-25,bf33bb2,5_2_route (stopped in pass 2),,,,0,3138,,detailed route at 8 threads; 16210 violations after pass 0 and 3138 after pass 1 (mostly Metal2 spacing and shorts); stopped for time; no routed database
007,2026-12-25,45341a5 (routing ccd2d9d; fill d6ff79c),6_final (partial sign-off),-1.434,,-1.233,0,,,clean rebuild; detailed route to 0 violations; first antenna round lost the routing (DPL-0036) and was rerun; 2 antenna violations left; sign-off without drc and lvs: setup -1.43 ns on merger broadcast nets; port budgets from the mean arrival fail sdc
008,2026-12-25,d6ff79c (constraints 6ec95f2),6_final (complete sign-off),-1.826,,-1.970,0,52424,1118269,first complete sign-off of a final GDS: SIGNOFF FAIL with 24 passed and slack electrical clocks routing drc failed; LVS 24 of 24; IR 0.744%; 115.2 mW; all DRC markers are fill (GFil.j M2.j M2Fil.h M3Fil.h)
009,2026-12-25,dbb6e97 (constraints 6ec95f2),5_2_route (stopped in pass 2),-0.129 (global route),,-0.082 (global route),0,16213 (pass 1),,scan delay cells on 29 time-base inputs; design repair at global route (55 buffers); stopped to free the machine for the sign-off of run 008
010,2026-12-25,6866485 (ECO trial on run 008 routed database; fill 493857a),5_3_eco (sign-off of timing groups),-0.480,-1.7,-1.104,0,,,ECO on extracted wires: setup -1.826 to -0.480 ns (9 endpoints); hold from -1.805 to -1.104 (time-base scan inputs of the old layout); 51 capacitance and 45 slew pins left; two clock trunk nets extract in two parts; density deck and filler rules clean on the refilled GDS
011,2026-12-26,b5efaf3 (route 493857a; floorplan to global route 6866485),6_final (sign-off of timing and logic groups),-2.192,-332.5,-0.948,0,,1133349,new RTL (eb04e5f) through the ECO stage: setup worse than before the ECO (-1.348 in the flow) through the ECO's buf_1 buffers; removal and SPI hold met; clock-pin slew 413 ps on spare flops hung by hand; three nets extract in parts; equiv structure crossings placement antenna sdc pass
012,2026-12-26,ee5850c (sign-off at bfdb72e; drc at 39c54a8),6_final (whole sign-off but drc; drc apart),-0.121,-0.8,-0.105,0,0,1164894,no buf_1 in repair; scan delay cells held; open-net check and reroute after the ECO (2 trunk nets); setup 14 endpoints in the merger; hold only at scan inputs behind clock muxes (shift and capture) and one SRAM input; clock tree skew 0.724 ns slow passes; LVS 24/24; routing clean but top_layer; 5 SRAM output caps and 11 spare clock pins open
013,2026-12-26,f152b60 (second ECO round on run 012's 5_4_reroute.odb; stages by hand),5_5_eco (stopped in the third antenna round),,,,,,,ECO round 2 with the clock-mux cut lifted in the shift pass: setup repair to +0.216 (14 resized); 3 func and 701 shift hold buffers; 738 cells and 1475 nets changed; antenna rounds 12 then 2 violations; stopped to free the machine for run 012's drc; no result
014,2026-12-26,23dadb8 (started at 39c54a8; sign-off at e0f187a),6_final (whole sign-off but drc; drc apart),0.017,0,-0.22,0,0,1176340,spare flops buffered; ECO electrical buffers (18) and 0.2/0.1 ns margins; shift pass with the clock-mux cut lifted and data inputs cut; setup met everywhere; hold 1 endpoint (spi_cs_n synchronizer) in shift and capture; 2 cap pins slow; 2 clock-pin slews 192.9 ps; 3 trunk nets rerouted; LVS 24/24; own checks pass
015,2026-12-26,afe6620 (flow; sign-off and own checks by make signoff at 741c518 on the same folder),6_final (whole make signoff from a clean checkout),0.041,0,0.072,0,0,1178083,whole make signoff: ECO shift pass keeps port paths; far flops get clock buffers (63); ECO electrical buffers within 10% of a limit and again after timing repair (40 + 33); SIGNOFF OPEN: 29 checks pass incl. drc (0) and lvs (24/24); setup and hold met everywhere; 0 electrical and 0 clock-slew misses; open only the routing top_layer tool: row; 2 trunk nets rerouted
016,2026-12-27,a39eb3d (flow from 6ae9587 in an empty folder; setup ECO stage and make signoff at a39eb3d on a copy of it),6_final (whole make signoff),0.184,0,0.098,0,0,1179883,time_base on tap 1 (count_gray_half was 0.415 ns late at slow on tap 2); own count-copy check: margins 0.33 ns fast / 0.55 ns slow; duty 21.7-55.5%; setup ECO stage cleared -0.059 ns left by the ECO route; SIGNOFF OPEN: 29 checks pass incl. drc (0) and lvs (24/24); open only the routing top_layer tool: row; own clock-tree skew 0.953 ns at slow over 0.8 (make signoff fails); 3 trunk nets rerouted
017,2026-12-27,041caf3 (continued at 886b7f6 from the first open check),5_4_reroute (stopped: open nets),,,,0,,,clock tree with far loads moved to nearer nets (15) and the trunk rule on 61 far clock nets (global-route skew 0.606 ns at slow on run 016's placement); 28 nets in pieces after the ECO route and 14 others after the reroute; found two flow.mk faults (inherited OPENS_FATAL; unescaped bus names in the open list); trunk rule on far nets withdrawn
018,2026-12-27,bf85b96 (scripts; steps by hand on a copy of run 016's final database),6_1_eco (trial),,,,,0 (router),,scan-enable ECO trial: 1 miss (fanout28681 0.6031 pF at slow); 3 of 5 loads behind spare_r08_c09_buf_2; 0 route and antenna violations; 0 open nets; 0 misses after at every corner; frozen 8 of 8 (cells added/removed/resized/moved 0; 8 nets rerouted); sdc/constrained/exceptions pass in the ECO's capture mode
019,2026-12-27,49350ea,6_final (make signoff-1.0 from a clean checkout; sign-off unfinished at the end of the session),0.105,0,0.022,0,,1177553,clock tree: far loads moved to nearer nets of their level (15) and every flop on an upper net buffered (103); own clock-tree check on sign-off's parasitics 0.656 ns skew at slow (run 016: 0.953); count windows 0.325 ns fast / 0.575 ns slow; electrical FAIL at slow (SRAM 4 A_DIN[18] slew 0.604/0.595 ns; write_word[18] 310.2/300 fF; SRAM 0 B_DOUT[21] 69.8/64 fF); 28 sign-off checks finished (27 pass incl. drc 0 and lvs 24/24); routing faults record unfinished; 1 trunk net rerouted
020,2026-12-27,f092d65 (flow; sign-off and own checks at 2cc1aa4 on a copy of the flow folder),6_final (release 1.0; make signoff-1.0 from a clean checkout),0.046,0,0.022,0,0,1179800,release 1.0: SIGNOFF OPEN with 29 checks passed and only the routing top_layer tool: row open; setup ECO stage's electrical pass buffered the 3 pins of run 019 and one scan-enable net (electrical 37/37); drc 0 (3793 s); lvs 24/24; faults 10/10; own checks pass (skew 0.656 ns slow; windows 0.325 ns fast); first sign-off stopped by the machine running out of memory; Makefile include order fixed at 2cc1aa4
021,2026-12-27,f092d65 then c4922d4 (ECO scripts; steps by hand on copies of run 020's final database),6_1_eco (trial),,,,,0 (router),,release 1.1 configuration on run 020: only slack failed (hold from scan_en in capture -1.630/-1.073/-0.758 ns); delay of 2 spare groups beside the tree's first buffer broke an antenna ratio (797/200); 2 groups at the pad left -0.365/-0.302/-0.268 ns; 4 groups at the pad: 24 spare gates; 37 nets; 0 route and antenna violations; hold +0.770/+0.397/+0.181 ns; slack 84/84; electrical 37/37; frozen 8/8
022,2026-12-27,0b5e6ac (flow and ECO from an empty build folder; sign-off and own checks again at 9d7e88d in the same folder),6_1_eco (release 1.1; make signoff from a clean checkout),0.046,0,0.022,0,0,1179805,release 1.1: SIGNOFF OPEN with 30 checks passed and only the routing top_layer tool: row open; metal-only ECO: 24 spare gates of 4 groups at the scan_en pad as a hold delay; 37 nets edited and 40 rerouted (clock_trunk_0_clock + clock_branch_5_clock + net544 also changed by the ECO route); frozen 8/8 with 0 cells added/removed/resized/moved; hold from scan_en -1.630/-1.073/-0.758 -> +0.770/+0.397/+0.181 ns; electrical 37/37 with scan_en free; drc 0 (3872 s); lvs 24/24; first make signoff failed on the broken current-density input reading the 1.0 sign-off folder (fixed at 9d7e88d)
023,2026-12-28,614ae04 (clean clone and empty build folder; one pass),6_1_eco (release 1.1; make signoff from a clean checkout),0.046,0,0.022,0,0,1179805,release 1.1 repeated in one pass: make signoff exit 0 in 4 h 21 min; SIGNOFF OPEN with 29 passed and lock not applicable (no locked limits beside the clone); only the routing top_layer tool: row open (tried again: 55 pads on TopMetal2); record figures and pictures byte for byte those of run 022; drc 0 (4696 s); lvs 24/24 (2300 s); eco-views: fast model failed the read-back check at its first write (INF on out_clk) and passed at the second
024,2026-12-28,c6e0f19 (release 1.1 rebuilt to its ECO database) and the working tree of 20d8d0f (trials),4_cts (revision 2.0 trials; release 1.1 rebuilt to 6_1_eco),-1.452,,0.097,,,,power of release 1.1 split by part/unit/level: 115.74 mW by our breakdown (sign-off 115.4): pads 44.12 + clock network 39.55 (1216 buf_16 leaves 22.73) + flop clock pins 27.98; revision 2.0 gated RTL: 258 gates with 5801 flops; six tree structures at the tree stage: best skew 1.008 ns (gates spliced) and the kept one 3.879/1.471 ns insertion/skew at slow (limits 3.5/0.8 missed); gate enables +0.584 ns; power estimate 63.75 mW (core 19.61); wns from scan_en at the 10 ns flow period; 1.1 spare distance per kind 263.2 um (miss)
025,2026-12-28,8c9c6b0 (flow) and a740a73 (setup reroute and sign-off),6_final (revision 2.0 trial; make signoff),-0.232,-0.232,-0.864,0,0,,clock tree of revision 2.0 meets 3.5/0.8 ns: slow 3.050/0.721 typ 2.069/0.536 fast 1.484/0.413 ns; power 63.7 mW by sign-off (goal 90.3 met; core 19.8 mW vs 71.6); SIGNOFF FAIL with 26 passed: setup -0.232 ns on merger head 0's gate enable; hold in shift -0.055 to -0.072 ns (bank clock muxes hung above the gated copies); hold from scan_en in capture -0.864 ns (four delay cells too few); clock-pin slew 157.5 ps at typ on 2 pins; drc 0; lvs 24/24; ir 0.36%/0.20%
026,2026-12-30,84f1427 (flow to the ECO reroute; repairs at the pins and the tap line's duty correction),5_4_reroute (stopped at the open check: 99 enable nets named like their buffers),0.013,,-0.756,0,,,trial of the repaired design on the flow's extraction: widest fine bin at typical 0.828 ns (limit 0.833); count windows and output port hold at 45% and 55% at every corner; func setup +0.013 slow after the ECO; hold misses into time base scan inputs (-0.283) and from scan_en in capture (-0.756: delay cells sized to buffers); shift hold passes; skew 0.817 ns at slow; no sign-off
027,2026-12-30,050e7d1 then 8ed8145 and b20edca (stopped attempts) and 0a28449 (flow from the ECO and sign-off),6_final (make signoff; first release candidate of the repaired design),-0.278,-3.585,0.018,0,0,,SIGNOFF FAIL with 27 passed: setup -0.278 ns at slow in func and bist (group_time to final_time_q through an o21ai_1 at 1.02 ns of slew); capacitance 388.5 fF on a test-mode inverter in shift and capture; own checks: skew 1.026 ns at slow (missed); widest fine bin at typical 0.791 ns; count windows 33.2% to 73.6% at slow; power 63.72 mW; drc 0; lvs 24/24; ir 0.318%/0.254%
028,2026-12-30,77ffb51 (closing ECO on run 027's folder and sign-off),6_final (make signoff; repaired revision 2.0),0.124,0,0.018,0,0,1054630,SIGNOFF OPEN with 29 passed and only the routing top_layer tool: row open; closing ECO: 9 buffers behind slow drivers and 2 electrical buffers (747 s); setup +0.124/+1.512/+1.409 ns; hold +0.168/+0.097/+0.018 ns; electrical 37/37; power 63.72 mW; drc 0; lvs 24/24; ir 0.318%/0.254%; own checks: skew 1.026 ns at slow (missed); scan hop into an SCD pin -0.207 ns at slow with a 55% clock (missed); widest fine bin at typical 0.791 ns; output port at 45% and 55% every corner
029,2026-12-31,cb26531 (stitching to the tree) then 3875f61 (global route to GDS and sign-off),6_final (make signoff; release 2.0),0.124,0,0.052,0,0,1053680,release 2.0: SIGNOFF OPEN with 29 passed and only the routing top_layer tool: row open; make signoff exit 0 with every own check passing; time base flops grouped in the scan order (scan hop miss of run 028 gone); whole design routed again after the incremental global route stopped with GRT-0116; closing ECO 7 clock-skew buffers: skew 0.727/0.505/0.366 ns (run 028: 1.026 at slow); setup +0.124 ns; hold +0.052 ns; power 63.74 mW; drc 0; lvs 24/24; ir 0.315%/0.260%
030,2027-01-01,ac12929,5_7_close (make signoff from an empty folder; stopped in the closing ECO route),-0.297,-3.651,0.171,0,,,revision 2.1 (edge-order repair): figures are the closing ECO input at slow in func; clock skew at slow 1.449 ns before its skew step (latest 3.574 ns at FIFO 5 write pointer; earliest 2.125 ns at merger late_q) and 1.094 ns after 2001 buffers; run stopped as not converging; no GDS or sign-off
031,2027-01-01,68ddd26 (flow to the setup report) then 2e45955 (closing ECO on; sign-off),6_final (make signoff from an empty folder; release 2.1),0.202,0,0.076,0,0,1073600,release 2.1 (edge-order repair and width-limit mend): SIGNOFF OPEN with 29 passed and only the routing top_layer tool: row open; upper three tree levels on the trunk rule: level-1 to level-2 span 0.342 ns against 0.284 ns on the routed wires (run 030: 0.888 against 0.419); closing ECO 2 skew buffers on SRAM clock buffers (spread 0.798 to 0.718 ns); setup +0.202/+1.664/+1.535 ns; hold +0.262/+0.163/+0.076 ns; power 63.66 mW; drc 0; lvs 24/24; ir 0.24%/0.25%; clock tree 2.932/0.717 ns at slow; every ECO route left the upper tree nets open and the reroutes mended them
