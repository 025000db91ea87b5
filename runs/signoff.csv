name,figure,value
stereo_calibrator,bench_grid_row_cycles,12599
stereo_calibrator,cell_area_um2,1.19062e+06
stereo_calibrator,core_area_um2,6.82044e+06
stereo_calibrator,die_area_um2,6.93643e+06
stereo_calibrator,excepted_endpoints,2956
stereo_calibrator,exceptions,10
stereo_calibrator,hold_slack_ns,0.046858
stereo_calibrator,max_delays_ns,24
stereo_calibrator,multicycles,3
stereo_calibrator,period_ns,8.333
stereo_calibrator,power_mw,56.4335
stereo_calibrator,setup_slack_ns,0.948249
stereo_calibrator,synth_cells,50644
stereo_calibrator,timed_endpoints,49522
stereo_calibrator,wire_length_um,5.13558e+06
stereo_calibrator_eco1,bench_grid_row_cycles,12599
stereo_calibrator_eco1,cell_area_um2,1.19103e+06
stereo_calibrator_eco1,core_area_um2,6.82044e+06
stereo_calibrator_eco1,die_area_um2,6.93643e+06
stereo_calibrator_eco1,excepted_endpoints,2964
stereo_calibrator_eco1,exceptions,10
stereo_calibrator_eco1,hold_slack_ns,0.046896
stereo_calibrator_eco1,max_delays_ns,24
stereo_calibrator_eco1,multicycles,3
stereo_calibrator_eco1,period_ns,8.333
stereo_calibrator_eco1,power_mw,56.4489
stereo_calibrator_eco1,setup_slack_ns,0.358056
stereo_calibrator_eco1,synth_cells,50959
stereo_calibrator_eco1,timed_endpoints,49541
stereo_calibrator_eco1,wire_length_um,5.14832e+06
stereo_calibrator_eco2,bench_grid_row_cycles,12599
stereo_calibrator_eco2,cell_area_um2,1.19386e+06
stereo_calibrator_eco2,core_area_um2,6.82044e+06
stereo_calibrator_eco2,die_area_um2,6.93643e+06
stereo_calibrator_eco2,excepted_endpoints,2984
stereo_calibrator_eco2,exceptions,10
stereo_calibrator_eco2,hold_slack_ns,0.047067
stereo_calibrator_eco2,max_delays_ns,24
stereo_calibrator_eco2,multicycles,3
stereo_calibrator_eco2,period_ns,8.333
stereo_calibrator_eco2,power_mw,56.4859
stereo_calibrator_eco2,setup_slack_ns,0.358393
stereo_calibrator_eco2,synth_cells,50867
stereo_calibrator_eco2,timed_endpoints,49621
stereo_calibrator_eco2,wire_length_um,5.17808e+06
