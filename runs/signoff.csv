name,figure,value
camrose_jd,bench_slot_cycles,56712
camrose_jd,cell_area_um2,1.98061e+06
camrose_jd,core_area_um2,5.15208e+06
camrose_jd,die_area_um2,5.25381e+06
camrose_jd,excepted_endpoints,2818
camrose_jd,exceptions,16
camrose_jd,hold_slack_ns,0.078654
camrose_jd,max_delays_ns,82.299
camrose_jd,period_ns,7.299
camrose_jd,power_mw,72.4501
camrose_jd,setup_slack_ns,0.227035
camrose_jd,synth_cells,80194
camrose_jd,timed_endpoints,58010
camrose_jd,wire_length_um,8.50628e+06
camrose_jd_eco,bench_slot_cycles,56712
camrose_jd_eco,cell_area_um2,1.98113e+06
camrose_jd_eco,core_area_um2,5.15208e+06
camrose_jd_eco,die_area_um2,5.25381e+06
camrose_jd_eco,eco_cells_added_moved,50
camrose_jd_eco,excepted_endpoints,2818
camrose_jd_eco,exceptions,16
camrose_jd_eco,hold_slack_ns,0.078654
camrose_jd_eco,max_delays_ns,82.299
camrose_jd_eco,period_ns,7.299
camrose_jd_eco,power_mw,72.4503
camrose_jd_eco,setup_slack_ns,0.227035
camrose_jd_eco,synth_cells,80305
camrose_jd_eco,timed_endpoints,58010
camrose_jd_eco,wire_length_um,8.5099e+06
