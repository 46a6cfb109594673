name,figure,value
chalcocite_fec,bench_ack_latency_cycles,7
chalcocite_fec,bench_bypass_ack_latency_cycles,6
chalcocite_fec,bench_bypass_replay_latency_cycles,7
chalcocite_fec,bench_flit_interval_cycles,4
chalcocite_fec,bench_replay_latency_cycles,8
chalcocite_fec,cell_area_um2,12922.9
chalcocite_fec,core_area_um2,46353.7
chalcocite_fec,die_area_um2,48345.2
chalcocite_fec,die_aspect,1.97138
chalcocite_fec,excepted_endpoints,52
chalcocite_fec,exceptions,14
chalcocite_fec,hold_slack_ns,0.008282
chalcocite_fec,max_delays_ns,1.3
chalcocite_fec,period_ns,1
chalcocite_fec,power_mw,198.825
chalcocite_fec,setup_slack_ns,0.049538
chalcocite_fec,synth_cells,62093
chalcocite_fec,timed_endpoints,62812
chalcocite_fec,wire_length_um,1.10969e+06
