name,figure,value
dwarka_tqa,bench_latency_cycles,21
dwarka_tqa,bench_slot_mcps,137.514
dwarka_tqa,cell_area_um2,476995
dwarka_tqa,core_area_um2,5.9576e+06
dwarka_tqa,die_area_um2,6.04173e+06
dwarka_tqa,excepted_endpoints,479
dwarka_tqa,exceptions,26
dwarka_tqa,hold_slack_ns,0.094362
dwarka_tqa,max_delays_ns,57.272
dwarka_tqa,period_ns,7.272
dwarka_tqa,power_mw,164.303
dwarka_tqa,setup_slack_ns,0.448743
dwarka_tqa,synth_cells,17787
dwarka_tqa,timed_endpoints,15036
dwarka_tqa,wire_length_um,2.34286e+06
tqa_channel,bench_latency_cycles,21
tqa_channel,bench_slot_mcps,137.514
tqa_channel,cell_area_um2,364872
tqa_channel,core_area_um2,789830
tqa_channel,die_area_um2,806098
tqa_channel,excepted_endpoints,484
tqa_channel,exceptions,18
tqa_channel,hold_slack_ns,0.046834
tqa_channel,max_delays_ns,47.272
tqa_channel,period_ns,7.272
tqa_channel,power_mw,29.0377
tqa_channel,setup_slack_ns,0.082258
tqa_channel,synth_cells,14075
tqa_channel,timed_endpoints,13711
tqa_channel,wire_length_um,968133
