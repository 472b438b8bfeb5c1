name,figure,value
clarence_rdc,bench_channel_mbps,150.004
clarence_rdc,bench_cycles,24830
clarence_rdc,cell_area_um2,334272
clarence_rdc,core_area_um2,3.3252e+06
clarence_rdc,die_area_um2,3.40253e+06
clarence_rdc,excepted_endpoints,372
clarence_rdc,exceptions,8
clarence_rdc,hold_slack_ns,0.137533
clarence_rdc,max_delays_ns,13.333
clarence_rdc,period_ns,13.333
clarence_rdc,power_mw,91.587
clarence_rdc,setup_slack_ns,0.852244
clarence_rdc,synth_cells,28878
clarence_rdc,timed_endpoints,19419
clarence_rdc,wire_length_um,1.82657e+06
clarence_rdc_compact,bench_channel_mbps,150.004
clarence_rdc_compact,bench_cycles,24830
clarence_rdc_compact,cell_area_um2,344565
clarence_rdc_compact,core_area_um2,2.09809e+06
clarence_rdc_compact,die_area_um2,2.15961e+06
clarence_rdc_compact,excepted_endpoints,372
clarence_rdc_compact,exceptions,8
clarence_rdc_compact,hold_slack_ns,0.113314
clarence_rdc_compact,max_delays_ns,13.333
clarence_rdc_compact,period_ns,13.333
clarence_rdc_compact,power_mw,93.5815
clarence_rdc_compact,setup_slack_ns,0.919553
clarence_rdc_compact,synth_cells,29009
clarence_rdc_compact,timed_endpoints,19419
clarence_rdc_compact,wire_length_um,1.91242e+06
clarence_rdc_compact_rev2,bench_channel_mbps,150.004
clarence_rdc_compact_rev2,bench_cycles,24830
clarence_rdc_compact_rev2,cell_area_um2,358553
clarence_rdc_compact_rev2,core_area_um2,2.09809e+06
clarence_rdc_compact_rev2,die_area_um2,2.15961e+06
clarence_rdc_compact_rev2,excepted_endpoints,372
clarence_rdc_compact_rev2,exceptions,8
clarence_rdc_compact_rev2,hold_slack_ns,0.102319
clarence_rdc_compact_rev2,max_delays_ns,13.333
clarence_rdc_compact_rev2,period_ns,13.333
clarence_rdc_compact_rev2,power_mw,94.2892
clarence_rdc_compact_rev2,setup_slack_ns,0.998633
clarence_rdc_compact_rev2,synth_cells,29297
clarence_rdc_compact_rev2,timed_endpoints,19419
clarence_rdc_compact_rev2,wire_length_um,1.95659e+06
clarence_rdc_compact_spare,bench_channel_mbps,150.004
clarence_rdc_compact_spare,bench_cycles,24830
clarence_rdc_compact_spare,cell_area_um2,358553
clarence_rdc_compact_spare,core_area_um2,2.09809e+06
clarence_rdc_compact_spare,die_area_um2,2.15961e+06
clarence_rdc_compact_spare,excepted_endpoints,372
clarence_rdc_compact_spare,exceptions,8
clarence_rdc_compact_spare,hold_slack_ns,0.101616
clarence_rdc_compact_spare,max_delays_ns,13.333
clarence_rdc_compact_spare,period_ns,13.333
clarence_rdc_compact_spare,power_mw,94.2834
clarence_rdc_compact_spare,setup_slack_ns,0.998633
clarence_rdc_compact_spare,synth_cells,29009
clarence_rdc_compact_spare,timed_endpoints,19419
clarence_rdc_compact_spare,wire_length_um,1.95201e+06
clarence_rdc_eco,bench_channel_mbps,150.004
clarence_rdc_eco,bench_cycles,24830
clarence_rdc_eco,cell_area_um2,334341
clarence_rdc_eco,core_area_um2,3.3252e+06
clarence_rdc_eco,die_area_um2,3.40253e+06
clarence_rdc_eco,eco_changed_pct,0.0969932
clarence_rdc_eco,excepted_endpoints,372
clarence_rdc_eco,exceptions,8
clarence_rdc_eco,hold_slack_ns,0.150116
clarence_rdc_eco,max_delays_ns,13.333
clarence_rdc_eco,period_ns,13.333
clarence_rdc_eco,power_mw,92.5886
clarence_rdc_eco,setup_slack_ns,0.638789
clarence_rdc_eco,synth_cells,28878
clarence_rdc_eco,timed_endpoints,19419
clarence_rdc_eco,wire_length_um,1.82686e+06
clarence_rdc_fast,bench_channel_mbps,170.01
clarence_rdc_fast,bench_cycles,25020
clarence_rdc_fast,cell_area_um2,363123
clarence_rdc_fast,core_area_um2,2.09809e+06
clarence_rdc_fast,die_area_um2,2.15961e+06
clarence_rdc_fast,excepted_endpoints,558
clarence_rdc_fast,exceptions,14
clarence_rdc_fast,hold_slack_ns,0.110808
clarence_rdc_fast,max_delays_ns,11.764
clarence_rdc_fast,period_ns,11.764
clarence_rdc_fast,power_mw,101.112
clarence_rdc_fast,setup_slack_ns,0.875652
clarence_rdc_fast,synth_cells,29267
clarence_rdc_fast,timed_endpoints,19419
clarence_rdc_fast,wire_length_um,1.97237e+06
