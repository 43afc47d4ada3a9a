name,figure,value
prinia_tdc,bench_bist_cycles,10253
prinia_tdc,bench_cycles_per_packet,3
prinia_tdc,bench_dead_count_checks,16
prinia_tdc,bench_hit_phase_worst_error_bins,0.5
prinia_tdc,bench_hit_width_worst_error_bins,0.982
prinia_tdc,bench_hits,2273
prinia_tdc,bench_packets,2273
prinia_tdc,bench_pair_bits_checks,1024
prinia_tdc,bench_saturation_checks,112
prinia_tdc,bench_short_pulse_checks,672
prinia_tdc,bench_short_pulse_worst_time_bins,0.25
prinia_tdc,bench_short_pulse_worst_width_bins,0.56
prinia_tdc,bench_simulated_us,136.9
prinia_tdc,bench_soft_reset_first_timed_cycle,13
prinia_tdc,bench_t0_phase_worst_error_bins,0.484
prinia_tdc,bench_workload_from_ns,10230.8
prinia_tdc,bench_workload_to_ns,76710.8
prinia_tdc,cell_area_um2,1.0736e+06
prinia_tdc,core_area_um2,5.5209e+06
prinia_tdc,die_area_um2,9.3647e+06
prinia_tdc,excepted_endpoints,37980
prinia_tdc,exceptions,23
prinia_tdc,hold_slack_ns,0.075655
prinia_tdc,max_delays_ns,118
prinia_tdc,period_ns,10
prinia_tdc,power_mw,63.6614
prinia_tdc,setup_slack_ns,0.202121
prinia_tdc,synth_cells,47399
prinia_tdc,timed_endpoints,101195
prinia_tdc,wire_length_um,4.40012e+06
