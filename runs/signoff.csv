name,figure,value
foreshore_pbr,bench_lanes,2
foreshore_pbr,bench_procedure_cycles,32000
foreshore_pbr,bench_traffic_end_ns,1.38118e+06
foreshore_pbr,bench_traffic_start_ns,64788
foreshore_pbr,cell_area_um2,1.25127e+06
foreshore_pbr,core_area_um2,8.44194e+06
foreshore_pbr,die_area_um2,8.5086e+06
foreshore_pbr,excepted_endpoints,17079
foreshore_pbr,exceptions,19
foreshore_pbr,hold_slack_ns,0.099926
foreshore_pbr,max_delays_ns,10
foreshore_pbr,period_ns,10
foreshore_pbr,power_mw,262.283
foreshore_pbr,procedure_cycles_to_budget,0.883978
foreshore_pbr,setup_slack_ns,0.006585
foreshore_pbr,synth_cells,90463
foreshore_pbr,timed_endpoints,105560
foreshore_pbr,wire_length_um,8.00536e+06
foreshore_pbr_eco,bench_lanes,2
foreshore_pbr_eco,bench_procedure_cycles,32000
foreshore_pbr_eco,bench_traffic_end_ns,1.38118e+06
foreshore_pbr_eco,bench_traffic_start_ns,64788
foreshore_pbr_eco,cell_area_um2,1.25399e+06
foreshore_pbr_eco,core_area_um2,8.44194e+06
foreshore_pbr_eco,die_area_um2,8.5086e+06
foreshore_pbr_eco,excepted_endpoints,17153
foreshore_pbr_eco,exceptions,21
foreshore_pbr_eco,hold_slack_ns,0.099923
foreshore_pbr_eco,max_delays_ns,10
foreshore_pbr_eco,multicycles,3
foreshore_pbr_eco,period_ns,10
foreshore_pbr_eco,power_mw,262.397
foreshore_pbr_eco,procedure_cycles_to_budget,0.883978
foreshore_pbr_eco,setup_slack_ns,0.006585
foreshore_pbr_eco,synth_cells,89218
foreshore_pbr_eco,timed_endpoints,105658
foreshore_pbr_eco,wire_length_um,8.03516e+06
