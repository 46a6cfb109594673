name,figure,value
chalcocite_fec,bench_ack_latency_cycles,7
chalcocite_fec,bench_bypass_ack_latency_cycles,6
chalcocite_fec,bench_bypass_replay_latency_cycles,7
chalcocite_fec,bench_flit_interval_cycles,4
chalcocite_fec,bench_replay_latency_cycles,8
chalcocite_fec,cell_area_um2,12754.4
chalcocite_fec,core_area_um2,46353.7
chalcocite_fec,die_area_um2,48345.2
chalcocite_fec,die_aspect,1.97138
chalcocite_fec,excepted_endpoints,52
chalcocite_fec,exceptions,14
chalcocite_fec,hold_slack_ns,0.008426
chalcocite_fec,max_delays_ns,1.3
chalcocite_fec,period_ns,1
chalcocite_fec,power_mw,198.898
chalcocite_fec,setup_slack_ns,0.025293
chalcocite_fec,synth_cells,62570
chalcocite_fec,timed_endpoints,62812
chalcocite_fec,wire_length_um,1.11024e+06
