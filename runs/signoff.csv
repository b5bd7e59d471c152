name,figure,value
capuchin_se,bench_alias_fill_rate,1
capuchin_se,bench_alias_load_rate,0.5
capuchin_se,bench_cycles,4344
capuchin_se,bench_drain_rate,0.603
capuchin_se,bench_drain_rate_slow0,0.402
capuchin_se,bench_drain_rate_slow1,0.405
capuchin_se,bench_drain_rate_slow2,0.402
capuchin_se,bench_drain_rate_slow3,0.404
capuchin_se,bench_fill_rate,0.999
capuchin_se,bench_fill_rate_k62,1
capuchin_se,bench_fill_rate_k63,1
capuchin_se,bench_pass_latency,3
capuchin_se,bench_read_latency,7
capuchin_se,cell_area_um2,6517.07
capuchin_se,core_area_um2,94403.8
capuchin_se,die_area_um2,97081.8
capuchin_se,excepted_endpoints,8
capuchin_se,exceptions,6
capuchin_se,hold_slack_ns,0.010095
capuchin_se,max_delays_ns,11.176
capuchin_se,period_ns,1.176
capuchin_se,power_mw,383.827
capuchin_se,setup_slack_ns,0.012435
capuchin_se,synth_cells,25883
capuchin_se,timed_endpoints,37440
capuchin_se,wire_length_um,1.09763e+06
se_channel,bench_alias_fill_rate,1
se_channel,bench_alias_load_rate,0.5
se_channel,bench_cycles,4344
se_channel,bench_drain_rate,0.603
se_channel,bench_drain_rate_slow0,0.402
se_channel,bench_drain_rate_slow1,0.405
se_channel,bench_drain_rate_slow2,0.402
se_channel,bench_drain_rate_slow3,0.404
se_channel,bench_fill_rate,0.999
se_channel,bench_fill_rate_k62,1
se_channel,bench_fill_rate_k63,1
se_channel,bench_pass_latency,3
se_channel,bench_read_latency,7
se_channel,cell_area_um2,6583.28
se_channel,core_area_um2,12979.7
se_channel,die_area_um2,13487.3
se_channel,excepted_endpoints,0
se_channel,exceptions,2
se_channel,hold_slack_ns,0.003059
se_channel,period_ns,1.176
se_channel,power_mw,88.7264
se_channel,setup_slack_ns,0.010563
se_channel,synth_cells,33239
se_channel,timed_endpoints,41230
se_channel,wire_length_um,366108
