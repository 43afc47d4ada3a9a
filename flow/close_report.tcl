source $::env(FLOW_SETTINGS)

# TIMING AFTER THE CLOSING ECO
# The closing ECO's routed database is extracted (its SPEF is what the finish stage's database
# carries forward) and timed as the closing ECO timed it: the slow corner alone, the functional mode
# with scan_en held at 0, and the electrical limits with test_mode at 1 as well.
foreach lib $slow_libs { read_liberty $lib }
source flow/extract.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/$::env(EXTRACT_STAGE)_slow.spef
set report $::env(FLOW_DIR)/reports/5_7_close_after.rpt
file delete $report
tee -file $report -append {report_tns -digits 3}
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
tee -file $report -append {puts "test_mode = 1, scan_en free:"}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
