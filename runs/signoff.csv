name,figure,value
lauerz_tdm,bench_frame_cycles,39446
lauerz_tdm,cell_area_um2,17976.4
lauerz_tdm,core_area_um2,76964.6
lauerz_tdm,die_area_um2,78466.9
lauerz_tdm,excepted_endpoints,4
lauerz_tdm,exceptions,4
lauerz_tdm,hold_slack_ns,0.01078
lauerz_tdm,max_delays_ns,1
lauerz_tdm,period_ns,1
lauerz_tdm,power_mw,88.7233
lauerz_tdm,setup_slack_ns,0.005464
lauerz_tdm,synth_cells,100127
lauerz_tdm,timed_endpoints,66280
lauerz_tdm,wire_length_um,750443
