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
acq_partition_1_3,bench_cycles_per_lane_symbol,48.41
acq_partition_1_3,bench_idle_end_ns,200456
acq_partition_1_3,bench_idle_start_ns,76072.5
acq_partition_1_3,bench_lane_cycles_per_symbol_worst,48.41
acq_partition_1_3,bench_partial_cycles_per_symbol,24.33
acq_partition_1_3,bench_partial_end_ns,291669
acq_partition_1_3,bench_partial_start_ns,58301.1
acq_partition_1_3,bench_workload_end_ns,330634
acq_partition_1_3,bench_workload_start_ns,50613.1
acq_partition_1_3,cell_area_um2,561098
acq_partition_1_3,core_area_um2,921055
acq_partition_1_3,die_area_um2,1.40761e+06
acq_partition_1_3,excepted_endpoints,0
acq_partition_1_3,exceptions,5
acq_partition_1_3,hold_slack_ns,0.04607
acq_partition_1_3,period_ns,7.773
acq_partition_1_3,power_mw,39.1209
acq_partition_1_3,setup_slack_ns,0.38229
acq_partition_1_3,synth_cells,29075
acq_partition_1_3,timed_endpoints,19896
acq_partition_1_3,wire_length_um,1.65851e+06
hydrangea_acq,bench_cycles_per_lane_symbol,48.41
hydrangea_acq,bench_idle_end_ns,200456
hydrangea_acq,bench_idle_start_ns,76072.5
hydrangea_acq,bench_lane_cycles_per_symbol_worst,48.41
hydrangea_acq,bench_partial_cycles_per_symbol,24.33
hydrangea_acq,bench_partial_end_ns,291669
hydrangea_acq,bench_partial_start_ns,58301.1
hydrangea_acq,bench_workload_end_ns,330634
hydrangea_acq,bench_workload_start_ns,50613.1
hydrangea_acq,cell_area_um2,600236
hydrangea_acq,core_area_um2,5.72911e+06
hydrangea_acq,die_area_um2,7.40711e+06
hydrangea_acq,die_aspect,4
hydrangea_acq,excepted_endpoints,1888
hydrangea_acq,exceptions,14
hydrangea_acq,hold_slack_ns,0.082957
hydrangea_acq,max_delays_ns,7.773
hydrangea_acq,period_ns,7.773
hydrangea_acq,power_mw,172.329
hydrangea_acq,setup_slack_ns,0.267824
hydrangea_acq,synth_cells,23007
hydrangea_acq,timed_endpoints,26220
hydrangea_acq,wire_length_um,4.29038e+06
hydrangea_acq_1_3,bench_cycles_per_lane_symbol,48.41
hydrangea_acq_1_3,bench_idle_end_ns,200456
hydrangea_acq_1_3,bench_idle_start_ns,76072.5
hydrangea_acq_1_3,bench_lane_cycles_per_symbol_worst,48.41
hydrangea_acq_1_3,bench_partial_cycles_per_symbol,24.33
hydrangea_acq_1_3,bench_partial_end_ns,291669
hydrangea_acq_1_3,bench_partial_start_ns,58301.1
hydrangea_acq_1_3,bench_workload_end_ns,330634
hydrangea_acq_1_3,bench_workload_start_ns,50613.1
hydrangea_acq_1_3,cell_area_um2,608940
hydrangea_acq_1_3,core_area_um2,5.72911e+06
hydrangea_acq_1_3,die_area_um2,7.40711e+06
hydrangea_acq_1_3,die_aspect,4
hydrangea_acq_1_3,excepted_endpoints,1888
hydrangea_acq_1_3,exceptions,14
hydrangea_acq_1_3,hold_slack_ns,0.083092
hydrangea_acq_1_3,max_delays_ns,7.773
hydrangea_acq_1_3,period_ns,7.773
hydrangea_acq_1_3,power_mw,172.405
hydrangea_acq_1_3,setup_slack_ns,0.284169
hydrangea_acq_1_3,synth_cells,23572
hydrangea_acq_1_3,timed_endpoints,26260
hydrangea_acq_1_3,wire_length_um,4.3025e+06
hydrangea_acq_1_4,bench_cycles_per_lane_symbol,48.41
hydrangea_acq_1_4,bench_idle_end_ns,200456
hydrangea_acq_1_4,bench_idle_start_ns,76072.5
hydrangea_acq_1_4,bench_lane_cycles_per_symbol_worst,48.41
hydrangea_acq_1_4,bench_partial_cycles_per_symbol,24.33
hydrangea_acq_1_4,bench_partial_end_ns,291669
hydrangea_acq_1_4,bench_partial_start_ns,58301.1
hydrangea_acq_1_4,bench_workload_end_ns,330634
hydrangea_acq_1_4,bench_workload_start_ns,50613.1
hydrangea_acq_1_4,cell_area_um2,608940
hydrangea_acq_1_4,core_area_um2,5.72911e+06
hydrangea_acq_1_4,die_area_um2,7.40711e+06
hydrangea_acq_1_4,die_aspect,4
hydrangea_acq_1_4,excepted_endpoints,1888
hydrangea_acq_1_4,exceptions,14
hydrangea_acq_1_4,hold_slack_ns,0.083092
hydrangea_acq_1_4,max_delays_ns,7.773
hydrangea_acq_1_4,period_ns,7.773
hydrangea_acq_1_4,power_mw,172.405
hydrangea_acq_1_4,setup_slack_ns,0.28417
hydrangea_acq_1_4,synth_cells,22616
hydrangea_acq_1_4,timed_endpoints,26260
hydrangea_acq_1_4,wire_length_um,4.30283e+06
hydrangea_acq_1_5,bench_cycles_per_lane_symbol,48.41
hydrangea_acq_1_5,bench_idle_end_ns,200456
hydrangea_acq_1_5,bench_idle_start_ns,76072.5
hydrangea_acq_1_5,bench_lane_cycles_per_symbol_worst,48.41
hydrangea_acq_1_5,bench_partial_cycles_per_symbol,24.33
hydrangea_acq_1_5,bench_partial_end_ns,291669
hydrangea_acq_1_5,bench_partial_start_ns,58301.1
hydrangea_acq_1_5,bench_workload_end_ns,330634
hydrangea_acq_1_5,bench_workload_start_ns,50613.1
hydrangea_acq_1_5,cell_area_um2,672974
hydrangea_acq_1_5,core_area_um2,5.72911e+06
hydrangea_acq_1_5,die_area_um2,7.40711e+06
hydrangea_acq_1_5,die_aspect,4
hydrangea_acq_1_5,excepted_endpoints,1888
hydrangea_acq_1_5,exceptions,14
hydrangea_acq_1_5,hold_slack_ns,0.082669
hydrangea_acq_1_5,max_delays_ns,7.773
hydrangea_acq_1_5,period_ns,7.773
hydrangea_acq_1_5,power_mw,172.852
hydrangea_acq_1_5,setup_slack_ns,0.251662
hydrangea_acq_1_5,synth_cells,25458
hydrangea_acq_1_5,timed_endpoints,28168
hydrangea_acq_1_5,wire_length_um,4.31261e+06
hydrangea_acq_eco,bench_cycles_per_lane_symbol,48.41
hydrangea_acq_eco,bench_idle_end_ns,200456
hydrangea_acq_eco,bench_idle_start_ns,76072.5
hydrangea_acq_eco,bench_lane_cycles_per_symbol_worst,48.41
hydrangea_acq_eco,bench_partial_cycles_per_symbol,24.33
hydrangea_acq_eco,bench_partial_end_ns,291669
hydrangea_acq_eco,bench_partial_start_ns,58301.1
hydrangea_acq_eco,bench_workload_end_ns,330634
hydrangea_acq_eco,bench_workload_start_ns,50613.1
hydrangea_acq_eco,cell_area_um2,601221
hydrangea_acq_eco,core_area_um2,5.72911e+06
hydrangea_acq_eco,die_area_um2,7.40711e+06
hydrangea_acq_eco,die_aspect,4
hydrangea_acq_eco,excepted_endpoints,1888
hydrangea_acq_eco,exceptions,14
hydrangea_acq_eco,hold_slack_ns,0.083044
hydrangea_acq_eco,max_delays_ns,7.773
hydrangea_acq_eco,period_ns,7.773
hydrangea_acq_eco,power_mw,172.395
hydrangea_acq_eco,setup_slack_ns,0.268641
hydrangea_acq_eco,synth_cells,23572
hydrangea_acq_eco,timed_endpoints,26260
hydrangea_acq_eco,wire_length_um,4.29678e+06
