name,figure,value
acq_partition,bench_cycles_per_lane_symbol,48.41
acq_partition,bench_idle_end_ns,200456
acq_partition,bench_idle_start_ns,76072.5
acq_partition,bench_lane_cycles_per_symbol_worst,48.41
acq_partition,bench_partial_cycles_per_symbol,24.33
acq_partition,bench_partial_end_ns,291669
acq_partition,bench_partial_start_ns,58301.1
acq_partition,bench_workload_end_ns,330634
acq_partition,bench_workload_start_ns,50613.1
acq_partition,cell_area_um2,555941
acq_partition,core_area_um2,921055
acq_partition,die_area_um2,1.40761e+06
acq_partition,excepted_endpoints,0
acq_partition,exceptions,5
acq_partition,hold_slack_ns,0.04607
acq_partition,period_ns,7.773
acq_partition,power_mw,39.1188
acq_partition,setup_slack_ns,0.382339
acq_partition,synth_cells,29075
acq_partition,timed_endpoints,19896
acq_partition,wire_length_um,1.65466e+06
