name,figure,value
dei_edi,bench_line_cycles,2258
dei_edi,cell_area_um2,590480
dei_edi,core_area_um2,2.06708e+06
dei_edi,die_area_um2,2.0944e+06
dei_edi,excepted_endpoints,0
dei_edi,exceptions,1
dei_edi,hold_slack_ns,0.065215
dei_edi,period_ns,11.4286
dei_edi,power_mw,13.7218
dei_edi,setup_slack_ns,0.700963
dei_edi,synth_cells,25433
dei_edi,timed_endpoints,34946
dei_edi,wire_length_um,1.93183e+06
