source $::env(FLOW_SETTINGS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# ECO_FROM and ECO_TO name the routed stage that is repaired and the stage written; a second
# round repairs the first round's database on its own extraction.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
read_db $::env(FLOW_DIR)/$from.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $router_threads

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# EXTRACTED WIRES
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/${from}_$corner.spef
}

# The generated clocks of the output port and the time base mix the two corners in one session
# (see the tree stage), so their paths stay out of repair here and are judged one corner at a
# time by sign-off. Setup is left out too: at global route the mixed tap clock latency read
# -0.92 ns into now_coarse, and repair strung 30 rebuffer cells on that path.
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]
# scan_en is timed here at the 10 ns functional period, though its setup has the 40 ns scan clock
# in shift and capture, where sign-off times it. With its delay cells held, its 7,256 scan-enable
# paths read down to -4.892 ns in the ECO of the first release-candidate run, and setup repair
# spent itself on them (41 cells resized) and left the merger's final_time_q at about -2 ns at slow.
set_false_path -setup -from [get_ports scan_en]

set report $reports/${to}_before.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

# SNAPSHOT
# Cells that the repair leaves as they are stay locked in detailed placement, so that only new
# and resized cells move and only their nets are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair also swaps pins and removes buffers, which changes a net's pins without touching a cell
# around it, so each net's pins are compared as well.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# The tap line nets stay with the tree builder's wiring, as in placement.
set held_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_core.u_tap_line.*} [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

source flow/rebuffer_chains.tcl
remove_rebuffer_chains $block 10

# PORT DELAYS
# In shift and capture the SPI shifter takes clk through its clock mux, and with both corners in
# one session its latency is the slow one at the fast corner too, so hold repair here cannot see
# the fast-corner misses of spi_mosi (-0.205 ns, run 010) nor the removal of spi_cs_n at the
# shifter resets (-0.360 ns slow). Delay cells behind each pad hold them off. Both inputs have
# 40 ns budgets against spi_sck and 10 ns against the 40 ns scan clock for setup.
# scan_en is free in capture and may change at the clk edge, while its tree reaches the nearest
# scan-enable pins about 2 ns before the clock tree does (release 1.0: hold -1.630 ns at slow,
# -0.758 ns at fast). This session times it from the mean clock arrival, so repair cannot see that
# miss either. Eight delay cells, about 5.6 ns at slow and 2.6 ns at fast, sit between its pad and
# the tree. Its setup has the 40 ns scan clock less the tester's 10 ns.
foreach {port cells} $port_hold_delays {
  # A second round finds the cells of the first in place.
  if {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${port}_hold_delay*]] > 0} { continue }
  set pad {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
  }
  for {set stage 0} {$stage < $cells} {incr stage} {
    set loads {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [$iterm getName]] }
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -buffer_name ${port}_hold_delay -net_name ${port}_delayed
  }
}
# The delay cells are kept from setup repair. This session times scan_en at the 10 ns functional
# period, where its paths miss setup that the 40 ns scan clock does not, and in run 026 setup repair
# had sized all eight scan_en cells to buffers (1.1 ns in place of about 5.6 ns at slow), which left
# hold from scan_en in capture at -0.756 ns. Hold repair may still pad ahead of them: held for the
# hold passes too, the shift pass stopped on spi_cs_n (RSZ-3009, no load to buffer behind its pad).
set hold_delay_cells [lmap inst [$block getInsts] { if {![string match *_hold_delay* [$inst getName]]} { continue }; set inst }]
puts "port hold delay cells: [llength $hold_delay_cells]"

# Removing and inserting buffers on routed nets stops the incremental global router (GRT-0703),
# so it is done first, and the nets whose pins it changed lose their wires before the router
# starts.
set edited_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend edited_nets $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
# The incremental router only routes nets that change after it starts. Run 011 left
# spi_mosi_delayed28860, made by the delay cells above, with no wire at all, so each edited net
# is marked for it.
source flow/opens.tcl
foreach net $edited_nets { mark_for_reroute $net }
repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin
source flow/electrical_fix.tcl
puts "electrical: [fix_electrical_violators $block sg13g2_buf_4 $eco_electrical_margin] buffers on nets that repair_design left over or within $eco_electrical_margin% of a limit"
foreach inst $hold_delay_cells { $inst setDoNotTouch 1 }
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp
foreach inst $hold_delay_cells { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Shift and capture time the SPI pins and the scan inputs against clk, through the clock muxes,
# which the functional constraints never see. Their hold is repaired under the shift constraints,
# which replace the clock and case values of the functional ones.
# read_sdc adds to the constraints in force. The functional file cuts the clk input of every clock
# mux and the shift file its other input, so in run 012 the registers behind the muxes (capture
# banks, SPI shifter) had no clock in this pass and their scan-input hold (-0.105 ns fast in shift
# mode at sign-off) was never seen. The functional cut is lifted first, and the shift one after.
set functional_sdc $::env(FLOW_SDC)
set clock_muxes [get_cells -filter "ref_name == sg13g2_mux2_2" *.u_mux]
unset_disable_timing -from A1 -to X $clock_muxes
read_sdc [file join [file dirname $functional_sdc] shift.sdc]
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]
# Run 013 (a second ECO round on run 012's layout) found 690 endpoints below this margin in this
# pass and put 701 hold buffers in, data inputs among them, where a buffer lengthens a functional
# path whose setup this pass does not time. Register-to-register paths into data inputs are left
# to the functional pass above: the shift and capture hold misses of run 012 at sign-off were all
# scan inputs (SCD) of capture banks. Paths from the input ports stay in this pass: run 014 cut
# every data input here, and sign-off then read -0.220 ns at the fast corner in shift and capture
# from spi_cs_n into its synchronizer's data input.
# Paths from the capture banks into the channel copies are the exception: their functional paths
# are bounded by a clk period of set_max_delay, and run 025 missed their hold in shift by up to
# 0.072 ns at every corner, the bank muxes taking clk ahead of the gated copy registers.
set bank_registers [get_cells -quiet *.bank_*_q*]
set other_registers {}
foreach register [all_registers] {
  if {![string match *bank_*_q* [get_full_name $register]]} { lappend other_registers $register }
}
puts "shift hold pass: [llength $bank_registers] capture bank registers may take hold buffers at data inputs"
set_false_path -hold -from $other_registers -to [get_pins */D]
repair_timing -hold -hold_margin $eco_shift_hold_margin
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from A0 -to X $clock_muxes
read_sdc $functional_sdc
set_propagated_clock [all_clocks]
# Setup and hold repair resize cells and add loads after the electrical pass above, so the nets
# are read once more.
puts "electrical: [fix_electrical_violators $block sg13g2_buf_4 $eco_electrical_margin] buffers on nets over or within $eco_electrical_margin% of a limit after timing repair"
foreach net $held_nets { $net setDoNotTouch 0 }

# LEGALIZATION
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend touched $inst
  }
}
set touched [lsort -unique $touched]

# ROUTING OF THE CHANGED NETS
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength $touched] new, resized or moved cells, [dict size $nets] nets, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
guide_unrouted_nets $block

filler_placement -prefix FILL_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/${to}_placed.odb
set route_args [list -output_drc $reports/${to}_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set violations [check_antennas -report_file $reports/${to}_antennas.rpt]
puts "antenna violations after the ECO route: $violations"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  foreach net $held_nets { $net setDoNotTouch 1 }
  detailed_placement
  filler_placement -prefix FILLA_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/${to}_antennas.rpt]
  puts "antenna violations after round $round: $violations"
}

write_db $::env(FLOW_DIR)/$to.odb
