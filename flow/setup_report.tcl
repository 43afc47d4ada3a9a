source $::env(FLOW_SETTINGS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
}

# TIMING AFTER THE SETUP ECO
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]
set report $::env(FLOW_DIR)/reports/5_5_setup_after.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
