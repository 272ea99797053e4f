name,figure,value
morecambe_ice,bench_busy_end_ns,52834
morecambe_ice,bench_busy_start_ns,3756
morecambe_ice,bench_eval_latency_cycles,719
morecambe_ice,bench_idle_end_ns,72863
morecambe_ice,bench_idle_start_ns,54113
morecambe_ice,bench_west_stall_cycles,0
morecambe_ice,cell_area_um2,1.97023e+06
morecambe_ice,core_area_um2,4.42613e+06
morecambe_ice,die_area_um2,4.61435e+06
morecambe_ice,excepted_endpoints,0
morecambe_ice,exceptions,1
morecambe_ice,hold_slack_ns,0.08536
morecambe_ice,period_ns,6.25
morecambe_ice,power_mw,50.4746
morecambe_ice,setup_slack_ns,0.482508
morecambe_ice,synth_cells,106149
morecambe_ice,timed_endpoints,56077
morecambe_ice,wire_length_um,6.358e+06
morecambe_ice_180,bench_busy_end_ns,46968
morecambe_ice_180,bench_busy_start_ns,3339
morecambe_ice_180,bench_eval_latency_cycles,719
morecambe_ice_180,bench_idle_end_ns,64772
morecambe_ice_180,bench_idle_start_ns,48104
morecambe_ice_180,bench_west_stall_cycles,0
morecambe_ice_180,cell_area_um2,2.06238e+06
morecambe_ice_180,core_area_um2,4.42613e+06
morecambe_ice_180,die_area_um2,4.61435e+06
morecambe_ice_180,excepted_endpoints,0
morecambe_ice_180,exceptions,1
morecambe_ice_180,hold_slack_ns,0.090539
morecambe_ice_180,period_ns,5.555
morecambe_ice_180,power_mw,58.2052
morecambe_ice_180,setup_slack_ns,0.158574
morecambe_ice_180,synth_cells,108695
morecambe_ice_180,timed_endpoints,56089
morecambe_ice_180,wire_length_um,6.57195e+06
morecambe_ice_eco,bench_busy_end_ns,52834
morecambe_ice_eco,bench_busy_start_ns,3756
morecambe_ice_eco,bench_eval_latency_cycles,719
morecambe_ice_eco,bench_idle_end_ns,72863
morecambe_ice_eco,bench_idle_start_ns,54113
morecambe_ice_eco,bench_west_stall_cycles,0
morecambe_ice_eco,cell_area_um2,1.97151e+06
morecambe_ice_eco,core_area_um2,4.42613e+06
morecambe_ice_eco,die_area_um2,4.61435e+06
morecambe_ice_eco,excepted_endpoints,0
morecambe_ice_eco,exceptions,1
morecambe_ice_eco,hold_slack_ns,0.06797
morecambe_ice_eco,period_ns,6.25
morecambe_ice_eco,power_mw,50.4872
morecambe_ice_eco,setup_slack_ns,0.482288
morecambe_ice_eco,synth_cells,105900
morecambe_ice_eco,timed_endpoints,56089
morecambe_ice_eco,wire_length_um,6.37079e+06
morecambe_ice_lp,bench_busy_end_ns,52834
morecambe_ice_lp,bench_busy_start_ns,3756
morecambe_ice_lp,bench_eval_latency_cycles,719
morecambe_ice_lp,bench_idle_end_ns,72863
morecambe_ice_lp,bench_idle_start_ns,54113
morecambe_ice_lp,bench_west_stall_cycles,0
morecambe_ice_lp,cell_area_um2,1.96989e+06
morecambe_ice_lp,core_area_um2,4.42613e+06
morecambe_ice_lp,die_area_um2,4.61435e+06
morecambe_ice_lp,excepted_endpoints,0
morecambe_ice_lp,exceptions,1
morecambe_ice_lp,hold_slack_ns,0.049344
morecambe_ice_lp,period_ns,6.25
morecambe_ice_lp,power_mw,47.4069
morecambe_ice_lp,setup_slack_ns,0.387754
morecambe_ice_lp,synth_cells,105614
morecambe_ice_lp,timed_endpoints,56115
morecambe_ice_lp,wire_length_um,6.48163e+06
morecambe_ice_order,bench_busy_end_ns,52834
morecambe_ice_order,bench_busy_start_ns,3756
morecambe_ice_order,bench_eval_latency_cycles,719
morecambe_ice_order,bench_idle_end_ns,72863
morecambe_ice_order,bench_idle_start_ns,54113
morecambe_ice_order,bench_west_stall_cycles,0
morecambe_ice_order,cell_area_um2,2.01904e+06
morecambe_ice_order,core_area_um2,4.42613e+06
morecambe_ice_order,die_area_um2,4.61435e+06
morecambe_ice_order,excepted_endpoints,0
morecambe_ice_order,exceptions,1
morecambe_ice_order,hold_slack_ns,0.066819
morecambe_ice_order,period_ns,6.25
morecambe_ice_order,power_mw,48.0398
morecambe_ice_order,setup_slack_ns,0.406888
morecambe_ice_order,synth_cells,106165
morecambe_ice_order,timed_endpoints,56467
morecambe_ice_order,wire_length_um,6.45724e+06
morecambe_ice_order180,bench_busy_end_ns,46968
morecambe_ice_order180,bench_busy_start_ns,3339
morecambe_ice_order180,bench_eval_latency_cycles,719
morecambe_ice_order180,bench_idle_end_ns,64772
morecambe_ice_order180,bench_idle_start_ns,48104
morecambe_ice_order180,bench_west_stall_cycles,0
morecambe_ice_order180,cell_area_um2,2.08651e+06
morecambe_ice_order180,core_area_um2,4.42613e+06
morecambe_ice_order180,die_area_um2,4.61435e+06
morecambe_ice_order180,excepted_endpoints,0
morecambe_ice_order180,exceptions,1
morecambe_ice_order180,hold_slack_ns,0.080637
morecambe_ice_order180,period_ns,5.555
morecambe_ice_order180,power_mw,58.3453
morecambe_ice_order180,setup_slack_ns,0.239528
morecambe_ice_order180,synth_cells,109287
morecambe_ice_order180,timed_endpoints,56089
morecambe_ice_order180,wire_length_um,6.63104e+06
morecambe_ice_spare,bench_busy_end_ns,52834
morecambe_ice_spare,bench_busy_start_ns,3756
morecambe_ice_spare,bench_eval_latency_cycles,719
morecambe_ice_spare,bench_idle_end_ns,72863
morecambe_ice_spare,bench_idle_start_ns,54113
morecambe_ice_spare,bench_west_stall_cycles,0
morecambe_ice_spare,cell_area_um2,2.02844e+06
morecambe_ice_spare,core_area_um2,4.42613e+06
morecambe_ice_spare,die_area_um2,4.61435e+06
morecambe_ice_spare,excepted_endpoints,0
morecambe_ice_spare,exceptions,1
morecambe_ice_spare,hold_slack_ns,0.080907
morecambe_ice_spare,period_ns,6.25
morecambe_ice_spare,power_mw,48.6382
morecambe_ice_spare,setup_slack_ns,0.407448
morecambe_ice_spare,synth_cells,105614
morecambe_ice_spare,timed_endpoints,56467
morecambe_ice_spare,wire_length_um,6.60925e+06
