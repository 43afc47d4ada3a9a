# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]              ;# the kit has no SRAM view at -40 C

# FLOORPLAN
set core_utilization 0.52
set core_width 2348.16                ;# fixed at RTL freeze, 52% of the frozen netlist's cells and SRAMs
set core_height 2351.16
set utilization_tolerance 0.015        ;# revision 2.0 drops 5,744 enable muxes and fills the frozen core to 50.9%
set io_offset 140.0                  ;# bond pad 70 plus seal ring offset 70
set pad_depth 180.0
set core_margin 355.0                ;# die edge to core, leaves 35 um for the core ring
set south_band 120.0
set logic_channel 140.0
set central_channel 150.0
set north_band_min 280.0
set sram_halo 10.0
set sram_pair_gap 3.78               ;# rows 2 and 3; abutted SRAMs leave a 10 nm p-well sliver (NW.b1)
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set tm2_wide_width 5.0               ;# TM2.bR applies to lines wider than this
set tm2_wide_spacing 5.0
set tm2_parallel_run 50.0

# PLACEMENT
set place_density 0.62
set bundle_row_depth 60.0            ;# bundle cells sit this far below the top core edge

# SCAN
set scan_chains 4
set scan_flop_pattern {sg13g2_sdf*}
set tap_clock_pattern {u_core.u_time_base.*_clock}   ;# clock nets of the flops on the tap line
set scan_delay_cells [lrepeat 5 sg13g2_dlygate4sd3_1]   ;# run 026: three left -0.319 ns at slow

# SPARE CELLS
set spare_pitch 170.0
set spare_snap 40.0                  ;# grid points this close to a free row move onto it
set spare_cells {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}
set spare_tie_fanout 8

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set trunk_buffer sg13g2_buf_16
set trunk_buffer_distance 800.0
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set leaf_buffer sg13g2_buf_4          ;# drives a leaf cluster of flops
set drive_buffer sg13g2_buf_8         ;# beside each gate, drives its leaf buffers
set group_buffer sg13g2_buf_2         ;# stands in for a gate ahead of the drive buffer of ungated flops
set leaf_span 200.0                   ;# um, width and height of a leaf cluster together
set group_span 300.0                  ;# um, the same for the leaf buffers of one group (run 025: 400 left 0.09 ns more skew)
set cts_upper_fanout 8                ;# sinks in a leaf region of the register tree's H-tree
set far_load_distance 400.0          ;# um; a tree buffer farther than this from its net's driver moves to a nearer net of its level (run 016: 0.68 ns leaf stage at 1 mm)
set balance_passes 3                  ;# balancing passes over the tree sinks after the tree is built
set balance_late 0.3                  ;# ns after the mean: the sink moves one level up
set balance_early 0.3                 ;# ns before the mean: the sink gets a buffer in front
set balance_reach 450.0               ;# um from the sink to the net it moves to
set balance_buffer sg13g2_buf_4
set enable_reach 150.0                ;# um from a moved gate to its enable's driver before the enable gets a buffer
set enable_buffer sg13g2_buf_4
set hang_reach 150.0                  ;# held clock pins join tree nets within this distance
set clock_layers {Metal3 Metal5}
set setup_margin 0.0
set hold_margin 0.1
# sg13g2_buf_1: run 011's repair buffers of this size drove 200 to 570 fF once routed (placement
# buffers on the reset and time broadcasts at 1.3 to 2.0 ns of slew, ECO buffers over the 300 fF
# limit), the cause of its worst setup paths and capacitance misses.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# ROUTING
set signal_layers {Metal2 Metal5}
set grid_layers {TopMetal1 TopMetal2}
set clock_period 10.0
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_repair_margin 20                ;# percent of slew and capacitance kept free at global route
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set router_threads 12

# ECO ON EXTRACTED WIRES
set eco_repair_margin 20               ;# percent of slew and capacitance kept free
# A net that repair_design leaves over its limit, or within this percent of it, gets one buffer
# (flow/electrical_fix.tcl): run 014's ECO route added up to 3.8% to two such nets.
set eco_electrical_margin 10
# Run 012: the ECO reached +0.051 ns of setup and +0.052 ns of hold in its own view, and sign-off
# read -0.121 ns and -0.010 ns after legalization and the new route, so the margins hold what that
# lost.
set eco_setup_margin 0.2
set eco_hold_margin 0.1
# In shift and capture the SPI shifter's clock passes a clock mux, whose latency a two-corner
# session takes from the slow corner at the fast one too: run 011 missed hold by up to 0.066 ns
# at the fast corner (SPI registers into the SPI slave's scan inputs) after a 0.05 ns margin.
# Setup in these modes has over 16 ns to spare.
set eco_shift_hold_margin 0.15
set port_hold_delays {spi_mosi 2 spi_cs_n 1 scan_en 8}   ;# delay cells behind each pad
