name,figure,value
stereo_calibrator,bench_grid_row_cycles,12599
stereo_calibrator,cell_area_um2,1.26111e+06
stereo_calibrator,core_area_um2,6.82044e+06
stereo_calibrator,die_area_um2,6.93643e+06
stereo_calibrator,excepted_endpoints,2952
stereo_calibrator,exceptions,10
stereo_calibrator,hold_slack_ns,0.079434
stereo_calibrator,max_delays_ns,24
stereo_calibrator,multicycles,3
stereo_calibrator,period_ns,8.333
stereo_calibrator,power_mw,70.4444
stereo_calibrator,setup_slack_ns,0.637005
stereo_calibrator,synth_cells,60267
stereo_calibrator,timed_endpoints,47926
stereo_calibrator,wire_length_um,5.62648e+06
stereo_calibrator_eco1,bench_grid_row_cycles,12599
stereo_calibrator_eco1,cell_area_um2,1.26158e+06
stereo_calibrator_eco1,core_area_um2,6.82044e+06
stereo_calibrator_eco1,die_area_um2,6.93643e+06
stereo_calibrator_eco1,excepted_endpoints,2960
stereo_calibrator_eco1,exceptions,10
stereo_calibrator_eco1,hold_slack_ns,0.079418
stereo_calibrator_eco1,max_delays_ns,24
stereo_calibrator_eco1,multicycles,3
stereo_calibrator_eco1,period_ns,8.333
stereo_calibrator_eco1,power_mw,70.4548
stereo_calibrator_eco1,setup_slack_ns,0.15108
stereo_calibrator_eco1,synth_cells,60254
stereo_calibrator_eco1,timed_endpoints,47945
stereo_calibrator_eco1,wire_length_um,5.64035e+06
stereo_calibrator_eco2,bench_grid_row_cycles,12599
stereo_calibrator_eco2,cell_area_um2,1.2645e+06
stereo_calibrator_eco2,core_area_um2,6.82044e+06
stereo_calibrator_eco2,die_area_um2,6.93643e+06
stereo_calibrator_eco2,excepted_endpoints,2980
stereo_calibrator_eco2,exceptions,10
stereo_calibrator_eco2,hold_slack_ns,0.079418
stereo_calibrator_eco2,max_delays_ns,24
stereo_calibrator_eco2,multicycles,3
stereo_calibrator_eco2,period_ns,8.333
stereo_calibrator_eco2,power_mw,70.5013
stereo_calibrator_eco2,setup_slack_ns,0.149603
stereo_calibrator_eco2,synth_cells,60601
stereo_calibrator_eco2,timed_endpoints,48025
stereo_calibrator_eco2,wire_length_um,5.67318e+06
