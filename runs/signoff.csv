name,figure,value
zumaia_hge,bench_lane_rate,0.4988
zumaia_hge,cell_area_um2,12360.3
zumaia_hge,core_area_um2,44239.2
zumaia_hge,die_area_um2,46084.5
zumaia_hge,excepted_endpoints,348
zumaia_hge,exceptions,8
zumaia_hge,hold_slack_ns,0.009073
zumaia_hge,max_delays_ns,1
zumaia_hge,period_ns,1
zumaia_hge,power_mw,59.1385
zumaia_hge,setup_slack_ns,0.034151
zumaia_hge,synth_cells,64865
zumaia_hge,timed_endpoints,66930
zumaia_hge,wire_length_um,582904
zumaia_hge_1g2,bench_lane_rate,0.4988
zumaia_hge_1g2,cell_area_um2,12901.1
zumaia_hge_1g2,core_area_um2,44239.2
zumaia_hge_1g2,die_area_um2,46084.5
zumaia_hge_1g2,excepted_endpoints,348
zumaia_hge_1g2,exceptions,8
zumaia_hge_1g2,hold_slack_ns,0.006396
zumaia_hge_1g2,max_delays_ns,0.833
zumaia_hge_1g2,period_ns,0.833
zumaia_hge_1g2,power_mw,73.3902
zumaia_hge_1g2,setup_slack_ns,0.027387
zumaia_hge_1g2,synth_cells,69696
zumaia_hge_1g2,timed_endpoints,67026
zumaia_hge_1g2,wire_length_um,588140
zumaia_hge_eco1,bench_lane_rate,0.4988
zumaia_hge_eco1,cell_area_um2,12373.3
zumaia_hge_eco1,core_area_um2,44239.2
zumaia_hge_eco1,die_area_um2,46084.5
zumaia_hge_eco1,excepted_endpoints,348
zumaia_hge_eco1,exceptions,8
zumaia_hge_eco1,hold_slack_ns,0.008962
zumaia_hge_eco1,max_delays_ns,1
zumaia_hge_eco1,period_ns,1
zumaia_hge_eco1,power_mw,59.1407
zumaia_hge_eco1,setup_slack_ns,0.034148
zumaia_hge_eco1,synth_cells,64697
zumaia_hge_eco1,timed_endpoints,67006
zumaia_hge_eco1,wire_length_um,585280
zumaia_hge_eco2,bench_lane_rate,0.4988
zumaia_hge_eco2,cell_area_um2,12514.9
zumaia_hge_eco2,core_area_um2,44239.2
zumaia_hge_eco2,die_area_um2,46084.5
zumaia_hge_eco2,excepted_endpoints,348
zumaia_hge_eco2,exceptions,8
zumaia_hge_eco2,hold_slack_ns,0.008954
zumaia_hge_eco2,max_delays_ns,1
zumaia_hge_eco2,period_ns,1
zumaia_hge_eco2,power_mw,59.1909
zumaia_hge_eco2,setup_slack_ns,0.030332
zumaia_hge_eco2,synth_cells,64454
zumaia_hge_eco2,timed_endpoints,67014
zumaia_hge_eco2,wire_length_um,586569
zumaia_hge_spares,bench_lane_rate,0.4988
zumaia_hge_spares,cell_area_um2,12514.9
zumaia_hge_spares,core_area_um2,44239.2
zumaia_hge_spares,die_area_um2,46084.5
zumaia_hge_spares,excepted_endpoints,348
zumaia_hge_spares,exceptions,8
zumaia_hge_spares,hold_slack_ns,0.008961
zumaia_hge_spares,max_delays_ns,1
zumaia_hge_spares,period_ns,1
zumaia_hge_spares,power_mw,59.192
zumaia_hge_spares,setup_slack_ns,0.03411
zumaia_hge_spares,synth_cells,64697
zumaia_hge_spares,timed_endpoints,67006
zumaia_hge_spares,wire_length_um,586482
zumaia_hge_v4,bench_lane_rate,0.4988
zumaia_hge_v4,cell_area_um2,12378.8
zumaia_hge_v4,core_area_um2,44239.2
zumaia_hge_v4,die_area_um2,46084.5
zumaia_hge_v4,excepted_endpoints,348
zumaia_hge_v4,exceptions,8
zumaia_hge_v4,hold_slack_ns,0.007923
zumaia_hge_v4,max_delays_ns,1
zumaia_hge_v4,period_ns,1
zumaia_hge_v4,power_mw,59.4133
zumaia_hge_v4,setup_slack_ns,0.039707
zumaia_hge_v4,synth_cells,64152
zumaia_hge_v4,timed_endpoints,67014
zumaia_hge_v4,wire_length_um,591731
zumaia_hge_v4g,bench_lane_rate,0.4988
zumaia_hge_v4g,cell_area_um2,12770.9
zumaia_hge_v4g,core_area_um2,44239.2
zumaia_hge_v4g,die_area_um2,46084.5
zumaia_hge_v4g,excepted_endpoints,348
zumaia_hge_v4g,exceptions,8
zumaia_hge_v4g,hold_slack_ns,0.005068
zumaia_hge_v4g,max_delays_ns,0.833
zumaia_hge_v4g,period_ns,0.833
zumaia_hge_v4g,power_mw,72.9239
zumaia_hge_v4g,setup_slack_ns,0.019074
zumaia_hge_v4g,synth_cells,67509
zumaia_hge_v4g,timed_endpoints,67026
zumaia_hge_v4g,wire_length_um,586209
