name,figure,value
tqa_channel,bench_latency_cycles,21
tqa_channel,bench_slot_mcps,137.514
tqa_channel,cell_area_um2,360926
tqa_channel,core_area_um2,789830
tqa_channel,die_area_um2,806098
tqa_channel,excepted_endpoints,484
tqa_channel,exceptions,18
tqa_channel,hold_slack_ns,0.000725
tqa_channel,max_delays_ns,47.272
tqa_channel,period_ns,7.272
tqa_channel,power_mw,28.2343
tqa_channel,setup_slack_ns,0.156739
tqa_channel,synth_cells,14040
tqa_channel,timed_endpoints,13681
tqa_channel,wire_length_um,991070
