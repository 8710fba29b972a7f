name,figure,value
firenze_msu,bench_cycles,14951
firenze_msu,bench_full_end_ns,3550.1
firenze_msu,bench_full_start_ns,436.5
firenze_msu,bench_idle_end_ns,16625
firenze_msu,bench_idle_start_ns,12546.1
firenze_msu,bench_portwait_rate,0.8407
firenze_msu,bench_rate_noties,1
firenze_msu,bench_rate_ties,0.8094
firenze_msu,bench_tie_share_max,0.0304
firenze_msu,bench_tie_share_min,0.0296
firenze_msu,cell_area_um2,12371.8
firenze_msu,core_area_um2,24640.2
firenze_msu,die_area_um2,26023.6
firenze_msu,excepted_endpoints,39751
firenze_msu,exceptions,10
firenze_msu,hold_slack_ns,0.005127
firenze_msu,max_delays_ns,11.111
firenze_msu,period_ns,1.111
firenze_msu,power_mw,79.1062
firenze_msu,setup_slack_ns,-0.062218
firenze_msu,synth_cells,62632
firenze_msu,timed_endpoints,67499
firenze_msu,wire_length_um,530062
firenze_msu_eco,bench_cycles,30004
firenze_msu_eco,bench_full_end_ns,3550.1
firenze_msu_eco,bench_full_start_ns,436.5
firenze_msu_eco,bench_idle_end_ns,16625
firenze_msu_eco,bench_idle_start_ns,12546.1
firenze_msu_eco,bench_portwait_rate,0.8407
firenze_msu_eco,bench_portwait_rate_shortcut,0.8407
firenze_msu_eco,bench_rate_noties,1
firenze_msu_eco,bench_rate_noties_shortcut,1
firenze_msu_eco,bench_rate_ties,0.8094
firenze_msu_eco,bench_rate_ties_shortcut,0.8094
firenze_msu_eco,bench_shortcut_calls_saved,971
firenze_msu_eco,bench_tie_share_max,0.0304
firenze_msu_eco,bench_tie_share_max_shortcut,0.0304
firenze_msu_eco,bench_tie_share_min,0.0296
firenze_msu_eco,bench_tie_share_min_shortcut,0.0296
firenze_msu_eco,cell_area_um2,12476.3
firenze_msu_eco,core_area_um2,24640.2
firenze_msu_eco,die_area_um2,26023.6
firenze_msu_eco,eco_instances,632
firenze_msu_eco,excepted_endpoints,50953
firenze_msu_eco,exceptions,14
firenze_msu_eco,hold_slack_ns,0.005535
firenze_msu_eco,max_delays_ns,11.111
firenze_msu_eco,multicycles,4
firenze_msu_eco,period_ns,1.111
firenze_msu_eco,power_mw,79.1507
firenze_msu_eco,setup_slack_ns,-0.042962
firenze_msu_eco,synth_cells,64309
firenze_msu_eco,timed_endpoints,67509
firenze_msu_eco,wire_length_um,534051
