name,figure,value
tq-a0,bench_block_cycles,512
tq-a0,bench_chroma_latency_cycles,873
tq-a0,bench_luma_latency_cycles,873
tq-a0,cell_area_um2,41986.5
tq-a0,core_area_um2,104521
tq-a0,die_area_um2,106008
tq-a0,excepted_endpoints,12
tq-a0,exceptions,4
tq-a0,hold_slack_ns,0.009755
tq-a0,max_delays_ns,0.8
tq-a0,period_ns,1
tq-a0,power_mw,175.907
tq-a0,setup_slack_ns,-0.007233
tq-a0,synth_cells,295653
tq-a0,timed_endpoints,143999
tq-a0,wire_length_um,1.8822e+06
tq-a0c,bench_block_cycles,512
tq-a0c,bench_chroma_latency_cycles,873
tq-a0c,bench_luma_latency_cycles,873
tq-a0c,cell_area_um2,42131.2
tq-a0c,core_area_um2,104521
tq-a0c,die_area_um2,106008
tq-a0c,excepted_endpoints,12
tq-a0c,exceptions,4
tq-a0c,hold_slack_ns,-0.007919
tq-a0c,max_delays_ns,0.8
tq-a0c,period_ns,1
tq-a0c,power_mw,176.59
tq-a0c,setup_slack_ns,-0.093649
tq-a0c,synth_cells,296403
tq-a0c,timed_endpoints,143959
tq-a0c,wire_length_um,1.95505e+06
tq-b0,bench_block_cycles,512
tq-b0,bench_chroma_latency_cycles,873
tq-b0,bench_luma_latency_cycles,873
tq-b0,cell_area_um2,42282.9
tq-b0,core_area_um2,94421.3
tq-b0,die_area_um2,95809.9
tq-b0,excepted_endpoints,12
tq-b0,exceptions,4
tq-b0,hold_slack_ns,0.007924
tq-b0,max_delays_ns,0.8
tq-b0,period_ns,1
tq-b0,power_mw,175.302
tq-b0,setup_slack_ns,-0.073761
tq-b0,synth_cells,295653
tq-b0,timed_endpoints,143999
tq-b0,wire_length_um,2.00592e+06
