name,figure,value
clarence_rdc,bench_channel_mbps,150.004
clarence_rdc,bench_cycles,24830
clarence_rdc,cell_area_um2,332249
clarence_rdc,core_area_um2,3.3252e+06
clarence_rdc,die_area_um2,3.40253e+06
clarence_rdc,excepted_endpoints,366
clarence_rdc,exceptions,8
clarence_rdc,hold_slack_ns,0.139573
clarence_rdc,max_delays_ns,13.333
clarence_rdc,period_ns,13.333
clarence_rdc,power_mw,91.7209
clarence_rdc,setup_slack_ns,1.22429
clarence_rdc,synth_cells,28269
clarence_rdc,timed_endpoints,19344
clarence_rdc,wire_length_um,1.75546e+06
