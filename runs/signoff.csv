name,figure,value
abeam_due,bench_row_pair_cycles,243272
abeam_due,cell_area_um2,8975.74
abeam_due,core_area_um2,54953.9
abeam_due,die_area_um2,55975.5
abeam_due,excepted_endpoints,372
abeam_due,exceptions,14
abeam_due,frame_rate_fps,72.621
abeam_due,hold_slack_ns,0.006134
abeam_due,max_delays_ns,0.943
abeam_due,period_ns,0.943
abeam_due,power_mw,87.9459
abeam_due,setup_slack_ns,0.011634
abeam_due,synth_cells,58822
abeam_due,timed_endpoints,35112
abeam_due,wire_length_um,611971
