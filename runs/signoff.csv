name,figure,value
cda_channel,bench_dump_interval_cycles,115000
cda_channel,bench_idle_end_ns,339116
cda_channel,bench_idle_start_ns,22237
cda_channel,bench_workload_end_ns,2.76581e+06
cda_channel,bench_workload_start_ns,608891
cda_channel,cell_area_um2,605322
cda_channel,core_area_um2,1.72785e+06
cda_channel,die_area_um2,1.74381e+06
cda_channel,excepted_endpoints,9962
cda_channel,exceptions,6
cda_channel,hold_slack_ns,0.140553
cda_channel,max_delays_ns,4.3475
cda_channel,period_ns,8.695
cda_channel,power_mw,35.5645
cda_channel,setup_slack_ns,1.43821
cda_channel,synth_cells,26556
cda_channel,timed_endpoints,46307
cda_channel,wire_length_um,2.03128e+06
cda_channel_g125,bench_dump_interval_cycles,125000
cda_channel_g125,bench_idle_end_ns,316104
cda_channel_g125,bench_idle_start_ns,22197
cda_channel_g125,bench_workload_end_ns,2.73308e+06
cda_channel_g125,bench_workload_start_ns,579317
cda_channel_g125,cell_area_um2,613739
cda_channel_g125,core_area_um2,1.73223e+06
cda_channel_g125,die_area_um2,1.74821e+06
cda_channel_g125,excepted_endpoints,9962
cda_channel_g125,exceptions,6
cda_channel_g125,hold_slack_ns,0.130144
cda_channel_g125,max_delays_ns,4
cda_channel_g125,period_ns,8
cda_channel_g125,power_mw,38.6093
cda_channel_g125,setup_slack_ns,0.719067
cda_channel_g125,synth_cells,26561
cda_channel_g125,timed_endpoints,46307
cda_channel_g125,wire_length_um,2.03936e+06
cda_top,bench_dump_interval_cycles,115000
cda_top,bench_idle_end_ns,339116
cda_top,bench_idle_start_ns,22237
cda_top,bench_workload_end_ns,2.76581e+06
cda_top,bench_workload_start_ns,608891
cda_top,cell_area_um2,411217
cda_top,core_area_um2,8.90742e+06
cda_top,die_area_um2,8.95254e+06
cda_top,excepted_endpoints,2604
cda_top,exceptions,15
cda_top,hold_slack_ns,0.108139
cda_top,max_delays_ns,13.0425
cda_top,period_ns,8.695
cda_top,power_mw,203.201
cda_top,setup_slack_ns,0.324266
cda_top,synth_cells,15545
cda_top,timed_endpoints,22247
cda_top,wire_length_um,2.97911e+06
cda_top_eco,bench_dump_interval_cycles,115000
cda_top_eco,bench_idle_end_ns,339116
cda_top_eco,bench_idle_start_ns,22237
cda_top_eco,bench_workload_end_ns,2.76581e+06
cda_top_eco,bench_workload_start_ns,608891
cda_top_eco,cell_area_um2,411217
cda_top_eco,core_area_um2,8.90742e+06
cda_top_eco,die_area_um2,8.95254e+06
cda_top_eco,excepted_endpoints,2604
cda_top_eco,exceptions,15
cda_top_eco,hold_slack_ns,0.108139
cda_top_eco,max_delays_ns,13.0425
cda_top_eco,period_ns,8.695
cda_top_eco,power_mw,203.202
cda_top_eco,setup_slack_ns,0.323178
cda_top_eco,synth_cells,15522
cda_top_eco,timed_endpoints,22247
cda_top_eco,wire_length_um,2.98075e+06
cda_top_g125,bench_dump_interval_cycles,125000
cda_top_g125,bench_idle_end_ns,316104
cda_top_g125,bench_idle_start_ns,22197
cda_top_g125,bench_workload_end_ns,2.73308e+06
cda_top_g125,bench_workload_start_ns,579317
cda_top_g125,cell_area_um2,436100
cda_top_g125,core_area_um2,8.90742e+06
cda_top_g125,die_area_um2,8.95254e+06
cda_top_g125,excepted_endpoints,2608
cda_top_g125,exceptions,16
cda_top_g125,hold_slack_ns,0.110848
cda_top_g125,max_delays_ns,12
cda_top_g125,period_ns,8
cda_top_g125,power_mw,223.529
cda_top_g125,setup_slack_ns,0.388561
cda_top_g125,synth_cells,15607
cda_top_g125,timed_endpoints,22247
cda_top_g125,wire_length_um,3.24359e+06
