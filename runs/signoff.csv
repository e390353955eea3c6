name,figure,value
lauerz_tdm,bench_frame_cycles,39446
lauerz_tdm,cell_area_um2,17699.6
lauerz_tdm,core_area_um2,76844.8
lauerz_tdm,die_area_um2,78347
lauerz_tdm,excepted_endpoints,4
lauerz_tdm,exceptions,3
lauerz_tdm,hold_slack_ns,0.019416
lauerz_tdm,max_delays_ns,1
lauerz_tdm,period_ns,1
lauerz_tdm,power_mw,88.1113
lauerz_tdm,setup_slack_ns,0.005144
lauerz_tdm,synth_cells,99725
lauerz_tdm,timed_endpoints,82845
lauerz_tdm,wire_length_um,680917
