name,figure,value
tyr_part,bench_bist_cycles,5129
tyr_part,bench_secure_ndp_end_ns,87291.7
tyr_part,bench_secure_ndp_first_cycle,78135
tyr_part,bench_secure_ndp_last_cycle,122945
tyr_part,bench_secure_ndp_start_ns,55476.2
tyr_part,bench_symbol_cycles,5466
tyr_part,cell_area_um2,6403.78
tyr_part,core_area_um2,32671
tyr_part,die_area_um2,33063.4
tyr_part,excepted_endpoints,108
tyr_part,exceptions,11
tyr_part,hold_slack_ns,0.008476
tyr_part,max_delays_ns,1.009
tyr_part,period_ns,0.709
tyr_part,power_mw,78.8654
tyr_part,setup_slack_ns,0.014232
tyr_part,synth_cells,35985
tyr_part,timed_endpoints,60763
tyr_part,wire_length_um,594665
tyr_snd,bench_bist_cycles,5129
tyr_snd,bench_secure_ndp_end_ns,87291.7
tyr_snd,bench_secure_ndp_first_cycle,78135
tyr_snd,bench_secure_ndp_last_cycle,122945
tyr_snd,bench_secure_ndp_start_ns,55476.2
tyr_snd,bench_symbol_cycles,5466
tyr_snd,cell_area_um2,6027.04
tyr_snd,core_area_um2,336580
tyr_snd,die_area_um2,337838
tyr_snd,excepted_endpoints,12007
tyr_snd,exceptions,24
tyr_snd,hold_slack_ns,0.006944
tyr_snd,max_delays_ns,0.709
tyr_snd,multicycles,27
tyr_snd,period_ns,0.709
tyr_snd,power_mw,346.633
tyr_snd,setup_slack_ns,0
tyr_snd,synth_cells,34852
tyr_snd,timed_endpoints,63189
tyr_snd,wire_length_um,519414
tyr_snd_eco,bench_bist_cycles,5129
tyr_snd_eco,bench_symbol_cycles,5466
tyr_snd_eco,cell_area_um2,6402.38
tyr_snd_eco,core_area_um2,344730
tyr_snd_eco,die_area_um2,346002
tyr_snd_eco,excepted_endpoints,11881
tyr_snd_eco,exceptions,24
tyr_snd_eco,hold_slack_ns,0.004461
tyr_snd_eco,max_delays_ns,0.709
tyr_snd_eco,multicycles,27
tyr_snd_eco,period_ns,0.709
tyr_snd_eco,power_mw,301.909
tyr_snd_eco,setup_slack_ns,0
tyr_snd_eco,synth_cells,39452
tyr_snd_eco,timed_endpoints,62658
tyr_snd_eco,wire_length_um,548243
