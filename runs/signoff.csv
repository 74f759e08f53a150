name,figure,value
chachani,bench_cut_through_cycles,19
chachani,bench_cycles,85951
chachani,bench_idle_end_ns,265300
chachani,bench_idle_start_ns,225300
chachani,bench_line_rate_pct,100
chachani,bench_partial_end_ns,377549
chachani,bench_partial_start_ns,170506
chachani,bench_steady_end_ns,472807
chachani,bench_steady_start_ns,364167
chachani,cell_area_um2,1.87626e+06
chachani,core_area_um2,5.14291e+06
chachani,die_area_um2,8.874e+06
chachani,excepted_endpoints,5452
chachani,exceptions,34
chachani,hold_slack_ns,-1.18242
chachani,max_delays_ns,27.3914
chachani,period_ns,8.6957
chachani,power_mw,16.0225
chachani,setup_slack_ns,-8.3573
chachani,synth_cells,119971
chachani,timed_endpoints,103713
chachani,wire_length_um,1.0976e+07
