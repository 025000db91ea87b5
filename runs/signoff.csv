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
