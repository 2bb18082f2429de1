name,figure,value
depth_engine,bench_cycles_per_pixel,16
depth_engine,cell_area_um2,652663
depth_engine,core_area_um2,1.92388e+06
depth_engine,die_area_um2,1.98631e+06
depth_engine,excepted_endpoints,3048
depth_engine,exceptions,18
depth_engine,hold_slack_ns,0.027302
depth_engine,max_delays_ns,7.27
depth_engine,period_ns,7.27
depth_engine,power_mw,23.7137
depth_engine,setup_slack_ns,0.671207
depth_engine,synth_cells,33047
depth_engine,timed_endpoints,25478
depth_engine,wire_length_um,2.29197e+06
depth_engine-eco1,bench_cycles_per_pixel,16
depth_engine-eco1,cell_area_um2,654661
depth_engine-eco1,core_area_um2,1.92388e+06
depth_engine-eco1,die_area_um2,1.98631e+06
depth_engine-eco1,excepted_endpoints,3080
depth_engine-eco1,exceptions,18
depth_engine-eco1,hold_slack_ns,0.02758
depth_engine-eco1,max_delays_ns,7.27
depth_engine-eco1,period_ns,7.27
depth_engine-eco1,power_mw,23.7304
depth_engine-eco1,setup_slack_ns,0.578783
depth_engine-eco1,synth_cells,33147
depth_engine-eco1,timed_endpoints,25577
depth_engine-eco1,wire_length_um,2.30338e+06
depth_engine-eco2,bench_cycles_per_pixel,16
depth_engine-eco2,cell_area_um2,654790
depth_engine-eco2,core_area_um2,1.92388e+06
depth_engine-eco2,die_area_um2,1.98631e+06
depth_engine-eco2,excepted_endpoints,3080
depth_engine-eco2,exceptions,18
depth_engine-eco2,hold_slack_ns,0.030521
depth_engine-eco2,max_delays_ns,7.27
depth_engine-eco2,period_ns,7.27
depth_engine-eco2,power_mw,18.5192
depth_engine-eco2,setup_slack_ns,0.578779
depth_engine-eco2,synth_cells,33160
depth_engine-eco2,timed_endpoints,25577
depth_engine-eco2,wire_length_um,2.30564e+06
depth_engine_160,bench_cycles_per_pixel,16
depth_engine_160,cell_area_um2,653594
depth_engine_160,core_area_um2,1.92388e+06
depth_engine_160,die_area_um2,1.98631e+06
depth_engine_160,excepted_endpoints,3080
depth_engine_160,exceptions,18
depth_engine_160,hold_slack_ns,0.031573
depth_engine_160,max_delays_ns,6.25
depth_engine_160,period_ns,6.25
depth_engine_160,power_mw,27.0386
depth_engine_160,setup_slack_ns,0.149363
depth_engine_160,synth_cells,33624
depth_engine_160,timed_endpoints,25577
depth_engine_160,wire_length_um,2.39566e+06
depth_engine_160-eco1,bench_cycles_per_pixel,16
depth_engine_160-eco1,cell_area_um2,655532
depth_engine_160-eco1,core_area_um2,1.92388e+06
depth_engine_160-eco1,die_area_um2,1.98631e+06
depth_engine_160-eco1,excepted_endpoints,3080
depth_engine_160-eco1,exceptions,18
depth_engine_160-eco1,hold_slack_ns,0.027856
depth_engine_160-eco1,max_delays_ns,6.25
depth_engine_160-eco1,period_ns,6.25
depth_engine_160-eco1,power_mw,27.0396
depth_engine_160-eco1,setup_slack_ns,0.149546
depth_engine_160-eco1,synth_cells,33624
depth_engine_160-eco1,timed_endpoints,25577
depth_engine_160-eco1,wire_length_um,2.39903e+06
