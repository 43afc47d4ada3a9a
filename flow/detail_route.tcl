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

# Antennas are repaired at the end of the ECO stage, which routes the changed nets again and
# would open them anew.
write_db $::env(FLOW_DIR)/5_2_route.odb
