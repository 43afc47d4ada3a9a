source $::env(FLOW_SETTINGS)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/5_1_grt.odb
set_thread_count $router_threads
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# The routed database is saved before the antenna round, so that a failure there keeps the routing.
write_db $::env(FLOW_DIR)/5_2_route.odb

# ANTENNAS
# Each round places diodes on the routed nets that still break the rule and routes them again.
# Decap and fill took every row gap before routing, so they are taken out to make room for the
# diodes, and put back once the diodes are legal.
set violations [check_antennas -report_file $reports/5_2_antennas.rpt]
puts "antenna violations after routing: $violations"
# Up to three rounds: a round's new wiring can break the rule on other nets.
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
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
  set violations [check_antennas -report_file $reports/5_2_antennas.rpt]
  puts "antenna violations after round $round: $violations"
}

write_db $::env(FLOW_DIR)/5_2_route.odb
