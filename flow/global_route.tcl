source $::env(FLOW_SETTINGS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# TopMetal1 and TopMetal2 carry only the grid. The adjustments keep Metal2 and Metal3 free for
# pin access, which detailed routing needs most.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# TIMING REPAIR
# Setup repair runs here only where the tree stage left a real miss. The flow leaves scan_en free, so
# its paths into the scan enable pins are timed at the functional period. In shift mode they have
# 40 ns, so they do not count here. The output port paths and the time base paths are judged one
# corner at a time, as in the tree stage. With both corners loaded the tap clock latency read
# -0.92 ns of setup into now_coarse, and repair strung 30 rebuffer cells on that path (run 011).
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]
estimate_parasitics -global_routing

# LONG NETS
# Placement repair sized its buffers on estimated wires. Routed, the merger's time broadcast had
# sg13g2_buf_1 cells driving 275 to 331 fF, over the 300 fF limit and 1.4 ns slower each than
# estimated. Design repair runs again on the global routes, with a margin for extraction.
global_route -start_incremental
repair_design -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing

proc worst_functional_slack {delay} {
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    if {![string match */SCE [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 0.0
}

# Hold is repaired in the tree stage only. With global routing parasitics, hold repair legalizes
# and routes again at every pass, and had not finished after 25 minutes for 108 endpoints.
set setup_slack [worst_functional_slack max]
set hold_slack [worst_functional_slack min]
puts [format "worst slack outside the scan enables: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
  # The incremental route after this repair can end in congestion that the design does not have:
  # in run 029 it stopped with GRT-0116 after a full route at 16.6% usage with no overflow and 6
  # new buffers (a known fault of the incremental router's edge usage after repair restores its
  # guides). Its result is taken with whatever it reports, and the whole design is then routed
  # again, which must end without overflow, since the detailed route follows its guides.
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
}

# ANTENNAS
# The tap line nets are dont_touch, which also refuses a diode. They are opened for the repair only.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
foreach net $held_nets { $net setDoNotTouch 1 }
check_antennas -report_file $reports/5_1_antennas.rpt

# DECAP
# Every row gap takes decap here, before detailed routing, where IHP decap cells stay clear of
# M1.b. The placer fills a gap from the largest cell down and stops on a remainder it cannot fill,
# so the one- and two-site fill cells go in the same pass. Spare groups are abutted rows of cells
# and hold no gap.
filler_placement -prefix FILL_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement -verbose

set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
}
puts "row gap cells: $counts"

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $reports/5_1_grt_timing.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3}
  {report_clock_skew -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

write_guides $::env(FLOW_DIR)/5_1_route.guide
write_db $::env(FLOW_DIR)/5_1_grt.odb
