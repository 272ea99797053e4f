name,figure,value
morecambe_ice,bench_busy_end_ns,52834
morecambe_ice,bench_busy_start_ns,3756
morecambe_ice,bench_eval_latency_cycles,719
morecambe_ice,bench_idle_end_ns,72863
morecambe_ice,bench_idle_start_ns,54113
morecambe_ice,bench_west_stall_cycles,0
morecambe_ice,cell_area_um2,1.97727e+06
morecambe_ice,core_area_um2,4.41853e+06
morecambe_ice,die_area_um2,4.60634e+06
morecambe_ice,hold_slack_ns,0.076885
morecambe_ice,period_ns,6.25
morecambe_ice,power_mw,51.9627
morecambe_ice,setup_slack_ns,0.292485
morecambe_ice,synth_cells,106149
morecambe_ice,wire_length_um,6.62611e+06
