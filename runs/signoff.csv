name,figure,value
magelang_scr,bench_shots_per_second,1.953e+06
magelang_scr,cell_area_um2,776090
magelang_scr,core_area_um2,4.22821e+06
magelang_scr,die_area_um2,4.31887e+06
magelang_scr,excepted_endpoints,864
magelang_scr,exceptions,77
magelang_scr,hold_slack_ns,0.051998
magelang_scr,max_delays_ns,58.222
magelang_scr,period_ns,8
magelang_scr,power_mw,75.9805
magelang_scr,setup_slack_ns,0.46019
magelang_scr,synth_cells,21283
magelang_scr,timed_endpoints,35003
magelang_scr,wire_length_um,2.43888e+06
magelang_scr_eco1,bench_shots_per_second,1.60946e+06
magelang_scr_eco1,cell_area_um2,758169
magelang_scr_eco1,core_area_um2,3.92485e+06
magelang_scr_eco1,die_area_um2,4.01223e+06
magelang_scr_eco1,excepted_endpoints,844
magelang_scr_eco1,exceptions,65
magelang_scr_eco1,hold_slack_ns,0.05359
magelang_scr_eco1,max_delays_ns,66.082
magelang_scr_eco1,period_ns,9.708
magelang_scr_eco1,power_mw,90.7759
magelang_scr_eco1,setup_slack_ns,1.11905
magelang_scr_eco1,synth_cells,22594
magelang_scr_eco1,timed_endpoints,34171
magelang_scr_eco1,wire_length_um,2.42119e+06
magelang_scr_eco2,bench_shots_per_second,1.60946e+06
magelang_scr_eco2,cell_area_um2,750080
magelang_scr_eco2,core_area_um2,3.92485e+06
magelang_scr_eco2,die_area_um2,4.01223e+06
magelang_scr_eco2,excepted_endpoints,848
magelang_scr_eco2,exceptions,67
magelang_scr_eco2,hold_slack_ns,0.052995
magelang_scr_eco2,max_delays_ns,66.082
magelang_scr_eco2,period_ns,9.708
magelang_scr_eco2,power_mw,70.4999
magelang_scr_eco2,setup_slack_ns,1.15906
magelang_scr_eco2,synth_cells,20200
magelang_scr_eco2,timed_endpoints,34662
magelang_scr_eco2,wire_length_um,2.40877e+06
