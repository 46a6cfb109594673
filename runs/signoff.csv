name,figure,value
chalcocite_fec,bench_ack_latency_cycles,7
chalcocite_fec,bench_bypass_ack_latency_cycles,6
chalcocite_fec,bench_bypass_replay_latency_cycles,7
chalcocite_fec,bench_flit_interval_cycles,4
chalcocite_fec,bench_replay_latency_cycles,8
chalcocite_fec,cell_area_um2,13012.3
chalcocite_fec,core_area_um2,46353.7
chalcocite_fec,die_area_um2,48345.2
chalcocite_fec,die_aspect,1.97138
chalcocite_fec,excepted_endpoints,52
chalcocite_fec,exceptions,14
chalcocite_fec,hold_slack_ns,0.008317
chalcocite_fec,max_delays_ns,1.3
chalcocite_fec,period_ns,1
chalcocite_fec,power_mw,198.629
chalcocite_fec,setup_slack_ns,0.053882
chalcocite_fec,synth_cells,63588
chalcocite_fec,timed_endpoints,65244
chalcocite_fec,wire_length_um,1.10262e+06
chalcocite_fec_36g,bench_ack_latency_cycles,7
chalcocite_fec_36g,bench_bypass_ack_latency_cycles,6
chalcocite_fec_36g,bench_bypass_replay_latency_cycles,7
chalcocite_fec_36g,bench_flit_interval_cycles,4
chalcocite_fec_36g,bench_replay_latency_cycles,8
chalcocite_fec_36g,cell_area_um2,14008
chalcocite_fec_36g,core_area_um2,57290.8
chalcocite_fec_36g,die_area_um2,59502.7
chalcocite_fec_36g,die_aspect,1.97418
chalcocite_fec_36g,excepted_endpoints,52
chalcocite_fec_36g,exceptions,14
chalcocite_fec_36g,hold_slack_ns,0.005676
chalcocite_fec_36g,max_delays_ns,1.204
chalcocite_fec_36g,period_ns,0.88889
chalcocite_fec_36g,power_mw,267.616
chalcocite_fec_36g,setup_slack_ns,0.00503
chalcocite_fec_36g,synth_cells,64178
chalcocite_fec_36g,timed_endpoints,66334
chalcocite_fec_36g,wire_length_um,1.52383e+06
chalcocite_fec_eco,bench_ack_latency_cycles,7
chalcocite_fec_eco,bench_bypass_ack_latency_cycles,6
chalcocite_fec_eco,bench_bypass_replay_latency_cycles,7
chalcocite_fec_eco,bench_flit_interval_cycles,4
chalcocite_fec_eco,bench_replay_latency_cycles,8
chalcocite_fec_eco,cell_area_um2,12922.9
chalcocite_fec_eco,core_area_um2,46353.7
chalcocite_fec_eco,die_area_um2,48345.2
chalcocite_fec_eco,die_aspect,1.97138
chalcocite_fec_eco,excepted_endpoints,52
chalcocite_fec_eco,exceptions,14
chalcocite_fec_eco,hold_slack_ns,0.008261
chalcocite_fec_eco,max_delays_ns,1.3
chalcocite_fec_eco,period_ns,1
chalcocite_fec_eco,power_mw,198.85
chalcocite_fec_eco,setup_slack_ns,0.049532
chalcocite_fec_eco,synth_cells,62121
chalcocite_fec_eco,timed_endpoints,62826
chalcocite_fec_eco,wire_length_um,1.11111e+06
