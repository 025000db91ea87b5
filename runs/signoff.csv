name,figure,value
stereo_calibrator,bench_grid_row_cycles,12599
stereo_calibrator,cell_area_um2,1.21098e+06
stereo_calibrator,core_area_um2,6.82044e+06
stereo_calibrator,die_area_um2,6.93643e+06
stereo_calibrator,excepted_endpoints,2960
stereo_calibrator,exceptions,10
stereo_calibrator,hold_slack_ns,0.056852
stereo_calibrator,max_delays_ns,24
stereo_calibrator,multicycles,3
stereo_calibrator,period_ns,8.333
stereo_calibrator,power_mw,49.2907
stereo_calibrator,setup_slack_ns,1.24178
stereo_calibrator,synth_cells,50811
stereo_calibrator,timed_endpoints,50172
stereo_calibrator,wire_length_um,5.34365e+06
stereo_calibrator_133,bench_grid_row_cycles,12599
stereo_calibrator_133,cell_area_um2,1.21098e+06
stereo_calibrator_133,core_area_um2,6.82044e+06
stereo_calibrator_133,die_area_um2,6.93643e+06
stereo_calibrator_133,excepted_endpoints,2960
stereo_calibrator_133,exceptions,10
stereo_calibrator_133,hold_slack_ns,0.056852
stereo_calibrator_133,max_delays_ns,23.6
stereo_calibrator_133,multicycles,3
stereo_calibrator_133,period_ns,7.5
stereo_calibrator_133,power_mw,54.7696
stereo_calibrator_133,setup_slack_ns,0.408781
stereo_calibrator_133,synth_cells,50811
stereo_calibrator_133,timed_endpoints,50172
stereo_calibrator_133,wire_length_um,5.34365e+06
stereo_calibrator_eco1,bench_grid_row_cycles,12599
stereo_calibrator_eco1,cell_area_um2,1.21216e+06
stereo_calibrator_eco1,core_area_um2,6.82044e+06
stereo_calibrator_eco1,die_area_um2,6.93643e+06
stereo_calibrator_eco1,excepted_endpoints,2968
stereo_calibrator_eco1,exceptions,10
stereo_calibrator_eco1,hold_slack_ns,0.057071
stereo_calibrator_eco1,max_delays_ns,24
stereo_calibrator_eco1,multicycles,3
stereo_calibrator_eco1,period_ns,8.333
stereo_calibrator_eco1,power_mw,49.3108
stereo_calibrator_eco1,setup_slack_ns,0.923785
stereo_calibrator_eco1,synth_cells,50772
stereo_calibrator_eco1,timed_endpoints,50191
stereo_calibrator_eco1,wire_length_um,5.359e+06
stereo_calibrator_eco1_133,bench_grid_row_cycles,12599
stereo_calibrator_eco1_133,cell_area_um2,1.21216e+06
stereo_calibrator_eco1_133,core_area_um2,6.82044e+06
stereo_calibrator_eco1_133,die_area_um2,6.93643e+06
stereo_calibrator_eco1_133,excepted_endpoints,2968
stereo_calibrator_eco1_133,exceptions,10
stereo_calibrator_eco1_133,hold_slack_ns,0.057071
stereo_calibrator_eco1_133,max_delays_ns,23.6
stereo_calibrator_eco1_133,multicycles,3
stereo_calibrator_eco1_133,period_ns,7.5
stereo_calibrator_eco1_133,power_mw,54.7919
stereo_calibrator_eco1_133,setup_slack_ns,0.090784
stereo_calibrator_eco1_133,synth_cells,50772
stereo_calibrator_eco1_133,timed_endpoints,50191
stereo_calibrator_eco1_133,wire_length_um,5.359e+06
stereo_calibrator_eco2,bench_grid_row_cycles,12599
stereo_calibrator_eco2,cell_area_um2,1.21583e+06
stereo_calibrator_eco2,core_area_um2,6.82044e+06
stereo_calibrator_eco2,die_area_um2,6.93643e+06
stereo_calibrator_eco2,excepted_endpoints,2988
stereo_calibrator_eco2,exceptions,10
stereo_calibrator_eco2,hold_slack_ns,0.02925
stereo_calibrator_eco2,max_delays_ns,24
stereo_calibrator_eco2,multicycles,3
stereo_calibrator_eco2,period_ns,8.333
stereo_calibrator_eco2,power_mw,49.3597
stereo_calibrator_eco2,setup_slack_ns,0.921962
stereo_calibrator_eco2,synth_cells,50621
stereo_calibrator_eco2,timed_endpoints,50271
stereo_calibrator_eco2,wire_length_um,5.39655e+06
stereo_calibrator_eco2_133,bench_grid_row_cycles,12599
stereo_calibrator_eco2_133,cell_area_um2,1.21583e+06
stereo_calibrator_eco2_133,core_area_um2,6.82044e+06
stereo_calibrator_eco2_133,die_area_um2,6.93643e+06
stereo_calibrator_eco2_133,excepted_endpoints,2988
stereo_calibrator_eco2_133,exceptions,10
stereo_calibrator_eco2_133,hold_slack_ns,0.02925
stereo_calibrator_eco2_133,max_delays_ns,23.6
stereo_calibrator_eco2_133,multicycles,3
stereo_calibrator_eco2_133,period_ns,7.5
stereo_calibrator_eco2_133,power_mw,54.8462
stereo_calibrator_eco2_133,setup_slack_ns,0.088962
stereo_calibrator_eco2_133,synth_cells,50621
stereo_calibrator_eco2_133,timed_endpoints,50271
stereo_calibrator_eco2_133,wire_length_um,5.39655e+06
stereo_calibrator_eco3,bench_grid_row_cycles,12599
stereo_calibrator_eco3,cell_area_um2,1.21583e+06
stereo_calibrator_eco3,core_area_um2,6.82044e+06
stereo_calibrator_eco3,die_area_um2,6.93643e+06
stereo_calibrator_eco3,excepted_endpoints,2994
stereo_calibrator_eco3,exceptions,10
stereo_calibrator_eco3,hold_slack_ns,0.029048
stereo_calibrator_eco3,max_delays_ns,24
stereo_calibrator_eco3,multicycles,3
stereo_calibrator_eco3,period_ns,8.333
stereo_calibrator_eco3,power_mw,49.366
stereo_calibrator_eco3,setup_slack_ns,0.9216
stereo_calibrator_eco3,synth_cells,50681
stereo_calibrator_eco3,timed_endpoints,50277
stereo_calibrator_eco3,wire_length_um,5.40415e+06
stereo_calibrator_eco3_133,bench_grid_row_cycles,12599
stereo_calibrator_eco3_133,cell_area_um2,1.21583e+06
stereo_calibrator_eco3_133,core_area_um2,6.82044e+06
stereo_calibrator_eco3_133,die_area_um2,6.93643e+06
stereo_calibrator_eco3_133,excepted_endpoints,2994
stereo_calibrator_eco3_133,exceptions,10
stereo_calibrator_eco3_133,hold_slack_ns,0.029048
stereo_calibrator_eco3_133,max_delays_ns,23.6
stereo_calibrator_eco3_133,multicycles,3
stereo_calibrator_eco3_133,period_ns,7.5
stereo_calibrator_eco3_133,power_mw,54.8532
stereo_calibrator_eco3_133,setup_slack_ns,0.088599
stereo_calibrator_eco3_133,synth_cells,50681
stereo_calibrator_eco3_133,timed_endpoints,50277
stereo_calibrator_eco3_133,wire_length_um,5.40415e+06
