source $::env(FLOW_SETTINGS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(FLOW_DIR)/5_4_reroute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $router_threads

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_4_reroute_$corner.spef
}

# The ECO's buffers had no parasitics in its own view (EST-0027), so its route can end below the
# setup it repaired to: run 016 read -0.059 ns at the slow corner after it, on bist_hold into the
# FIFO level counters. This pass sees every net extracted and only resizes cells and swaps pins for
# timing; the few electrical buffers below stand beside a pin, so their nets are short. Port and
# tap clock paths stay out, as in the ECO.
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]
# scan_en is timed here at the 10 ns functional period, though its setup has the 40 ns scan clock
# in shift and capture, where sign-off times it. With its delay cells held, its 7,256 scan-enable
# paths read down to -4.892 ns in the ECO of the first release-candidate run, and setup repair
# spent itself on them (41 cells resized) and left the merger's final_time_q at about -2 ns at slow.
set_false_path -setup -from [get_ports scan_en]

set report $reports/5_5_setup_before.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
} {
  tee -file $report -append $command
}

# SNAPSHOT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] }
}

# The tap line nets stay with the tree builder's wiring.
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

# SIZING
# The port hold delay cells stay as the ECO left them: scan_en's paths miss setup at the 10 ns
# period of this session, and sizing would take its delay away (see the ECO).
foreach inst [$block getInsts] {
  if {[string match *_hold_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
set setup_eco_margin 0.1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_eco_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp

# ELECTRICAL MARGIN
# The ECO judges slew and capacitance before its own route, and the route moves them: run 019's
# sign-off found an SRAM write-data input at 0.604 ns of slew against 0.595 ns, a write-arbiter
# register at 310.2 fF against 300 fF and an SRAM read-data output at 69.8 fF against 64 fF. Each
# net over or within the ECO's margin of a limit on the extracted route gets one buffer, at the
# driver for capacitance and at the load for slew, so that its new net is short.
source flow/electrical_fix.tcl
puts "electrical: [fix_electrical_violators $block sg13g2_buf_4 $eco_electrical_margin] buffers on nets over or within $eco_electrical_margin% of a limit on the extracted route"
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
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set nets $name $net }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "setup ECO: [llength $touched] resized or moved cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_5_setup_congestion.rpt
source flow/opens.tcl
guide_unrouted_nets $block

filler_placement -prefix FILLS_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement -verbose
set route_args [list -output_drc $reports/5_5_setup_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set violations [check_antennas -report_file $reports/5_5_setup_antennas.rpt]
puts "antenna violations after the setup ECO route: $violations"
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
  filler_placement -prefix FILLSA_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/5_5_setup_antennas.rpt]
  puts "antenna violations after round $round: $violations"
}

write_db $::env(FLOW_DIR)/5_5_setup.odb
