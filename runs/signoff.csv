name,figure,value
ofdm_acq,bench_symbol_cycles,8242
ofdm_acq,cell_area_um2,9113.71
ofdm_acq,core_area_um2,75815.3
ofdm_acq,die_area_um2,78153.9
ofdm_acq,excepted_endpoints,6692
ofdm_acq,exceptions,24
ofdm_acq,hold_slack_ns,0.00978
ofdm_acq,max_delays_ns,10.909
ofdm_acq,period_ns,0.909
ofdm_acq,power_mw,82.1802
ofdm_acq,setup_slack_ns,0.051252
ofdm_acq,synth_cells,49102
ofdm_acq,timed_endpoints,46848
ofdm_acq,wire_length_um,325235
ofdm_acq_1g25,bench_symbol_cycles,8242
ofdm_acq_1g25,cell_area_um2,10076.6
ofdm_acq_1g25,core_area_um2,57905.2
ofdm_acq_1g25,die_area_um2,59946
ofdm_acq_1g25,excepted_endpoints,9546
ofdm_acq_1g25,exceptions,24
ofdm_acq_1g25,hold_slack_ns,0.009897
ofdm_acq_1g25,max_delays_ns,10.8
ofdm_acq_1g25,period_ns,0.8
ofdm_acq_1g25,power_mw,88.8671
ofdm_acq_1g25,setup_slack_ns,0.055875
ofdm_acq_1g25,synth_cells,56727
ofdm_acq_1g25,timed_endpoints,52896
ofdm_acq_1g25,wire_length_um,392698
ofdm_acq_compact,bench_symbol_cycles,8242
ofdm_acq_compact,cell_area_um2,8915.9
ofdm_acq_compact,core_area_um2,57905.2
ofdm_acq_compact,die_area_um2,59946
ofdm_acq_compact,excepted_endpoints,6704
ofdm_acq_compact,exceptions,24
ofdm_acq_compact,hold_slack_ns,0.009814
ofdm_acq_compact,max_delays_ns,10.909
ofdm_acq_compact,period_ns,0.909
ofdm_acq_compact,power_mw,82.5461
ofdm_acq_compact,setup_slack_ns,0.023181
ofdm_acq_compact,synth_cells,48927
ofdm_acq_compact,timed_endpoints,46864
ofdm_acq_compact,wire_length_um,337920
ofdm_acq_eco,bench_symbol_cycles,8242
ofdm_acq_eco,cell_area_um2,9123.49
ofdm_acq_eco,core_area_um2,75815.3
ofdm_acq_eco,die_area_um2,78153.9
ofdm_acq_eco,excepted_endpoints,6704
ofdm_acq_eco,exceptions,24
ofdm_acq_eco,hold_slack_ns,0.009773
ofdm_acq_eco,max_delays_ns,10.909
ofdm_acq_eco,period_ns,0.909
ofdm_acq_eco,power_mw,82.1871
ofdm_acq_eco,setup_slack_ns,0.051252
ofdm_acq_eco,synth_cells,48927
ofdm_acq_eco,timed_endpoints,46864
ofdm_acq_eco,wire_length_um,326517
ofdm_acq_fixes,bench_symbol_cycles,8242
ofdm_acq_fixes,cell_area_um2,10012.5
ofdm_acq_fixes,core_area_um2,57905.2
ofdm_acq_fixes,die_area_um2,59946
ofdm_acq_fixes,excepted_endpoints,9542
ofdm_acq_fixes,exceptions,24
ofdm_acq_fixes,hold_slack_ns,0.009506
ofdm_acq_fixes,max_delays_ns,10.909
ofdm_acq_fixes,period_ns,0.909
ofdm_acq_fixes,power_mw,83.2112
ofdm_acq_fixes,setup_slack_ns,0.066294
ofdm_acq_fixes,synth_cells,55350
ofdm_acq_fixes,timed_endpoints,52756
ofdm_acq_fixes,wire_length_um,378526
ofdm_acq_metal,bench_symbol_cycles,8242
ofdm_acq_metal,cell_area_um2,8915.9
ofdm_acq_metal,core_area_um2,57905.2
ofdm_acq_metal,die_area_um2,59946
ofdm_acq_metal,excepted_endpoints,6716
ofdm_acq_metal,exceptions,24
ofdm_acq_metal,hold_slack_ns,0.009877
ofdm_acq_metal,max_delays_ns,10.909
ofdm_acq_metal,period_ns,0.909
ofdm_acq_metal,power_mw,82.5435
ofdm_acq_metal,setup_slack_ns,0.023192
ofdm_acq_metal,synth_cells,49132
ofdm_acq_metal,timed_endpoints,46880
ofdm_acq_metal,wire_length_um,338580
