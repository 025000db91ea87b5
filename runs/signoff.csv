name,figure,value
stereo_calibrator,bench_grid_row_cycles,12599
stereo_calibrator,cell_area_um2,1.20828e+06
stereo_calibrator,core_area_um2,6.82044e+06
stereo_calibrator,die_area_um2,6.93643e+06
stereo_calibrator,excepted_endpoints,2956
stereo_calibrator,exceptions,10
stereo_calibrator,hold_slack_ns,0.034625
stereo_calibrator,max_delays_ns,24
stereo_calibrator,multicycles,3
stereo_calibrator,period_ns,8.333
stereo_calibrator,power_mw,58.5441
stereo_calibrator,setup_slack_ns,0.419186
stereo_calibrator,synth_cells,50644
stereo_calibrator,timed_endpoints,49798
stereo_calibrator,wire_length_um,5.22289e+06
stereo_calibrator_eco1,bench_grid_row_cycles,12599
stereo_calibrator_eco1,cell_area_um2,1.20867e+06
stereo_calibrator_eco1,core_area_um2,6.82044e+06
stereo_calibrator_eco1,die_area_um2,6.93643e+06
stereo_calibrator_eco1,excepted_endpoints,2964
stereo_calibrator_eco1,exceptions,10
stereo_calibrator_eco1,hold_slack_ns,0.034825
stereo_calibrator_eco1,max_delays_ns,24
stereo_calibrator_eco1,multicycles,3
stereo_calibrator_eco1,period_ns,8.333
stereo_calibrator_eco1,power_mw,58.5611
stereo_calibrator_eco1,setup_slack_ns,0.086526
stereo_calibrator_eco1,synth_cells,50959
stereo_calibrator_eco1,timed_endpoints,49817
stereo_calibrator_eco1,wire_length_um,5.23474e+06
stereo_calibrator_eco2,bench_grid_row_cycles,12599
stereo_calibrator_eco2,cell_area_um2,1.21149e+06
stereo_calibrator_eco2,core_area_um2,6.82044e+06
stereo_calibrator_eco2,die_area_um2,6.93643e+06
stereo_calibrator_eco2,excepted_endpoints,2984
stereo_calibrator_eco2,exceptions,10
stereo_calibrator_eco2,hold_slack_ns,0.034893
stereo_calibrator_eco2,max_delays_ns,24
stereo_calibrator_eco2,multicycles,3
stereo_calibrator_eco2,period_ns,8.333
stereo_calibrator_eco2,power_mw,58.5992
stereo_calibrator_eco2,setup_slack_ns,0.086422
stereo_calibrator_eco2,synth_cells,50867
stereo_calibrator_eco2,timed_endpoints,49897
stereo_calibrator_eco2,wire_length_um,5.26506e+06
stereo_calibrator_eco3,bench_grid_row_cycles,12599
stereo_calibrator_eco3,cell_area_um2,1.21149e+06
stereo_calibrator_eco3,core_area_um2,6.82044e+06
stereo_calibrator_eco3,die_area_um2,6.93643e+06
stereo_calibrator_eco3,excepted_endpoints,2990
stereo_calibrator_eco3,exceptions,10
stereo_calibrator_eco3,hold_slack_ns,0.035272
stereo_calibrator_eco3,max_delays_ns,24
stereo_calibrator_eco3,multicycles,3
stereo_calibrator_eco3,period_ns,8.333
stereo_calibrator_eco3,power_mw,58.6098
stereo_calibrator_eco3,setup_slack_ns,0.080055
stereo_calibrator_eco3,synth_cells,50807
stereo_calibrator_eco3,timed_endpoints,49903
stereo_calibrator_eco3,wire_length_um,5.28049e+06
