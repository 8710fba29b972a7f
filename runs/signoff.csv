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
