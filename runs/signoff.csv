name,figure,value
camrose_jd,bench_slot_cycles,56712
camrose_jd,cell_area_um2,1.96817e+06
camrose_jd,core_area_um2,5.15208e+06
camrose_jd,die_area_um2,5.25381e+06
camrose_jd,excepted_endpoints,2808
camrose_jd,exceptions,16
camrose_jd,hold_slack_ns,0.058606
camrose_jd,max_delays_ns,82.299
camrose_jd,period_ns,7.299
camrose_jd,power_mw,71.4277
camrose_jd,setup_slack_ns,0.097638
camrose_jd,synth_cells,80079
camrose_jd,timed_endpoints,58004
camrose_jd,wire_length_um,8.42149e+06
camrose_jd_eco,bench_slot_cycles,56712
camrose_jd_eco,cell_area_um2,1.96864e+06
camrose_jd_eco,core_area_um2,5.15208e+06
camrose_jd_eco,die_area_um2,5.25381e+06
camrose_jd_eco,eco_cells_added_moved,45
camrose_jd_eco,excepted_endpoints,2808
camrose_jd_eco,exceptions,16
camrose_jd_eco,hold_slack_ns,0.058605
camrose_jd_eco,max_delays_ns,82.299
camrose_jd_eco,period_ns,7.299
camrose_jd_eco,power_mw,71.4303
camrose_jd_eco,setup_slack_ns,0.097637
camrose_jd_eco,synth_cells,80135
camrose_jd_eco,timed_endpoints,58004
camrose_jd_eco,wire_length_um,8.42447e+06
