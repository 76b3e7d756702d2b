name,figure,value
almere_dei,bench_line_cycles,2258
almere_dei,cell_area_um2,297299
almere_dei,core_area_um2,7.77054e+06
almere_dei,die_area_um2,1.21801e+07
almere_dei,excepted_endpoints,9900
almere_dei,exceptions,35
almere_dei,hold_slack_ns,0.082526
almere_dei,max_delays_ns,11.4
almere_dei,multicycles,3
almere_dei,period_ns,11.4286
almere_dei,power_mw,39.1831
almere_dei,setup_slack_ns,0.633263
almere_dei,synth_cells,8738
almere_dei,timed_endpoints,14701
almere_dei,wire_length_um,1.36272e+06
almere_dei_eco,bench_line_cycles,2258
almere_dei_eco,cell_area_um2,303957
almere_dei_eco,core_area_um2,7.77054e+06
almere_dei_eco,die_area_um2,1.21801e+07
almere_dei_eco,excepted_endpoints,10096
almere_dei_eco,exceptions,35
almere_dei_eco,hold_slack_ns,0.081028
almere_dei_eco,max_delays_ns,11.4
almere_dei_eco,multicycles,3
almere_dei_eco,period_ns,11.4286
almere_dei_eco,power_mw,39.2447
almere_dei_eco,setup_slack_ns,0.611386
almere_dei_eco,synth_cells,8964
almere_dei_eco,timed_endpoints,14947
almere_dei_eco,wire_length_um,1.42022e+06
dei_edi,bench_line_cycles,2258
dei_edi,cell_area_um2,593781
dei_edi,core_area_um2,2.06708e+06
dei_edi,die_area_um2,2.0944e+06
dei_edi,excepted_endpoints,0
dei_edi,exceptions,1
dei_edi,hold_slack_ns,0.0807
dei_edi,period_ns,11.4286
dei_edi,power_mw,14.03
dei_edi,setup_slack_ns,1.64149
dei_edi,synth_cells,25433
dei_edi,timed_endpoints,34992
dei_edi,wire_length_um,1.8838e+06
