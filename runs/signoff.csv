name,figure,value
depth_engine,bench_cycles_per_pixel,16
depth_engine,cell_area_um2,652663
depth_engine,core_area_um2,1.92388e+06
depth_engine,die_area_um2,1.98631e+06
depth_engine,excepted_endpoints,3048
depth_engine,exceptions,18
depth_engine,hold_slack_ns,0.080502
depth_engine,max_delays_ns,7.27
depth_engine,period_ns,7.27
depth_engine,power_mw,23.4648
depth_engine,setup_slack_ns,0.949035
depth_engine,synth_cells,33047
depth_engine,timed_endpoints,25478
depth_engine,wire_length_um,2.29197e+06
